module dgr_broadcast
  import dgr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,

  // beat, in step with the memory addresses
  input  logic                                   beat_valid,
  input  logic [1:0]                             beat_kind,
  input  logic [CTRL_WIDTH-1:0]                  beat_ctrl,
  input  logic [PIXEL_INDEX_WIDTH-1:0]           beat_index,
  input  logic [1:0]                             beat_macro,

  // memory outputs
  input  logic [3:0][PIXEL_WIDTH-1:0]            subgrid_data,
  input  logic [63:0]                            wterm_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                           phase_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // one row register per row and side
  output logic [7:0]                             row_reset_n,
  output logic [7:0]                             row_valid,
  output logic [7:0][1:0]                        row_kind,
  output logic [7:0][CTRL_WIDTH-1:0]             row_ctrl,
  output logic [7:0][PIXEL_INDEX_WIDTH-1:0]      row_index,
  output logic [7:0][BUS_DATA_WIDTH-1:0]         row_data
);

  // memory stage
  logic                         read_valid;
  logic [1:0]                   read_kind;
  logic [CTRL_WIDTH-1:0]        read_ctrl;
  logic [PIXEL_INDEX_WIDTH-1:0] read_index;
  logic [1:0]                   read_macro;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= beat_kind;
    read_ctrl <= beat_ctrl;
    read_index <= beat_index;
    read_macro <= beat_macro;
  end

  // select
  // Beats that carry no memory word carry zeros, so the unread macros'
  // outputs never reach the tiles.
  logic                      take_pixel;
  logic                      take_nterm;
  logic                      take_coef;
  logic [BUS_DATA_WIDTH-1:0] data;

  assign take_pixel = read_valid && read_kind == BEAT_PIXEL && read_ctrl[CTRL_PIXEL];
  assign take_nterm = read_valid && read_kind == BEAT_PIXEL && read_ctrl[CTRL_NEXT];
  assign take_coef = read_valid && read_kind == BEAT_COEF;

  always_comb begin
    data = '0;
    if (take_pixel) begin
      data[PIXEL_WIDTH-1:0] = subgrid_data[read_macro];
    end
    if (take_coef) begin
      data[COEF_SLOT_LSB-1:0] = phase_data[COEF_SLOT_LSB-1:0];
    end
    if (take_nterm) begin
      data[NTERM_LSB +: SAMPLE_WIDTH] = wterm_data[SAMPLE_WIDTH * read_index[1:0] +: SAMPLE_WIDTH];
    end
  end

  // centre register
  logic                         centre_reset_n;
  logic                         centre_valid;
  logic [1:0]                   centre_kind;
  logic [CTRL_WIDTH-1:0]        centre_ctrl;
  logic [PIXEL_INDEX_WIDTH-1:0] centre_index;
  logic [BUS_DATA_WIDTH-1:0]    centre_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    centre_reset_n <= reset_n;
    centre_kind <= read_kind;
    centre_ctrl <= read_ctrl;
    centre_index <= read_index;
    centre_data <= data;
  end

  // row registers
  // Each feeds the inner and the outer tile of its row and side. The eight
  // copies are equal by design and must not be merged in synthesis. The
  // tiles' reset rides along, so they leave reset in step with the beats.
  for (genvar r = 0; r < 8; r++) begin : row
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        row_valid[r] <= 1'b0;
      end else begin
        row_valid[r] <= centre_valid;
      end
    end

    always_ff @(posedge clk) begin
      row_reset_n[r] <= centre_reset_n;
      row_kind[r] <= centre_kind;
      row_ctrl[r] <= centre_ctrl;
      row_index[r] <= centre_index;
      row_data[r] <= centre_data;
    end
  end

endmodule
