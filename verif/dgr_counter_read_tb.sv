// counter reads against the sampling edge of the register port; +shift=N
// moves the expected edge by N
module dgr_counter_read_tb;

  import dgr_pkg::*;

  localparam int COUNTERS = 6;
  localparam int MAX_EDGES = 200000;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic reset_n = 1'b0;
  logic cfg_reset_n = 1'b0;

  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_error;

  logic out_valid = 1'b0;
  logic out_ready = 1'b1;
  logic dropped_pixel = 1'b0;
  logic dropped_pass = 1'b0;
  logic turnaround_hold = 1'b0;
  logic empty_period = 1'b0;
  logic pass_done = 1'b0;
  logic output_stall;

  logic [SHIFT_WIDTH-1:0] control_shift;
  logic wterm_busy;
  logic wterm_enable;
  logic wterm_write;
  logic [7:0] wterm_address;
  logic [63:0] wterm_write_data;

  assign output_stall = out_valid && !out_ready;

  dgr_regs dut (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .clk(clk),
    .reset_n(reset_n),
    .control_shift(control_shift),
    .idle(1'b1),
    .frame_open(1'b0),
    .resynchronizing(1'b0),
    .passes(5'd0),
    .dropped_pixel(dropped_pixel),
    .dropped_pass(dropped_pass),
    .turnaround_hold(turnaround_hold),
    .empty_period(empty_period),
    .pass_done(pass_done),
    .output_stall(output_stall),
    .wterm_busy(wterm_busy),
    .wterm_read(1'b0),
    .wterm_read_address(8'd0),
    .wterm_enable(wterm_enable),
    .wterm_write(wterm_write),
    .wterm_address(wterm_address),
    .wterm_write_data(wterm_write_data),
    .wterm_read_data(64'd0)
  );

  // clocks as in the top bench, cfg_clk offset by a plusarg
  real period_ns = 0.943;
  real high_ns;
  real cfg_period_ns = 5.0;
  real cfg_offset_ns = 1.3;
  int shift = 0;
  int reads = 120;
  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    void'($value$plusargs("cfg_offset_ns=%f", cfg_offset_ns));
    #(cfg_offset_ns);
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  // event traffic, driven at the falling edge of clk
  int unsigned traffic_state;

  function automatic int unsigned next_random();
    traffic_state = traffic_state * 1664525 + 1013904223;
    return traffic_state >> 8;
  endfunction

  always @(negedge clk) begin
    out_valid <= (next_random() % 100) < 80;
    out_ready <= (next_random() % 100) < 45;
    dropped_pixel <= (next_random() % 100) < 50;
    dropped_pass <= (next_random() % 100) < 30;
    turnaround_hold <= (next_random() % 100) < 60;
    empty_period <= (next_random() % 100) < 40;
    pass_done <= (next_random() % 100) < 55;
  end

  // reference counts by clk edge: history[e][i] counts events of counter i at edges 1 to e
  int edge_number = 0;
  int history [MAX_EDGES][COUNTERS];
  realtime edge_time [MAX_EDGES];
  int running [COUNTERS];
  logic [COUNTERS-1:0] events;

  assign events = {output_stall, pass_done, empty_period, turnaround_hold, dropped_pass, dropped_pixel};

  always @(posedge clk) begin
    edge_number++;
    edge_time[edge_number] = $realtime;
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n)
        running[i] = 0;
      else if (events[i] && running[i] != 65535)
        running[i]++;
      history[edge_number][i] = running[i];
    end
  end

  // edge 1 of an access: the synchronizer's first stage captures the request high
  int first_edge = 0;
  int acknowledge_edge = 0;
  bit request_before = 1'b0;
  bit acknowledge_before = 1'b0;

  always @(posedge clk) begin
    if (dut.request === 1'b1 && !request_before)
      first_edge = edge_number;
    request_before = dut.request === 1'b1;
    if (dut.u_core.acknowledge === 1'b0 && dut.u_core.finish === 1'b1 && dut.u_core.request === 1'b1)
      acknowledge_edge = edge_number;
  end

  // the port raises its request at a cfg_clk edge; edge 1 should be the next clk edge after it
  realtime request_raised;
  int coincident = 0;

  always @(posedge cfg_clk) begin
    if (cfg_reset_n && dut.u_port.state == 2'd0 && cfg_req && !dut.acknowledge_sync)
      request_raised = $realtime;
  end

  // reads
  int errors = 0;
  int checked = 0;
  int low_slack_min = 1000;
  int low_slack_max = -1000;
  int high_slack_min = 1000;
  int high_slack_max = -1000;
  int window_min = 1000;
  int window_max = -1000;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %s", text);
  endtask

  task automatic read_counter(input logic [11:0] address);
    int low_edge;
    int high_edge;
    int expected;
    int waited;
    int index;
    index = int'(address) - 3;
    @(negedge cfg_clk);
    low_edge = edge_number;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    high_edge = edge_number;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %h", address));
      return;
    end
    if (cfg_error)
      fail($sformatf("cfg_error on read of %h", address));

    // edge 1 from the port side, independently of the synchronizer
    if (edge_time[first_edge] <= request_raised || edge_time[first_edge - 1] > request_raised)
      fail($sformatf("edge 1 at %0t is not the first clk edge after the request at %0t",
                     edge_time[first_edge], request_raised));
    if (edge_time[first_edge - 1] == request_raised)
      coincident++;
    if (acknowledge_edge != first_edge + 2)
      fail($sformatf("acknowledge raised at edge %0d, edge 1 is %0d", acknowledge_edge, first_edge));

    expected = history[first_edge + 1 + shift][index];
    if (cfg_rdata !== 32'(expected))
      fail($sformatf("read of %h at t=%0t: %0d, expected %0d (edge 1 = %0d, counts %0d %0d %0d %0d)",
                     address, $realtime, cfg_rdata, expected, first_edge,
                     history[first_edge][index], history[first_edge + 1][index],
                     history[first_edge + 2][index], history[first_edge + 3][index]));
    checked++;

    // where the top bench's window lies around the sampled edge
    if (first_edge + 1 - low_edge < low_slack_min) low_slack_min = first_edge + 1 - low_edge;
    if (first_edge + 1 - low_edge > low_slack_max) low_slack_max = first_edge + 1 - low_edge;
    if (high_edge - first_edge - 1 < high_slack_min) high_slack_min = high_edge - first_edge - 1;
    if (high_edge - first_edge - 1 > high_slack_max) high_slack_max = high_edge - first_edge - 1;
    if (high_edge - low_edge < window_min) window_min = high_edge - low_edge;
    if (high_edge - low_edge > window_max) window_max = high_edge - low_edge;

    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_addr = '0;
  endtask

  initial begin
    int gap;
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("reads=%d", reads));
    void'($value$plusargs("seed=%d", seed));
    traffic_state = seed;

    repeat (6) @(posedge clk);
    reset_n <= 1'b1;
    repeat (3) @(posedge cfg_clk);
    cfg_reset_n <= 1'b1;
    repeat (50) @(posedge clk);

    for (int r = 0; r < reads; r++) begin
      read_counter(12'(3 + r % COUNTERS));
      gap = next_random() % 7;
      repeat (gap) @(negedge cfg_clk);
    end

    $display("shift %0d, cfg_offset_ns %0.3f, seed %0d: %0d reads checked, %0d errors, %0d with coincident edges",
             shift, cfg_offset_ns, seed, checked, errors, coincident);
    $display("window of the top bench in clk edges: %0d to %0d; sampled edge lies %0d to %0d edges after the request's",
             window_min, window_max, low_slack_min, low_slack_max);
    $display("and %0d to %0d edges before the acknowledge's", high_slack_min, high_slack_max);
    $display("final counts %0d %0d %0d %0d %0d %0d over %0d edges", running[0], running[1], running[2], running[3],
             running[4], running[5], edge_number);
    if (errors == 0 && checked == reads)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
