module dgr_tile_drain
  import dgr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic                        start_from_sum,
  input  logic                        shift_load,
  input  logic [SHIFT_WIDTH-1:0]      shift,
  output logic [ENTRIES-1:0]          drain_entry,
  output logic                        drain_sum,
  input  logic [2*SUM_WIDTH-1:0]      drain_value,
  input  logic                        read_load,
  input  logic [WORD_INDEX_WIDTH-1:0] read_index,
  output logic [RESULT_WIDTH-1:0]     res_data
);

  // drain sequence
  // a drain beat reads entries 0 onwards through read port 2. a drain after
  // the last pixel takes entry 0 from the add register instead and reads
  // entries 1 onwards. word i is written two cycles after entry i is read.
  logic [ENTRIES+1:0] sequence_step;
  logic [ENTRIES-1:0] word_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_step <= '0;
      drain_sum <= 1'b0;
    end else begin
      sequence_step <= {sequence_step[ENTRIES:1], sequence_step[0] || drain_sum, start};
      drain_sum <= start_from_sum;
    end
  end

  assign drain_entry = sequence_step[ENTRIES-1:0];
  assign word_write = sequence_step[ENTRIES+1:2];

  logic [SHIFT_WIDTH-1:0] output_shift;

  always_ff @(posedge clk) begin
    if (shift_load) begin
      output_shift <= shift;
    end
  end

  // shift
  // the sum is doubled before the shift, so the halving below rounds half up
  // for every shift and is exact for a shift of 0.
  localparam int HALF_WIDTH = SUM_WIDTH + 1;

  logic [1:0][HALF_WIDTH-1:0] shifted;

  for (genvar h = 0; h < 2; h++) begin : part
    logic signed [HALF_WIDTH-1:0] doubled;
    logic signed [HALF_WIDTH-1:0] shifted_next;

    assign doubled = {drain_value[h * SUM_WIDTH +: SUM_WIDTH], 1'b0};
    assign shifted_next = doubled >>> output_shift;

    always_ff @(posedge clk) begin
      shifted[h] <= shifted_next;
    end
  end

  // round and saturate
  localparam logic signed [SUM_WIDTH-1:0] RESULT_MAX = 32767;
  localparam logic signed [SUM_WIDTH-1:0] RESULT_MIN = -32768;

  logic [RESULT_WIDTH-1:0] result;
  logic                    round;

  assign round = output_shift != '0;

  for (genvar h = 0; h < 2; h++) begin : saturate
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [HALF_WIDTH-1:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [SUM_WIDTH-1:0]  halved;
    logic                         above;
    logic                         below;
    logic [SAMPLE_WIDTH-1:0]      saturated;

    assign rounded = shifted[h] + HALF_WIDTH'(round);
    assign halved = rounded[HALF_WIDTH-1:1];
    assign above = halved > RESULT_MAX;
    assign below = halved < RESULT_MIN;

    always_comb begin
      if (above) begin
        saturated = 16'h7fff;
      end else if (below) begin
        saturated = 16'h8000;
      end else begin
        saturated = halved[SAMPLE_WIDTH-1:0];
      end
    end

    assign result[h * SAMPLE_WIDTH +: SAMPLE_WIDTH] = saturated;
  end

  // result buffer
  logic [ENTRIES-1:0][RESULT_WIDTH-1:0] word;

  for (genvar i = 0; i < ENTRIES; i++) begin : buffer
    logic                    word_clk;
    logic [RESULT_WIDTH-1:0] value;

    dgr_clock_gate gate (
      .clk(clk),
      .enable(word_write[i]),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= result;
    end

    assign word[i] = value;
  end

  // read beat
  logic [RESULT_WIDTH-1:0] read_word;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      read_word = read_word | ({RESULT_WIDTH{read_index == WORD_INDEX_WIDTH'(i)}} & word[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      res_data <= read_word;
    end
  end

endmodule
