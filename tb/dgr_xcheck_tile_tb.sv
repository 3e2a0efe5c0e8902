module dgr_xcheck_tile_tb;

  import dgr_pkg::*;
  import dgr_tb_pkg::*;

  localparam logic [3:0] TILE_ID = 4'd6;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic bc_valid = 1'b0;
  logic [1:0] bc_kind = '0;
  logic [CTRL_WIDTH-1:0] bc_ctrl = '0;
  logic [PIXEL_INDEX_WIDTH-1:0] bc_index = '0;
  logic [BUS_DATA_WIDTH-1:0] bc_data = '0;
  logic [RESULT_WIDTH-1:0] res_data;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  dgr_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .bc_tile_id(TILE_ID),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_ctrl(bc_ctrl),
    .bc_index(bc_index),
    .bc_data(bc_data),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 0.943;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  int unsigned state = 32'h510e527f;
  int errors = 0;
  longint cycle = 0;
  longint drain_cycle = -1;
  bit releasing = 1'b0;
  longint judged_from = -1;
  int reads_judged = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // res_data is judged from the result of the first read beat that comes when a drain's words are readable,
  // until a reset
  always @(negedge clk) begin
    if (!rst_n)
      judged_from = -1;
    if (judged_from >= 0 && cycle >= judged_from) begin
      reads_judged++;
      if ($isunknown(res_data))
        fail($sformatf("res_data %h", res_data));
    end
    if ($isunknown(scan_out))
      fail($sformatf("scan_out %b", scan_out));
  end

  // a reset ends at the negedge that drives the next beat, so that beat lands in the first cycle after it
  task automatic tick();
    @(negedge clk);
    cycle++;
    if (releasing) begin
      rst_n = 1'b1;
      releasing = 1'b0;
    end
  endtask

  task automatic idle();
    bc_valid = 1'b0;
    bc_kind = 2'(draw(state));
    bc_ctrl = CTRL_WIDTH'(draw(state));
    bc_index = PIXEL_INDEX_WIDTH'(draw(state));
    bc_data = BUS_DATA_WIDTH'({draw(state), draw(state), draw(state), draw(state), draw(state)});
  endtask

  task automatic beat(input logic [1:0] kind, input logic [CTRL_WIDTH-1:0] ctrl,
                      input logic [PIXEL_INDEX_WIDTH-1:0] index, input logic [BUS_DATA_WIDTH-1:0] data);
    tick();
    bc_valid = 1'b1;
    bc_kind = kind;
    bc_ctrl = ctrl;
    bc_index = index;
    bc_data = data;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      tick();
      idle();
    end
  endtask

  function automatic logic [CTRL_WIDTH-1:0] control(input bit pixel, input bit first, input bit last,
                                                    input bit drain_now, input bit next, input bit next_new);
    logic [CTRL_WIDTH-1:0] ctrl;
    ctrl = '0;
    ctrl[CTRL_PIXEL] = pixel;
    ctrl[CTRL_FIRST] = first;
    ctrl[CTRL_LAST] = last;
    ctrl[CTRL_DRAIN_NOW] = drain_now;
    ctrl[CTRL_NEXT] = next;
    ctrl[CTRL_NEXT_NEW] = next_new;
    ctrl[CTRL_SHIFT_LSB +: SHIFT_WIDTH] = SHIFT_WIDTH'(draw_range(state, 0, 15));
    return ctrl;
  endfunction

  task automatic coefficients();
    for (int tile = 0; tile < 16; tile++) begin
      beat(BEAT_COEF, '0, '0, BUS_DATA_WIDTH'({4'(tile), draw_coef(state, 1'b1)}));
      gap(1);
    end
  endtask

  // one pass of pixel beats, ended with or without drain_now
  task automatic pass(input int pixels, input bit drain_now);
    beat(BEAT_PIXEL, control(0, 0, 0, 0, 1, 1), '0, BUS_DATA_WIDTH'(draw(state)));
    gap(PERIOD - 1);
    for (int k = 0; k < pixels; k++) begin
      bit last;
      last = k == PIXELS - 1;
      beat(BEAT_PIXEL, control(1, k == 0, last, last && drain_now, !last, 0), PIXEL_INDEX_WIDTH'(k + 1),
           {16'(draw(state)), draw_pixel(state, 30000)});
      if (last && drain_now)
        drain_cycle = cycle;
      gap(PERIOD - 1);
    end
  endtask

  task automatic reads();
    while (cycle < drain_cycle + RESULT_LATENCY)
      gap(1);
    for (int index = 0; index < 32; index++) begin
      beat(BEAT_READ, '0, PIXEL_INDEX_WIDTH'(index), '0);
      if (index == 0)
        judged_from = cycle + READ_LATENCY;
      gap(draw_range(state, 0, 3));
    end
  endtask

  task automatic reset(input int cycles);
    tick();
    rst_n = 1'b0;
    idle();
    gap(cycles - 1);
    releasing = 1'b1;
  endtask

  initial begin
    // power-up with every register unknown
    idle();
    gap(4);
    reset(6);

    coefficients();
    pass(PIXELS, 1'b1);
    coefficients();
    reads();

    // held drain
    pass(PIXELS, 1'b0);
    gap(4 * CHANNELS);
    beat(BEAT_DRAIN, control(0, 0, 0, 0, 0, 0), '0, '0);
    drain_cycle = cycle;
    gap(2 * CHANNELS);
    reads();

    // reset in mid-pass, then a pass primed in the first cycle after it
    coefficients();
    pass(300, 1'b0);
    reset(3);
    coefficients();
    pass(PIXELS, 1'b1);
    reads();
    gap(20);

    $display("xcheck tile: res_data judged in %0d cycles of %0d", reads_judged, cycle);
    if (reads_judged < 100)
      fail("res_data was hardly judged");
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(200000 * 1.0);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
