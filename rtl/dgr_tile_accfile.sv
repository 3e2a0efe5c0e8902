module dgr_tile_accfile
  import dgr_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [PERIOD-1:0]             read_pair,
  input  logic [PERIOD-1:0]             write_pair,
  input  logic [1:0][PRODUCT_WIDTH-1:0] product_real,
  input  logic [1:0][PRODUCT_WIDTH-1:0] product_imag,
  input  logic [ENTRIES-1:0]            drain_entry,
  input  logic                          drain_sum,
  output logic [2*SUM_WIDTH-1:0]        drain_value
);

  localparam int ENTRY_WIDTH = 2 * SUM_WIDTH;

  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entry;
  logic [1:0][ENTRY_WIDTH-1:0]         read_value;
  logic [1:0][ENTRY_WIDTH-1:0]         sum;

  // read ports 0 and 1
  // port p only ever reads entries 2j + p. a pair select of zero, as on the
  // first pixel of a pass, reads zero, so the product is written alone.
  logic [1:0][ENTRY_WIDTH-1:0] read_next;

  always_comb begin
    read_next = '0;
    for (int j = 0; j < PERIOD; j++) begin
      for (int p = 0; p < 2; p++) begin
        read_next[p] = read_next[p] | ({ENTRY_WIDTH{read_pair[j]}} & entry[2 * j + p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_value <= read_next;
  end

  // add
  for (genvar p = 0; p < 2; p++) begin : port
    logic signed [SUM_WIDTH-1:0] real_total;
    logic signed [SUM_WIDTH-1:0] imag_total;
    logic signed [SUM_WIDTH-1:0] real_product;
    logic signed [SUM_WIDTH-1:0] imag_product;

    assign real_product = SUM_WIDTH'($signed(product_real[p]));
    assign imag_product = SUM_WIDTH'($signed(product_imag[p]));
    assign real_total = $signed(read_value[p][SUM_WIDTH-1:0]) + real_product;
    assign imag_total = $signed(read_value[p][ENTRY_WIDTH-1:SUM_WIDTH]) + imag_product;

    always_ff @(posedge clk) begin
      sum[p] <= {imag_total, real_total};
    end
  end

  // entries, written by port 0 (even) and port 1 (odd)
  for (genvar e = 0; e < ENTRIES; e++) begin : file_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    dgr_clock_gate gate (
      .clk(clk),
      .enable(write_pair[e / 2]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= sum[e % 2];
    end

    assign entry[e] = value;
  end

  // read port 2
  // on a drain that follows the last pixel at once, entry 0 is taken from
  // the port 0 add register in the cycle it is written.
  logic [ENTRY_WIDTH-1:0] drain_next;

  always_comb begin
    drain_next = {ENTRY_WIDTH{drain_sum}} & sum[0];
    for (int e = 0; e < ENTRIES; e++) begin
      drain_next = drain_next | ({ENTRY_WIDTH{drain_entry[e]}} & entry[e]);
    end
  end

  always_ff @(posedge clk) begin
    drain_value <= drain_next;
  end

endmodule
