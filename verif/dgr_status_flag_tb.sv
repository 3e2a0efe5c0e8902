// STATUS[3] of the register block against its set and clear edges: set at every clk edge with a stall, read
// as it stands after edge 2 of a STATUS read and cleared at edge 3, where a stall wins
module dgr_status_flag_tb;

  import dgr_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_OUTPUT_STALLS = 12'h008;
  localparam logic [11:0] ADDR_WTERM = 12'h400;
  localparam int TIMEOUT = 100;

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

  logic output_stall = 1'b0;
  logic frame_open = 1'b0;
  logic resynchronizing = 1'b0;
  logic [4:0] passes = '0;

  logic [SHIFT_WIDTH-1:0] control_shift;
  logic wterm_busy;
  logic wterm_enable;
  logic wterm_write;
  logic [7:0] wterm_address;
  logic [63:0] wterm_write_data;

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
    .frame_open(frame_open),
    .resynchronizing(resynchronizing),
    .passes(passes),
    .dropped_pixel(1'b0),
    .dropped_pass(1'b0),
    .turnaround_hold(1'b0),
    .empty_period(1'b0),
    .pass_done(1'b0),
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
  int accesses = 400;
  int stall_percent = 3;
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

  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state * 1664525 + 1013904223;
    return random_state >> 8;
  endfunction

  // the access in flight, as the bench started it
  bit access_write = 1'b0;
  logic [11:0] access_address = '0;
  bit status_read;
  int edge_number = 0;
  int first_edge = 0;
  logic [3:0] planned_stalls = '0;

  // compute reset and stalls, driven at the falling edge of clk. A compute reset holds the output link's
  // valid low, so no stall reaches the block while it lasts.
  int reset_edges = 0;
  bit reset_held = 1'b0;
  bit stage_before = 1'b0;

  always @(negedge clk) begin
    if (dut.u_request_sync.stage === 1'b1 && !stage_before)
      first_edge = edge_number;
    stage_before = dut.u_request_sync.stage === 1'b1;

    if (reset_held || reset_edges > 0) begin
      reset_n = 1'b0;
      if (reset_edges > 0)
        reset_edges--;
    end else begin
      reset_n = 1'b1;
    end

    output_stall = 1'b0;
    if (reset_n) begin
      if (first_edge > 0 && edge_number + 2 - first_edge >= 2 && edge_number + 2 - first_edge <= 4)
        output_stall = planned_stalls[edge_number + 2 - first_edge - 1];
      if (next_random() % 100 < stall_percent)
        output_stall = 1'b1;
    end
  end

  // reference bit by clk edge
  bit flag = 1'b0;
  bit sampled = 1'b0;
  int sample_edge = 0;
  int clear_edge = 0;
  int last_clear = 0;
  bit stall_at_clear = 1'b0;
  int stalls_since_clear = 0;
  int kept_at_clear = 0;
  int edge2_alone = 0;
  int edge3_left_out = 0;

  always @(posedge clk) begin
    bit clearing;
    edge_number++;
    if (first_edge > 0 && edge_number == first_edge + 1)
      sample_edge = edge_number;
    clearing = reset_n && status_read && first_edge > 0 && edge_number == first_edge + 2;

    if (!reset_n) begin
      flag = 1'b0;
      stalls_since_clear = 0;
      stall_at_clear = 1'b0;
    end else if (clearing) begin
      if (output_stall && !flag)
        edge3_left_out++;
      flag = output_stall;
      stall_at_clear = output_stall;
      stalls_since_clear = 0;
      last_clear = edge_number;
    end else if (output_stall) begin
      flag = 1'b1;
      stalls_since_clear++;
    end

    // what the next read shows: a stall at the clearing edge alone, or one at edge 2 alone
    if (edge_number == sample_edge) begin
      sampled = flag;
      if (status_read && stall_at_clear && stalls_since_clear == 0)
        kept_at_clear++;
      if (status_read && !stall_at_clear && stalls_since_clear == 1 && output_stall)
        edge2_alone++;
    end
  end

  // accesses
  int errors = 0;
  int checked = 0;
  int abandoned = 0;
  int refused = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %s", text);
  endtask

  // cut_after > 0 asserts the configuration reset that many cfg_clk cycles after the request
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input int cut_after,
                        input bit expect_error);
    int waited;
    logic [31:0] expected;
    @(negedge cfg_clk);
    first_edge = 0;
    access_write = write;
    access_address = address;
    status_read = !write && address == ADDR_STATUS;
    planned_stalls = '0;
    case (next_random() % 6)
      0: planned_stalls[1] = 1'b1;
      1: planned_stalls[2] = 1'b1;
      2: planned_stalls[3] = 1'b1;
      3: planned_stalls[2:1] = 2'b11;
      default: ;
    endcase
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (cut_after > 0 && waited == cut_after && cfg_ack !== 1'b1) begin
        cfg_reset_n = 1'b0;
        cfg_req = 1'b0;
        repeat (2 + next_random() % 3) @(negedge cfg_clk);
        cfg_reset_n = 1'b1;
        repeat (3) @(negedge cfg_clk);
        abandoned++;
        return;
      end
    end while (cfg_ack !== 1'b1 && waited < TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for %h", address));
      return;
    end
    if (expect_error && cfg_error !== 1'b1)
      fail($sformatf("%s of %h completed without cfg_error", write ? "write" : "read", address));
    if (status_read && !expect_error) begin
      expected = {4'd1, 15'd0, passes, 4'd0, sampled, resynchronizing, frame_open, 1'b1};
      if (cfg_error !== 1'b0 || cfg_rdata !== expected)
        fail($sformatf("STATUS read at edge %0d: %h (error %b), expected %h", first_edge + 1, cfg_rdata, cfg_error,
                       expected));
      checked++;
    end
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_addr = 12'(next_random());
    cfg_write = 1'(next_random());
  endtask

  initial begin
    int choice;
    int gap;
    void'($value$plusargs("accesses=%d", accesses));
    void'($value$plusargs("stall_percent=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;

    reset_edges = 6;
    repeat (3) @(posedge cfg_clk);
    cfg_reset_n <= 1'b1;
    repeat (50) @(posedge clk);

    for (int i = 0; i < accesses; i++) begin
      frame_open = 1'(next_random());
      resynchronizing = 1'(next_random());
      passes = 5'(next_random() % 17);
      choice = next_random() % 100;
      if (choice < 55) begin
        access(1'b0, ADDR_STATUS, '0, 0, 1'b0);
      end else if (choice < 65) begin
        access(1'b0, ADDR_STATUS, '0, 1 + next_random() % 12, 1'b0);
      end else if (choice < 72) begin
        access(1'b1, ADDR_STATUS, next_random(), 0, 1'b1);
      end else if (choice < 77) begin
        access(1'b0, choice % 2 ? ADDR_ID : ADDR_OUTPUT_STALLS, '0, 0, 1'b0);
      end else if (choice < 80) begin
        access(1'b1, ADDR_CONTROL, next_random(), 0, 1'b0);
      end else if (choice < 85) begin
        access(choice % 2 == 1, ADDR_WTERM + 12'(next_random() % 512), next_random(), 0, 1'b0);
      end else if (choice < 88) begin
        access(1'(choice), 12'h00a, next_random(), 0, 1'b1);
      end else if (choice < 92) begin
        // refused in a compute reset that covers the whole access
        reset_held = 1'b1;
        repeat (4) @(negedge clk);
        access(1'(choice), ADDR_STATUS, next_random(), 0, 1'b1);
        refused++;
        reset_held = 1'b0;
      end else if (choice < 95) begin
        // a compute reset between accesses
        reset_edges = 1 + next_random() % 6;
        repeat (8) @(negedge clk);
      end else begin
        access(1'b0, ADDR_STATUS, '0, 0, 1'b0);
      end
      gap = next_random() % 9;
      repeat (gap) @(negedge cfg_clk);
    end

    $display("cfg_offset_ns %0.3f, seed %0d: %0d STATUS reads checked, %0d abandoned, %0d refused, %0d errors",
             cfg_offset_ns, seed, checked, abandoned, refused, errors);
    $display("stall at the clearing edge kept %0d times, a lone stall at edge 2 read %0d times, one at edge 3 left out %0d times",
             kept_at_clear, edge2_alone, edge3_left_out);
    if (errors == 0 && checked > accesses / 3 && kept_at_clear > 0 && edge2_alone > 0 && edge3_left_out > 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL");
    $finish;
  end

endmodule
