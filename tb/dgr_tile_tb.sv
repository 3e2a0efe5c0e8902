module dgr_tile_tb;

  import dgr_pkg::*;
  import dgr_tb_pkg::*;

  localparam logic [3:0] TILE_ID = 4'd9;
  localparam int WATCHDOG_CYCLES = 200000;

  typedef enum int {DRAIN_NOW_NEXT, DRAIN_NOW_END, HELD_NEXT, HELD_END} pass_end_t;

  class TilePass;
    int number;
    subgrid_t pixels;
    nterm_t nterm;
    coef_set_t coef;
    int shift;
    logic [31:0] expected [ENTRIES];
  endclass

  // a read beat waiting for its earliest cycle, or its result waiting for the cycle it is due
  typedef struct {
    int pass_number;
    int index;
    logic [31:0] expected;
    longint cycle;
  } read_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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

  // clock
  real period_ns = 0.943;
  real high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // bench state
  Reference reference;
  string test = "back_to_back";
  int unsigned seed = 1;
  int unsigned state;
  longint now = 0;
  int errors = 0;
  int checked = 0;
  int pass_count = 0;
  int random_fill = 0;
  logic [111:0] coef_queue [$];
  read_t read_queue [$];
  read_t check_queue [$];
  longint last_pixel_beat = -1000;
  longint last_drain = -1000;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", now, text);
  endfunction

  // the bench samples and drives at the falling edge, half a cycle away from the design's edge
  task automatic tick();
    @(negedge clk);
    now++;
    while (check_queue.size() > 0 && check_queue[0].cycle <= now) begin
      read_t item;
      item = check_queue.pop_front();
      if (res_data !== item.expected)
        fail($sformatf("pass %0d word %0d (channel %0d, polarization %0d): res_data %h, expected %h",
                       item.pass_number, item.index, item.index / 4, item.index % 4, res_data, item.expected));
      checked++;
    end
    if (now > WATCHDOG_CYCLES) begin
      $display("ERROR watchdog: no end after %0d cycles", now);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic drive(input logic [1:0] kind, input logic [CTRL_WIDTH-1:0] ctrl,
                       input logic [PIXEL_INDEX_WIDTH-1:0] index, input logic [BUS_DATA_WIDTH-1:0] data);
    bc_valid = 1'b1;
    bc_kind = kind;
    bc_ctrl = ctrl;
    bc_index = index;
    bc_data = data;
  endtask

  task automatic drive_idle();
    bc_valid = 1'b0;
    bc_kind = 2'(draw(state));
    bc_ctrl = CTRL_WIDTH'(draw(state));
    bc_index = PIXEL_INDEX_WIDTH'(draw(state));
    bc_data = BUS_DATA_WIDTH'({draw(state), draw(state), draw(state), draw(state)});
  endtask

  // a cycle with no pixel or drain beat: coefficient beat, read beat or nothing
  task automatic fill();
    tick();
    if (random_fill > 0 && draw_range(state, 1, 100) <= random_fill) begin
      drive_idle();
    end else if (coef_queue.size() > 0) begin
      drive(BEAT_COEF, CTRL_WIDTH'(draw(state)), PIXEL_INDEX_WIDTH'(draw(state)),
            {32'(draw(state)), coef_queue.pop_front()});
    end else if (read_queue.size() > 0 && read_queue[0].cycle <= now) begin
      read_t item;
      item = read_queue.pop_front();
      drive(BEAT_READ, CTRL_WIDTH'(draw(state)), {5'(draw(state)), 5'(item.index)}, BUS_DATA_WIDTH'(draw(state)));
      check_queue.push_back('{item.pass_number, item.index, item.expected, now + READ_LATENCY});
    end else begin
      drive_idle();
    end
  endtask

  task automatic wait_until(input longint cycle);
    while (now + 1 < cycle)
      fill();
  endtask

  task automatic pixel_beat(input logic [CTRL_WIDTH-1:0] ctrl, input int index, input logic [15:0] n,
                            input logic [127:0] pixel);
    if (now + 1 - last_pixel_beat < PERIOD)
      fail("bench: pixel beats closer than a period");
    tick();
    drive(BEAT_PIXEL, ctrl, PIXEL_INDEX_WIDTH'(index), {n, pixel});
    last_pixel_beat = now;
  endtask

  task automatic start_drain(input TilePass done);
    if (read_queue.size() > 0 || check_queue.size() > 0)
      fail("bench: a drain starts before the previous one was read");
    last_drain = now;
    for (int index = 0; index < ENTRIES; index++)
      read_queue.push_back('{done.number, index, done.expected[index], now + RESULT_LATENCY});
    if (ENTRIES < 32)
      read_queue.push_back('{done.number, draw_range(state, ENTRIES, 31), '0, now + RESULT_LATENCY});
  endtask

  task automatic queue_coefficients(input TilePass next);
    int order [16];
    foreach (order[i])
      order[i] = i;
    order.shuffle();
    foreach (order[i])
      coef_queue.push_back({4'(order[i]), next.coef[order[i]]});
  endtask

  task automatic flush_coefficients();
    while (coef_queue.size() > 0)
      fill();
  endtask

  function automatic TilePass new_pass(input int amplitude, input int shift);
    TilePass item;
    item = new;
    item.number = pass_count++;
    item.shift = shift;
    foreach (item.pixels[k])
      item.pixels[k] = draw_pixel(state, amplitude);
    foreach (item.nterm[k])
      item.nterm[k] = 16'(draw(state));
    foreach (item.coef[t])
      item.coef[t] = draw_coef(state, 1'b1);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [127:0] word;
      word = reference.visibility(item.pixels, item.nterm, item.coef[TILE_ID], c, shift);
      for (int p = 0; p < 4; p++)
        item.expected[4 * c + p] = word[32 * p +: 32];
    end
    return item;
  endfunction

  // zero coefficients hold the phase at 0, so equal pixels add up coherently and the sums saturate
  function automatic TilePass coherent_pass(input int shift);
    TilePass item;
    logic [127:0] pixel;
    item = new;
    item.number = pass_count++;
    item.shift = shift;
    pixel = {16'h4e20, 16'h4e20, 16'h8000, 16'h8000, 16'h7fff, 16'h8000, 16'h8000, 16'h7fff};
    foreach (item.pixels[k])
      item.pixels[k] = pixel;
    foreach (item.nterm[k])
      item.nterm[k] = 16'(draw(state));
    foreach (item.coef[t])
      item.coef[t] = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [127:0] word;
      word = reference.visibility(item.pixels, item.nterm, item.coef[TILE_ID], c, shift);
      for (int p = 0; p < 4; p++)
        item.expected[4 * c + p] = word[32 * p +: 32];
    end
    return item;
  endfunction

  function automatic logic [CTRL_WIDTH-1:0] control(input bit pixel, input bit first, input bit last,
                                                    input bit drain_now, input bit next, input bit next_new,
                                                    input int shift);
    logic [CTRL_WIDTH-1:0] ctrl;
    ctrl = '0;
    ctrl[CTRL_PIXEL] = pixel;
    ctrl[CTRL_FIRST] = first;
    ctrl[CTRL_LAST] = last;
    ctrl[CTRL_DRAIN_NOW] = drain_now;
    ctrl[CTRL_NEXT] = next;
    ctrl[CTRL_NEXT_NEW] = next_new;
    ctrl[CTRL_SHIFT_LSB +: SHIFT_WIDTH] = SHIFT_WIDTH'(shift);
    return ctrl;
  endfunction

  function automatic int gap(input int mode);
    case (mode)
      1: return PERIOD + (draw_range(state, 1, 10) <= 3 ? draw_range(state, 1, PERIOD + 3) : 0);
      2: return PERIOD * (draw_range(state, 1, 40) == 1 ? draw_range(state, 2, 4) : 1);
      3: return gap(draw_range(state, 1, 2));
      default: return PERIOD;
    endcase
  endfunction

  TilePass schedule [$];

  // called right after the next_new beat of schedule[index]
  task automatic announce(input int index);
    if (index + 1 < schedule.size())
      queue_coefficients(schedule[index + 1]);
  endtask

  // the priming beat carries pixel 0's n and switches the shadow set in
  task automatic prime(input int index);
    flush_coefficients();
    wait_until(last_pixel_beat + PERIOD);
    pixel_beat(control(0, 0, 0, 0, 1, 1, draw(state)), 0, schedule[index].nterm[0], draw_pixel(state, 32767));
    announce(index);
  endtask

  // spacing 0 is exact periods, 1 random extra cycles, 2 empty periods, 3 both
  task automatic run_pass(input int index, input pass_end_t ending, input int spacing, input int drain_delay);
    TilePass item;
    TilePass next;
    bit has_next;
    bit drain_now;
    int last_shift;
    longint earliest;
    item = schedule[index];
    next = index + 1 < schedule.size() ? schedule[index + 1] : null;
    has_next = next != null && (ending == DRAIN_NOW_NEXT || ending == HELD_NEXT);
    drain_now = ending == DRAIN_NOW_NEXT || ending == DRAIN_NOW_END;

    // the shift field counts only with drain_now, so a held pass carries a wrong one
    last_shift = drain_now ? item.shift : (item.shift + draw_range(state, 1, 15)) % 16;
    for (int k = 0; k < PIXELS; k++) begin
      bit last;
      last = k == PIXELS - 1;
      earliest = last_pixel_beat + gap(spacing);
      if (k == 0 && last_drain + PERIOD > earliest)
        earliest = last_drain + PERIOD;
      if (last && has_next)
        flush_coefficients();
      wait_until(earliest);
      if (!last)
        pixel_beat(control(1, k == 0, 0, 0, 1, 0, draw(state)), k + 1, item.nterm[k + 1], item.pixels[k]);
      else if (has_next)
        pixel_beat(control(1, 0, 1, drain_now, 1, 1, last_shift), 0, next.nterm[0], item.pixels[k]);
      else
        pixel_beat(control(1, 0, 1, drain_now, 0, 0, last_shift), draw(state), draw(state), item.pixels[k]);
    end
    if (has_next)
      announce(index + 1);
    if (drain_now) begin
      start_drain(item);
    end else begin
      wait_until(last_pixel_beat + drain_delay);
      tick();
      drive(BEAT_DRAIN, control(0, 0, 0, 0, 0, 0, item.shift), draw(state), BUS_DATA_WIDTH'(draw(state)));
      start_drain(item);
    end
  endtask

  task automatic run_sequence(input TilePass passes [$], input pass_end_t endings [$], input int spacing,
                              input int drain_delays [$]);
    schedule = passes;
    queue_coefficients(schedule[0]);
    prime(0);
    for (int i = 0; i < schedule.size(); i++) begin
      run_pass(i, endings[i], spacing, drain_delays[i]);
      if (i + 1 < schedule.size() && (endings[i] == DRAIN_NOW_END || endings[i] == HELD_END))
        prime(i + 1);
    end
  endtask

  task automatic finish_reads();
    while (read_queue.size() > 0 || check_queue.size() > 0)
      fill();
    repeat (4) fill();
  endtask

  // a pass is cut by a reset of a few cycles while the phase sequence of its
  // latest pixel is still running, and the next pass is primed in the first
  // cycle after the reset ends. its coefficients are loaded before the reset,
  // which leaves the shadow set alone.
  task automatic restart(input int delay, input int cycles, input int cut_pixels);
    TilePass next;
    schedule = '{new_pass(9000, 3), new_pass(11000, 4)};
    next = schedule[1];
    queue_coefficients(schedule[0]);
    prime(0);
    for (int k = 0; k < cut_pixels; k++) begin
      if (k == cut_pixels - 1)
        flush_coefficients();
      wait_until(last_pixel_beat + PERIOD);
      pixel_beat(control(1, k == 0, 0, 0, 1, 0, 0), k + 1, schedule[0].nterm[k + 1], schedule[0].pixels[k]);
    end
    repeat (delay) fill();

    tick();
    rst_n = 1'b0;
    drive_idle();
    repeat (cycles - 1) begin
      tick();
      drive_idle();
    end
    tick();
    rst_n = 1'b1;
    drive(BEAT_PIXEL, control(0, 0, 0, 0, 1, 1, draw(state)), 0, {next.nterm[0], draw_pixel(state, 32767)});
    coef_queue.delete();
    read_queue.delete();
    check_queue.delete();
    last_pixel_beat = now;
    last_drain = now - PERIOD;

    schedule = '{next};
    run_pass(0, DRAIN_NOW_END, 0, 0);
  endtask

  task automatic reset_tile(input int cycles);
    tick();
    rst_n = 1'b0;
    drive_idle();
    repeat (cycles) begin
      tick();
      drive_idle();
    end
    tick();
    rst_n = 1'b1;
    drive_idle();
    coef_queue.delete();
    read_queue.delete();
    check_queue.delete();
    last_pixel_beat = now - PERIOD;
    last_drain = now - PERIOD;
  endtask

  initial begin
    TilePass passes [$];
    pass_end_t endings [$];
    int delays [$];

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    state = 32'h9e3779b9 ^ seed;
    reference = new();
    drive_idle();
    reset_tile(8);
    repeat (4) fill();

    case (test)
      "back_to_back": begin
        passes = '{new_pass(8000, 5), new_pass(150, 0), new_pass(32767, 15)};
        endings = '{DRAIN_NOW_NEXT, DRAIN_NOW_NEXT, DRAIN_NOW_END};
        delays = '{0, 0, 0};
        run_sequence(passes, endings, 0, delays);
      end
      "delayed_drain": begin
        passes = '{new_pass(6000, 4), new_pass(12000, 6), new_pass(3000, 3)};
        endings = '{HELD_END, HELD_NEXT, DRAIN_NOW_END};
        delays = '{4 * CHANNELS, 3000, 0};
        run_sequence(passes, endings, 0, delays);
      end
      "spacing": begin
        random_fill = 30;
        passes = '{new_pass(20000, 6), new_pass(9000, 5), new_pass(4000, 2)};
        endings = '{DRAIN_NOW_NEXT, HELD_NEXT, HELD_END};
        delays = '{0, draw_range(state, 4 * CHANNELS, 40), draw_range(state, 4 * CHANNELS, 40)};
        run_sequence(passes, endings, 3, delays);
      end
      "reset": begin
        // a pass cut short by reset, then a clean one
        schedule = '{new_pass(10000, 5)};
        queue_coefficients(schedule[0]);
        prime(0);
        for (int k = 0; k < 300; k++) begin
          wait_until(last_pixel_beat + PERIOD);
          pixel_beat(control(1, k == 0, 0, 0, 1, 0, 0), k + 1, schedule[0].nterm[k + 1], schedule[0].pixels[k]);
        end
        repeat (3) fill();
        reset_tile(5);
        repeat (2) fill();
        passes = '{new_pass(10000, 5), new_pass(7000, 4)};
        endings = '{DRAIN_NOW_NEXT, DRAIN_NOW_END};
        delays = '{0, 0};
        run_sequence(passes, endings, 0, delays);
      end
      "restart": begin
        // both parities of the gap between the cut pixel and the priming beat
        restart(0, 1, 30);
        restart(1, 1, 30);
        restart(0, 2, 30);
      end
      "saturation": begin
        passes = '{coherent_pass(0), coherent_pass(9), coherent_pass(10), new_pass(32767, 0)};
        endings = '{DRAIN_NOW_NEXT, HELD_NEXT, DRAIN_NOW_NEXT, DRAIN_NOW_END};
        delays = '{0, 4 * CHANNELS, 0, 0};
        run_sequence(passes, endings, 0, delays);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_reads();
    $display("checked %0d result words in %0d cycles", checked, now);
    if (checked == 0)
      fail("no result word was checked");
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
