module dgr_tile_phase
  import dgr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         coefficient_load,
  input  logic [COEF_SET_WIDTH-1:0]    coefficient,
  input  logic                         next_load,
  input  logic                         next_new,
  input  logic [PIXEL_INDEX_WIDTH-1:0] next_index,
  input  logic [SAMPLE_WIDTH-1:0]      next_nterm,
  output logic [PHASOR_WIDTH-1:0]      phase,
  output logic [CHANNELS-1:0]          phasor_write
);

  localparam int BASE_WIDTH = 3 * COEF_WIDTH;

  // shadow and running sets
  logic                      shadow_clk;
  logic                      running_clk;
  logic [COEF_SET_WIDTH-1:0] shadow;
  logic [COEF_SET_WIDTH-1:0] running;

  dgr_clock_gate shadow_gate (
    .clk(clk),
    .enable(coefficient_load),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  dgr_clock_gate running_gate (
    .clk(clk),
    .enable(next_new),
    .test_enable(scan_en),
    .gated_clk(running_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= coefficient;
  end

  always_ff @(posedge running_clk) begin
    running <= shadow;
  end

  // next pixel
  logic                           next_clk;
  logic [4:0]                     column;
  logic [4:0]                     row;
  logic signed [SAMPLE_WIDTH-1:0] nterm;

  dgr_clock_gate next_gate (
    .clk(clk),
    .enable(next_load),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    column <= next_index[4:0];
    row <= next_index[9:5];
    nterm <= next_nterm;
  end

  // channel sequence
  // a channel is formed every two cycles, the rate at which the multipliers
  // use the phasors, so a channel's phasor is never overwritten while in use.
  // bit k is set k + 1 cycles after the next pixel reaches the input
  // register. channel c has its terms at bit 2c and its phase at bit 2c + 2,
  // and the phasor unit writes it at bit 2c + 3.
  logic [PERIOD+1:0] sequence_step;
  logic              channel_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_step <= '0;
    end else begin
      sequence_step <= {sequence_step[PERIOD:0], next_load};
    end
  end

  always_comb begin
    channel_step = 1'b0;
    for (int c = 0; c < CHANNELS - 1; c++) begin
      channel_step = channel_step || sequence_step[2 * c + 1];
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    assign phasor_write[c] = sequence_step[2 * c + 3];
  end

  // channel terms
  // on a switch the running set loads in the same cycle, so channel 0 takes
  // its base from the shadow set directly.
  logic [BASE_WIDTH-1:0]        base;
  logic signed [COEF_WIDTH-1:0] u_term;
  logic signed [COEF_WIDTH-1:0] v_term;
  logic signed [COEF_WIDTH-1:0] w_term;

  assign base = next_new ? shadow[BASE_WIDTH-1:0] : running[BASE_WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (next_load) begin
      u_term <= base[COEF_U0_LSB +: COEF_WIDTH];
      v_term <= base[COEF_V0_LSB +: COEF_WIDTH];
      w_term <= base[COEF_W0_LSB +: COEF_WIDTH];
    end else if (channel_step) begin
      u_term <= u_term + running[COEF_DU_LSB +: COEF_WIDTH];
      v_term <= v_term + running[COEF_DV_LSB +: COEF_WIDTH];
      w_term <= w_term + running[COEF_DW_LSB +: COEF_WIDTH];
    end
  end

  // partial products
  // the w product is split at bit 8 of n and summed in the next stage. the
  // low eight bits of the low half never reach the phase and are dropped.
  logic signed [PHASE_WIDTH-1:0]  position_product;
  logic signed [COEF_WIDTH+7:0]   w_high_product;
  logic signed [COEF_WIDTH-1:0]   w_low_product;
  logic signed [COEF_WIDTH+4:0]   u_product;
  logic signed [COEF_WIDTH+4:0]   v_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [COEF_WIDTH+7:0]   w_low_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign u_product = u_term * $signed({1'b0, column});
  assign v_product = v_term * $signed({1'b0, row});
  assign w_low_full = w_term * $signed({1'b0, nterm[7:0]});

  always_ff @(posedge clk) begin
    position_product <= PHASE_WIDTH'(u_product + v_product);
    w_high_product <= w_term * $signed(nterm[15:8]);
    w_low_product <= w_low_full[COEF_WIDTH+7:8];
  end

  // phase sum
  // the sum is taken in units of 2^-28 turn: phase = position + floor(w n /
  // 2^15), so the position term enters at bit 7. only the top ten bits of
  // the phase are kept.
  localparam int TOTAL_WIDTH = PHASE_WIDTH + 7;

  logic signed [TOTAL_WIDTH-1:0] position_part;
  logic signed [TOTAL_WIDTH-1:0] w_high_part;
  logic signed [TOTAL_WIDTH-1:0] w_low_part;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [TOTAL_WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign position_part = {position_product, 7'd0};
  assign w_high_part = TOTAL_WIDTH'(w_high_product);
  assign w_low_part = TOTAL_WIDTH'(w_low_product);
  assign total = position_part + w_high_part + w_low_part;

  always_ff @(posedge clk) begin
    phase <= total[TOTAL_WIDTH-1 -: PHASOR_WIDTH];
  end

endmodule
