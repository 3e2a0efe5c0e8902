module dgr_tile_phasor
  import dgr_pkg::*;
(
  input  logic                    clk,
  input  logic [PHASOR_WIDTH-1:0] phase,
  input  logic [CHANNELS-1:0]     phasor_write,
  input  logic [CHANNELS-1:0]     select_channel,
  output logic [PHASOR_WIDTH-1:0] cosine,
  output logic [PHASOR_WIDTH-1:0] sine
);

  // quarter-wave lookup
  logic [7:0] offset;
  logic [8:0] sine_index;
  logic [8:0] cosine_index;
  logic [8:0] sine_value;
  logic [8:0] cosine_value;

  assign offset = phase[7:0];
  assign sine_index = {1'b0, offset};
  assign cosine_index = 9'd256 - sine_index;

  dgr_tile_phasor_table sine_table (
    .index(sine_index),
    .value(sine_value)
  );

  dgr_tile_phasor_table cosine_table (
    .index(cosine_index),
    .value(cosine_value)
  );

  logic [8:0] sine_magnitude;
  logic [8:0] cosine_magnitude;
  logic [1:0] quadrant;

  always_ff @(posedge clk) begin
    sine_magnitude <= sine_value;
    cosine_magnitude <= cosine_value;
    quadrant <= phase[9:8];
  end

  // quadrant swap and signs
  logic [PHASOR_WIDTH-1:0] cosine_positive;
  logic [PHASOR_WIDTH-1:0] sine_positive;
  logic [PHASOR_WIDTH-1:0] cosine_signed;
  logic [PHASOR_WIDTH-1:0] sine_signed;

  assign cosine_positive = quadrant[0] ? {1'b0, sine_magnitude} : {1'b0, cosine_magnitude};
  assign sine_positive = quadrant[0] ? {1'b0, cosine_magnitude} : {1'b0, sine_magnitude};
  assign cosine_signed = quadrant[1] ^ quadrant[0] ? -cosine_positive : cosine_positive;
  assign sine_signed = quadrant[1] ? -sine_positive : sine_positive;

  // phasor of each channel
  logic [CHANNELS-1:0][PHASOR_WIDTH-1:0] channel_cosine;
  logic [CHANNELS-1:0][PHASOR_WIDTH-1:0] channel_sine;

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    always_ff @(posedge clk) begin
      if (phasor_write[c]) begin
        channel_cosine[c] <= cosine_signed;
        channel_sine[c] <= sine_signed;
      end
    end
  end

  always_comb begin
    cosine = '0;
    sine = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      cosine = cosine | ({PHASOR_WIDTH{select_channel[c]}} & channel_cosine[c]);
      sine = sine | ({PHASOR_WIDTH{select_channel[c]}} & channel_sine[c]);
    end
  end

endmodule
