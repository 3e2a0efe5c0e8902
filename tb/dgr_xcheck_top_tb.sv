module dgr_xcheck_top_tb;

  import dgr_pkg::*;
  import dgr_tb_pkg::*;

  localparam int WORDS_PER_PASS = TILES * CHANNELS;
  localparam int PASS_CYCLES = PIXELS * PERIOD;
  localparam int CFG_TIMEOUT = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [1:0] in_kind = '0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_error;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  dgr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 0.943;
  real cfg_period_ns = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  int unsigned state = 32'h3c6ef372;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, text);
  endfunction

  // a domain is in reset from the second rising edge after its port falls to the fourth after it rises
  int compute_edges = 0;
  bit compute_down = 1'b0;
  bit compute_judged = 1'b0;
  int config_edges = 0;
  bit config_down = 1'b0;
  bit config_judged = 1'b0;

  always @(rst_n) compute_edges = 0;
  always @(cfg_rst_n) config_edges = 0;

  always @(posedge clk) begin
    if (compute_edges < 100)
      compute_edges++;
    if (!rst_n && compute_edges == 2) begin
      compute_down = 1'b1;
      compute_judged = 1'b1;
    end
    if (rst_n && compute_edges == 4)
      compute_down = 1'b0;
  end

  always @(posedge cfg_clk) begin
    if (config_edges < 100)
      config_edges++;
    if (!cfg_rst_n && config_edges == 2) begin
      config_down = 1'b1;
      config_judged = 1'b1;
    end
    if (cfg_rst_n && config_edges == 4)
      config_down = 1'b0;
  end

  // compute domain outputs
  typedef struct packed {
    logic [1:0] kind;
    logic [127:0] data;
  } link_word_t;

  link_word_t link_queue [$];
  bit link_holding = 1'b0;
  int words_out = 0;

  always @(negedge clk) begin
    cycle++;
    if (compute_judged) begin
      if ($isunknown({in_ready, out_valid}))
        fail($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
      if (compute_down && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b, out_valid %b in reset", in_ready, out_valid));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("out_data %h with out_valid", out_data));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out %b", scan_out));
    end

    if (!link_holding && link_queue.size() > 0) begin
      in_valid = 1'b1;
      in_kind = link_queue[0].kind;
      in_data = link_queue[0].data;
      link_holding = 1'b1;
    end
    if (link_holding && in_ready === 1'b1) begin
      void'(link_queue.pop_front());
      link_holding = 1'b0;
    end

    out_ready = draw_range(state, 1, 100) <= 70;
    if (out_valid === 1'b1 && out_ready)
      words_out++;
  end

  // configuration domain outputs
  int acks = 0;

  always @(negedge cfg_clk) begin
    if (config_judged) begin
      if ($isunknown({cfg_ack, cfg_error}))
        fail($sformatf("cfg_ack %b, cfg_error %b", cfg_ack, cfg_error));
      if ($isunknown(cfg_rdata))
        fail($sformatf("cfg_rdata %h", cfg_rdata));
      if (config_down && (cfg_ack !== 1'b0 || cfg_error !== 1'b0))
        fail($sformatf("cfg_ack %b, cfg_error %b in reset", cfg_ack, cfg_error));
    end
    if (cfg_ack === 1'b1)
      acks++;
  end

  // register accesses
  task automatic cfg_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
  endtask

  task automatic cfg_finish();
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (waited >= CFG_TIMEOUT)
      fail($sformatf("no cfg_ack for address %h", cfg_addr));
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_start(write, address, data);
    cfg_finish();
  endtask

  // link words
  task automatic send(input logic [1:0] kind, input logic [127:0] data);
    link_queue.push_back('{kind, data});
  endtask

  task automatic send_pass(input int slot, input int pixels);
    for (int tile = 0; tile < TILES; tile++)
      send(2'd2, coef_word(tile, slot, draw_coef(state, 1'b1)));
    send(2'd3, command_word(slot, 1'b1));
    for (int k = 0; k < pixels; k++)
      send(k == 0 ? 2'd1 : 2'd0, draw_pixel(state, 20000));
  endtask

  task automatic wait_words(input int count);
    longint start;
    start = cycle;
    while (words_out < count && cycle - start < 3 * PASS_CYCLES)
      @(negedge clk);
    if (words_out < count)
      fail($sformatf("%0d visibility words out, expected %0d", words_out, count));
  endtask

  task automatic wait_compute_up();
    while (compute_down || !rst_n || compute_edges < 4)
      @(negedge clk);
  endtask

  task automatic wait_config_up();
    while (config_down || !cfg_rst_n || config_edges < 4)
      @(negedge cfg_clk);
  endtask

  initial begin
    // power-up with every register unknown, then both resets
    repeat (6) @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (20) @(negedge clk);
    #(period_ns / 4.0) rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    #(cfg_period_ns / 4.0) cfg_rst_n = 1'b1;

    // a word and an access waiting in the first cycle after each reset ends
    send_pass(0, PIXELS);
    fork
      wait_compute_up();
      begin
        wait_config_up();
        cfg_start(1'b0, 12'h000, '0);
        cfg_finish();
      end
    join
    cfg_access(1'b1, 12'h001, 32'h6);
    cfg_access(1'b0, 12'h002, '0);
    wait_words(WORDS_PER_PASS);
    for (int address = 0; address < 4; address++)
      cfg_access(1'b1, 12'h400 + 12'(address), draw(state));
    cfg_access(1'b0, 12'h401, '0);

    // compute reset alone in mid-pass, with an access in flight
    send_pass(1, PIXELS);
    repeat (PASS_CYCLES / 3) @(negedge clk);
    @(negedge cfg_clk);
    cfg_start(1'b0, 12'h007, '0);
    #(cfg_period_ns / 3.0) rst_n = 1'b0;
    cfg_finish();
    repeat (30) @(negedge clk);
    link_queue.delete();
    link_holding = 1'b0;
    in_valid = 1'b0;
    #(period_ns / 4.0) rst_n = 1'b1;
    wait_compute_up();
    words_out = 0;
    send_pass(2, PIXELS);
    wait_words(WORDS_PER_PASS);

    // configuration reset alone with an access in flight
    @(negedge cfg_clk);
    cfg_start(1'b0, 12'h000, '0);
    repeat (3) @(negedge cfg_clk);
    #(cfg_period_ns / 4.0) cfg_rst_n = 1'b0;
    while (!config_down)
      @(negedge cfg_clk);
    cfg_req = 1'b0;
    repeat (5) @(negedge cfg_clk);
    #(cfg_period_ns / 4.0) cfg_rst_n = 1'b1;
    wait_config_up();
    cfg_start(1'b0, 12'h001, '0);
    cfg_finish();
    repeat (50) @(negedge clk);

    $display("xcheck top: %0d register acknowledges, %0d visibility words after the compute reset, %0d cycles", acks,
             words_out, cycle);
    if (acks < 10)
      fail($sformatf("only %0d register acknowledges", acks));
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(40 * PASS_CYCLES * 1.0);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
