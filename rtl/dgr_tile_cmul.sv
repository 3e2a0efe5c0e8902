module dgr_tile_cmul
  import dgr_pkg::*;
(
  input  logic                     clk,
  input  logic [SAMPLE_WIDTH-1:0]  sample_real,
  input  logic [SAMPLE_WIDTH-1:0]  sample_imag,
  input  logic [PHASOR_WIDTH-1:0]  cosine,
  input  logic [PHASOR_WIDTH-1:0]  sine,
  output logic [PRODUCT_WIDTH-1:0] product_real,
  output logic [PRODUCT_WIDTH-1:0] product_imag
);

  localparam int PARTIAL_WIDTH = SAMPLE_WIDTH + PHASOR_WIDTH;
  localparam int EXACT_WIDTH = PARTIAL_WIDTH + 1;

  // four real products
  logic signed [PARTIAL_WIDTH-1:0] real_cosine;
  logic signed [PARTIAL_WIDTH-1:0] imag_sine;
  logic signed [PARTIAL_WIDTH-1:0] real_sine;
  logic signed [PARTIAL_WIDTH-1:0] imag_cosine;

  always_ff @(posedge clk) begin
    real_cosine <= $signed(sample_real) * $signed(cosine);
    imag_sine <= $signed(sample_imag) * $signed(sine);
    real_sine <= $signed(sample_real) * $signed(sine);
    imag_cosine <= $signed(sample_imag) * $signed(cosine);
  end

  // sum and round half up to 17 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [EXACT_WIDTH-1:0] real_sum;
  logic signed [EXACT_WIDTH-1:0] imag_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign real_sum = real_cosine - imag_sine + EXACT_WIDTH'(512);
  assign imag_sum = real_sine + imag_cosine + EXACT_WIDTH'(512);

  always_ff @(posedge clk) begin
    product_real <= real_sum[EXACT_WIDTH-1 -: PRODUCT_WIDTH];
    product_imag <= imag_sum[EXACT_WIDTH-1 -: PRODUCT_WIDTH];
  end

endmodule
