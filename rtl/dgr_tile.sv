module dgr_tile
  import dgr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   bc_tile_id,
  input  logic                         bc_valid,
  input  logic [1:0]                   bc_kind,
  input  logic [CTRL_WIDTH-1:0]        bc_ctrl,
  input  logic [PIXEL_INDEX_WIDTH-1:0] bc_index,
  input  logic [BUS_DATA_WIDTH-1:0]    bc_data,
  output logic [RESULT_WIDTH-1:0]      res_data,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // input registers
  logic                         bus_valid;
  logic [3:0]                   bus_tile_id;
  logic [1:0]                   bus_kind;
  logic [CTRL_WIDTH-1:0]        bus_ctrl;
  logic [PIXEL_INDEX_WIDTH-1:0] bus_index;
  logic [BUS_DATA_WIDTH-1:0]    bus_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= bc_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_tile_id <= bc_tile_id;
    bus_kind <= bc_kind;
    bus_ctrl <= bc_ctrl;
    bus_index <= bc_index;
    bus_data <= bc_data;
  end

  // beat decode
  logic pixel_beat;
  logic accumulate_beat;
  logic next_beat;
  logic switch_beat;
  logic follow_beat;
  logic coefficient_beat;
  logic drain_beat;
  logic read_beat;

  assign pixel_beat = bus_valid && bus_kind == BEAT_PIXEL;
  assign accumulate_beat = pixel_beat && bus_ctrl[CTRL_PIXEL];
  assign next_beat = pixel_beat && bus_ctrl[CTRL_NEXT];
  assign switch_beat = pixel_beat && bus_ctrl[CTRL_NEXT_NEW];
  assign follow_beat = accumulate_beat && bus_ctrl[CTRL_LAST] && bus_ctrl[CTRL_DRAIN_NOW];
  assign coefficient_beat = bus_valid && bus_kind == BEAT_COEF && bus_data[COEF_TILE_LSB +: 4] == bus_tile_id;
  assign drain_beat = bus_valid && bus_kind == BEAT_DRAIN;
  assign read_beat = bus_valid && bus_kind == BEAT_READ;

  // pixel register
  logic                   pixel_clk;
  logic [PIXEL_WIDTH-1:0] pixel;
  logic                   pixel_first;

  dgr_clock_gate pixel_gate (
    .clk(clk),
    .enable(accumulate_beat),
    .test_enable(scan_en),
    .gated_clk(pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    pixel <= bus_data[PIXEL_WIDTH-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_first <= 1'b0;
    end else if (accumulate_beat) begin
      pixel_first <= bus_ctrl[CTRL_FIRST];
    end
  end

  // pixel period schedule
  // bit k is set k + 1 cycles after a pixel beat reaches the input register.
  // pair j is selected at bit j and written at bit j + 4. the read selects
  // have their own register because the first pixel of a pass reads nothing.
  logic [PERIOD+3:0] schedule;
  logic [PERIOD-1:0] select_pair;
  logic [PERIOD-1:0] read_pair;
  logic [PERIOD-1:0] write_pair;
  logic [3:0]        follow_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule <= '0;
      read_pair <= '0;
      follow_delay <= '0;
    end else begin
      schedule <= {schedule[PERIOD+2:0], accumulate_beat};
      read_pair <= {read_pair[PERIOD-2:0], schedule[1] && !pixel_first};
      follow_delay <= {follow_delay[2:0], follow_beat};
    end
  end

  assign select_pair = schedule[PERIOD-1:0];
  assign write_pair = schedule[PERIOD+3:4];

  // phase and phasor, one pixel ahead
  logic [PHASOR_WIDTH-1:0] phase;
  logic [CHANNELS-1:0]     phasor_write;
  logic [CHANNELS-1:0]     select_channel;
  logic                    select_odd;
  logic [PHASOR_WIDTH-1:0] cosine;
  logic [PHASOR_WIDTH-1:0] sine;

  dgr_tile_phase phase_unit (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .coefficient_load(coefficient_beat),
    .coefficient(bus_data[COEF_SET_WIDTH-1:0]),
    .next_load(next_beat),
    .next_new(switch_beat),
    .next_index(bus_index),
    .next_nterm(bus_data[NTERM_LSB +: SAMPLE_WIDTH]),
    .phase(phase),
    .phasor_write(phasor_write)
  );

  always_comb begin
    select_odd = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      select_channel[c] = select_pair[2 * c] || select_pair[2 * c + 1];
      select_odd = select_odd || select_pair[2 * c + 1];
    end
  end

  dgr_tile_phasor phasor_unit (
    .clk(clk),
    .phase(phase),
    .phasor_write(phasor_write),
    .select_channel(select_channel),
    .cosine(cosine),
    .sine(sine)
  );

  // operand registers
  logic [1:0][2*SAMPLE_WIDTH-1:0] operand_sample;
  logic [PHASOR_WIDTH-1:0]        operand_cosine;
  logic [PHASOR_WIDTH-1:0]        operand_sine;

  always_ff @(posedge clk) begin
    if (select_odd) begin
      operand_sample <= pixel[PIXEL_WIDTH-1:PIXEL_WIDTH/2];
    end else begin
      operand_sample <= pixel[PIXEL_WIDTH/2-1:0];
    end
    operand_cosine <= cosine;
    operand_sine <= sine;
  end

  // two polarizations per cycle
  logic [1:0][PRODUCT_WIDTH-1:0] product_real;
  logic [1:0][PRODUCT_WIDTH-1:0] product_imag;

  for (genvar m = 0; m < 2; m++) begin : multiplier
    dgr_tile_cmul cmul (
      .clk(clk),
      .sample_real(operand_sample[m][SAMPLE_WIDTH-1:0]),
      .sample_imag(operand_sample[m][2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
      .cosine(operand_cosine),
      .sine(operand_sine),
      .product_real(product_real[m]),
      .product_imag(product_imag[m])
    );
  end

  // accumulators
  logic [ENTRIES-1:0]     drain_entry;
  logic                   drain_sum;
  logic [2*SUM_WIDTH-1:0] drain_value;

  dgr_tile_accfile accfile (
    .clk(clk),
    .scan_en(scan_en),
    .read_pair(read_pair),
    .write_pair(write_pair),
    .product_real(product_real),
    .product_imag(product_imag),
    .drain_entry(drain_entry),
    .drain_sum(drain_sum),
    .drain_value(drain_value)
  );

  // drain and result buffer
  dgr_tile_drain drain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(drain_beat),
    .start_from_sum(follow_delay[3]),
    .shift_load(drain_beat || follow_beat),
    .shift(bus_ctrl[CTRL_SHIFT_LSB +: SHIFT_WIDTH]),
    .drain_entry(drain_entry),
    .drain_sum(drain_sum),
    .drain_value(drain_value),
    .read_load(read_beat),
    .read_index(bus_index[WORD_INDEX_WIDTH-1:0]),
    .res_data(res_data)
  );

endmodule
