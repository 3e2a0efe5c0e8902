module dgr_top_tb;

  import dgr_pkg::*;
  import dgr_tb_pkg::*;

  localparam int WORDS_PER_PASS = TILES * CHANNELS;
  localparam int PASS_CYCLES = PIXELS * PERIOD;
  localparam int OUTPUT_BUFFER_WORDS = 256;
  localparam int STREAM_RECORDS = 8192;
  localparam int MODEL_WORDS = 1024;
  localparam int CONTROL_RECORD = 8;
  localparam int CFG_TIMEOUT = 200;
  localparam int SUSTAINED_PASSES = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_DROPPED_PIXELS = 12'h003;
  localparam logic [11:0] ADDR_DROPPED_PASSES = 12'h004;
  localparam logic [11:0] ADDR_TURNAROUND_HOLDS = 12'h005;
  localparam logic [11:0] ADDR_EMPTY_PERIODS = 12'h006;
  localparam logic [11:0] ADDR_PASSES_DONE = 12'h007;
  localparam logic [11:0] ADDR_WTERM = 12'h400;

  class Subgrid;
    subgrid_t pixels;
    int count;
  endclass

  class PassRecord;
    int number;
    int subgrid;
    int slot;
    coef_set_t coef;
    int shift;
    nterm_t nterm;
    int model_offset;
  endclass

  typedef struct packed {
    logic [1:0] kind;
    logic [127:0] data;
  } link_word_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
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
  real high_ns;
  real cfg_period_ns = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // cfg_clk starts out of phase with clk, since the two are unrelated
  initial begin
    #1.3;
    forever begin
      #(cfg_period_ns / 2.0) cfg_clk = 1'b1;
      #(cfg_period_ns / 2.0) cfg_clk = 1'b0;
    end
  end

  // bench state
  string test = "workload";
  int unsigned seed = 1;
  int unsigned state;
  int unsigned flow_state;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 600000;
  Reference reference;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, text);
  endfunction

  // a domain is in reset from the second rising edge after its port falls to the fourth after it rises, or
  // the second in scan_mode, where the synchronizer is bypassed
  int release_edges = 4;
  int compute_fall_edges = 0;
  int compute_rise_edges = 0;
  bit compute_down = 1'b0;
  bit compute_judged = 1'b0;
  int config_fall_edges = 0;
  int config_rise_edges = 0;
  bit config_down = 1'b0;
  bit config_judged = 1'b0;

  always @(negedge rst_n) compute_fall_edges = 0;
  always @(posedge rst_n) compute_rise_edges = 0;
  always @(negedge cfg_rst_n) config_fall_edges = 0;
  always @(posedge cfg_rst_n) config_rise_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (compute_fall_edges < 100)
        compute_fall_edges++;
      if (compute_fall_edges == 2)
        compute_down = 1'b1;
    end else begin
      if (compute_rise_edges < 100)
        compute_rise_edges++;
      if (compute_rise_edges == release_edges) begin
        compute_down = 1'b0;
        compute_judged = 1'b1;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (config_fall_edges < 100)
        config_fall_edges++;
      if (config_fall_edges == 2)
        config_down = 1'b1;
    end else begin
      if (config_rise_edges < 100)
        config_rise_edges++;
      if (config_rise_edges == release_edges) begin
        config_down = 1'b0;
        config_judged = 1'b1;
      end
    end
  end

  // expected behaviour of the link, queue and counters
  Subgrid subgrids [int];
  PassRecord queued [$];
  logic [107:0] slot_coef [16][16];
  logic [15:0] slot_received [16];
  bit resynchronizing;
  bit frame_open;
  int loader;
  int commanded;
  int dropped_pixels;
  int dropped_passes;
  int passes_accepted;
  int control_shift;
  nterm_t nterm;
  bit model_check = 1'b0;
  int model_offset = 0;
  logic [127:0] model_words [MODEL_WORDS];
  int model_word_count = 0;

  function automatic void tracker_reset();
    subgrids.delete();
    queued.delete();
    foreach (slot_received[slot])
      slot_received[slot] = '0;
    resynchronizing = 1'b1;
    frame_open = 1'b0;
    loader = -1;
    commanded = -1;
    dropped_pixels = 0;
    dropped_passes = 0;
    passes_accepted = 0;
    control_shift = 0;
  endfunction

  function automatic void accept_command(input int slot, input bit new_subgrid);
    PassRecord item;
    if (resynchronizing) begin
      if (!(new_subgrid && slot_received[slot] == 16'hffff)) begin
        dropped_passes++;
        return;
      end
      resynchronizing = 1'b0;
    end
    if (new_subgrid)
      commanded++;
    item = new;
    item.number = passes_accepted++;
    item.subgrid = commanded;
    item.slot = slot;
    item.coef = slot_coef[slot];
    item.shift = control_shift;
    item.nterm = nterm;
    item.model_offset = model_offset;
    if (model_check)
      model_offset += WORDS_PER_PASS;
    queued.push_back(item);
  endfunction

  function automatic void link_transfer(input logic [1:0] kind, input logic [127:0] data);
    case (kind)
      2'd2: begin
        slot_coef[data[115:112]][data[111:108]] = data[107:0];
        slot_received[data[115:112]][data[111:108]] = 1'b1;
      end
      2'd3: accept_command(data[3:0], data[4]);
      2'd1: begin
        if (resynchronizing) begin
          dropped_pixels++;
        end else begin
          loader++;
          subgrids[loader] = new;
          subgrids[loader].pixels[0] = data;
          subgrids[loader].count = 1;
          frame_open = 1'b1;
        end
      end
      default: begin
        if (frame_open) begin
          subgrids[loader].pixels[subgrids[loader].count] = data;
          subgrids[loader].count++;
          frame_open = subgrids[loader].count < PIXELS;
        end else begin
          dropped_pixels++;
        end
      end
    endcase
  endfunction

  // output scoreboard
  PassRecord current;
  logic [127:0] current_words [$];
  int words_received = 0;
  longint first_word_cycle = -1;
  longint last_word_cycle = -1;
  longint pass_end_cycles [$];
  longint pass_start_cycles [$];
  longint pass_start_ready_lows [$];
  longint first_pixel_cycles [$];
  longint ready_low_cycles = 0;

  function automatic void expect_pass();
    logic [127:0] word;
    current = queued.pop_front();
    if (!subgrids.exists(current.subgrid) || subgrids[current.subgrid].count != PIXELS) begin
      fail($sformatf("pass %0d leaves before its subgrid %0d was loaded", current.number, current.subgrid));
      subgrids[current.subgrid] = new;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        word = reference.visibility(subgrids[current.subgrid].pixels, current.nterm, current.coef[tile], channel,
                                    current.shift);
        current_words.push_back(word);
        if (model_check) begin
          int index;
          index = current.model_offset + tile * CHANNELS + channel;
          if (index >= model_word_count || model_words[index] !== word)
            fail($sformatf("bench reference and model disagree: pass %0d tile %0d channel %0d: %h against %h",
                           current.number, tile, channel, word, model_words[index]));
        end
      end
    end
  endfunction

  // every pass takes the same path from its drain to the link, so back-to-back
  // passes start leaving PASS_CYCLES apart. a lost pixel period shows as 2 x CHANNELS more.
  task automatic check_turnarounds(input int first, input int last);
    for (int pass = first + 1; pass <= last; pass++) begin
      longint interval;
      if (pass >= pass_start_cycles.size()) begin
        fail($sformatf("pass %0d never left", pass));
        break;
      end
      interval = pass_start_cycles[pass] - pass_start_cycles[pass - 1];
      if (interval > PASS_CYCLES + PERIOD / 2)
        fail($sformatf("pass %0d started leaving %0d cycles after pass %0d, a pass takes %0d", pass, interval,
                       pass - 1, PASS_CYCLES));
    end
  endtask

  function automatic void consume(input logic [127:0] word);
    int index;
    if (current_words.size() == 0) begin
      if (queued.size() == 0) begin
        fail($sformatf("visibility word %h with no pass outstanding", word));
        return;
      end
      expect_pass();
    end
    index = WORDS_PER_PASS - current_words.size();
    if (index == 0) begin
      pass_start_cycles.push_back(cycle);
      pass_start_ready_lows.push_back(ready_low_cycles);
    end
    if (word !== current_words[0])
      fail($sformatf("pass %0d word %0d (tile %0d, channel %0d): got %h, expected %h", current.number, index,
                     index / CHANNELS, index % CHANNELS, word, current_words[0]));
    void'(current_words.pop_front());
    if (first_word_cycle < 0)
      first_word_cycle = cycle;
    last_word_cycle = cycle;
    words_received++;
    if (current_words.size() == 0)
      pass_end_cycles.push_back(cycle);
  endfunction

  // link driver, consumer and port checks, at the falling edge of clk
  link_word_t link_queue [$];
  bit link_holding = 1'b0;
  bit tracker_cleared = 1'b0;
  int in_valid_percent = 100;
  int out_ready_percent = 100;
  int out_ready_burst = 0;
  bit out_ready_blocked = 1'b0;
  longint in_transfers = 0;
  longint stall_cycles = 0;
  longint stalls = 0;
  longint longest_stall = 0;
  bit compute_was_down = 1'b0;
  longint reset_end_cycle = -1;
  longint first_transfer_after_reset = -1;

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: no end after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    if (compute_down && !tracker_cleared) begin
      tracker_reset();
      current_words.delete();
      tracker_cleared = 1'b1;
    end
    if (!compute_down)
      tracker_cleared = 1'b0;
    if (compute_was_down && !compute_down) begin
      reset_end_cycle = cycle;
      first_transfer_after_reset = -1;
    end
    compute_was_down = compute_down;

    if (compute_judged) begin
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("in_ready %b, out_valid %b", in_ready, out_valid));
      if (compute_down && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_ready %b, out_valid %b while the compute domain is in reset", in_ready, out_valid));
    end

    // input link
    if (!link_holding && link_queue.size() > 0 && draw_range(flow_state, 1, 100) <= in_valid_percent) begin
      in_valid = 1'b1;
      in_kind = link_queue[0].kind;
      in_data = link_queue[0].data;
      link_holding = 1'b1;
    end else if (!link_holding) begin
      in_valid = 1'b0;
      in_kind = 2'(draw(flow_state));
      in_data = {4{draw(flow_state)}};
    end
    if (link_holding && in_ready === 1'b1) begin
      link_transfer(in_kind, in_data);
      if (in_kind == 2'd1)
        first_pixel_cycles.push_back(cycle);
      void'(link_queue.pop_front());
      link_holding = 1'b0;
      in_transfers++;
      if (first_transfer_after_reset < 0)
        first_transfer_after_reset = cycle;
      stall_cycles = 0;
    end else if (link_holding) begin
      stall_cycles++;
      stalls++;
      if (stall_cycles > longest_stall)
        longest_stall = stall_cycles;
    end

    // output link
    if (out_ready_blocked) begin
      out_ready = 1'b0;
    end else if (out_ready_burst > 0) begin
      out_ready_burst--;
      out_ready = 1'b0;
    end else if (out_ready_percent < 100 && draw_range(flow_state, 1, 400) == 1) begin
      out_ready_burst = draw_range(flow_state, 20, 200);
      out_ready = 1'b0;
    end else begin
      out_ready = draw_range(flow_state, 1, 100) <= out_ready_percent;
    end
    if (!out_ready)
      ready_low_cycles++;
    if (compute_judged && !compute_down && out_valid === 1'b1 && out_ready)
      consume(out_data);
  end

  // register port checks, at the falling edge of cfg_clk
  bit cfg_outstanding = 1'b0;
  bit cfg_ack_before = 1'b0;

  always @(negedge cfg_clk) begin
    if (config_judged) begin
      if ($isunknown(cfg_ack))
        fail($sformatf("cfg_ack %b", cfg_ack));
      if (config_down && cfg_ack !== 1'b0)
        fail("cfg_ack while the configuration domain is in reset");
      if (cfg_ack === 1'b1 && !cfg_outstanding)
        fail("cfg_ack with no access outstanding");
      if (cfg_ack === 1'b1)
        cfg_outstanding = 1'b0;
      if (cfg_ack === 1'b1 && cfg_ack_before)
        fail("cfg_ack high for two cycles");
      if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      if (cfg_ack === 1'b1 && cfg_write && cfg_rdata !== '0)
        fail($sformatf("cfg_rdata %h on a write", cfg_rdata));
    end
    cfg_ack_before = cfg_ack === 1'b1;
  end

  // register master, which drives at the falling edge of cfg_clk and keeps the request up through the ack cycle
  task automatic cfg_start(input bit write, input logic [11:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_outstanding = 1'b1;
  endtask

  task automatic cfg_finish(output logic [31:0] rdata, output bit error, input bit keep);
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (waited >= CFG_TIMEOUT) begin
      fail($sformatf("no cfg_ack for %s of %h", cfg_write ? "write" : "read", cfg_addr));
      $display("BENCH FAIL");
      $finish;
    end
    rdata = cfg_rdata;
    error = cfg_error;
    if (!keep) begin
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      cfg_write = 1'(draw(state));
      cfg_addr = 12'(draw(state));
      cfg_wdata = draw(state);
    end
  endtask

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, input bit keep = 1'b0);
    @(negedge cfg_clk);
    cfg_start(write, address, data);
    cfg_finish(rdata, error, keep);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    cfg_access(1'b0, address, '0, value, error);
    if (error)
      fail($sformatf("read of %h returned cfg_error", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    cfg_access(1'b1, address, value, rdata, error);
    if (error)
      fail($sformatf("write of %h to %h returned cfg_error", value, address));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input string name, input bit zero_data = 1'b0);
    logic [31:0] rdata;
    bit error;
    cfg_access(write, address, data, rdata, error);
    if (!error)
      fail($sformatf("%s %s of %h completed without cfg_error", name, write ? "write" : "read", address));
    if (!write && zero_data && rdata !== '0)
      fail($sformatf("%s read of %h returned %h with cfg_error", name, address, rdata));
  endtask

  task automatic write_control(input int shift);
    write_register(ADDR_CONTROL, 32'(shift));
    control_shift = shift;
  endtask

  task automatic load_wterm(input logic [31:0] values [512]);
    logic [31:0] rdata;
    bit error;
    longint start;
    start = cycle;
    for (int address = 0; address < 512; address++) begin
      cfg_access(1'b1, ADDR_WTERM + 12'(address), values[address], rdata, error, address < 511);
      if (error)
        fail($sformatf("w-term write %0d returned cfg_error", address));
      nterm[2 * address] = values[address][15:0];
      nterm[2 * address + 1] = values[address][31:16];
    end
    $display("w-term table loaded in %0d cycles", cycle - start);
  endtask

  function automatic void wterm_written(input int address, input logic [31:0] value);
    nterm[2 * address] = value[15:0];
    nterm[2 * address + 1] = value[31:16];
    foreach (queued[i]) begin
      queued[i].nterm[2 * address] = value[15:0];
      queued[i].nterm[2 * address + 1] = value[31:16];
    end
  endfunction

  task automatic load_random_wterm();
    logic [31:0] values [512];
    foreach (values[address])
      values[address] = draw(state);
    load_wterm(values);
  endtask

  // stimulus
  task automatic send(input logic [1:0] kind, input logic [127:0] data);
    link_queue.push_back('{kind, data});
  endtask

  task automatic send_coefficients(input int slot, input bit with_w, input bit extreme = 1'b0);
    int order [16];
    logic [107:0] fields;
    logic [17:0] high;
    logic [17:0] low;
    high = with_w ? 18'h1ffff : 18'h0;
    low = with_w ? 18'h20000 : 18'h0;
    foreach (order[i])
      order[i] = i;
    order.shuffle();
    foreach (order[i]) begin
      fields = draw_coef(state, with_w);
      if (extreme) begin
        case (order[i])
          0: fields = coef_fields(0, 0, 0, 0, 0, 0);
          1: fields = coef_fields(18'h1ffff, 18'h1ffff, high, 18'h1ffff, 18'h1ffff, high);
          2: fields = coef_fields(18'h20000, 18'h20000, low, 18'h20000, 18'h20000, low);
          3: fields = coef_fields(18'h00400, 0, 0, 18'h00400, 0, 0);
          default: ;
        endcase
      end
      send(2'd2, coef_word(order[i], slot, fields));
    end
  endtask

  task automatic send_zero_coefficients(input int slot);
    for (int tile = 0; tile < TILES; tile++)
      send(2'd2, coef_word(tile, slot, coef_fields(0, 0, 0, 0, 0, 0)));
  endtask

  task automatic send_command(input int slot, input bit new_subgrid);
    send(2'd3, command_word(slot, new_subgrid));
  endtask

  task automatic send_pixels(input int first, input int count, input int amplitude);
    for (int k = first; k < first + count; k++)
      send(k == 0 ? 2'd1 : 2'd0, draw_pixel(state, amplitude));
  endtask

  task automatic send_constant_pixels(input int first, input int count, input logic [127:0] pixel);
    for (int k = first; k < first + count; k++)
      send(k == 0 ? 2'd1 : 2'd0, pixel);
  endtask

  task automatic send_subgrid(input int amplitude);
    send_pixels(0, PIXELS, amplitude);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_link_idle();
    while (link_queue.size() > 0 || link_holding)
      @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic wait_outputs(input longint limit);
    longint start;
    start = cycle;
    while ((link_queue.size() > 0 || link_holding || queued.size() > 0 || current_words.size() > 0)
           && cycle - start < limit)
      @(negedge clk);
    if (cycle - start >= limit)
      fail($sformatf("traffic not done after %0d cycles: %0d link words, %0d passes and %0d words outstanding",
                     limit, link_queue.size(), queued.size(), current_words.size()));
    // nothing more may leave
    wait_cycles(400);
  endtask

  task automatic wait_words(input int count);
    while (words_received < count)
      @(negedge clk);
  endtask

  task automatic compute_reset_release();
    // released a quarter cycle after the falling edge, away from any rising edge
    @(negedge clk);
    #(high_ns / 2.0) rst_n = 1'b1;
    while (compute_down || compute_rise_edges < release_edges)
      @(negedge clk);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tracker_reset();
    wait_cycles(20);
    #(high_ns / 2.0) rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    #(cfg_period_ns / 4.0) cfg_rst_n = 1'b1;
    while (!compute_judged || !config_judged)
      @(negedge cfg_clk);
    @(negedge clk);
  endtask

  task automatic check_counters(input int holds, input int passes_done);
    expect_register(ADDR_DROPPED_PIXELS, dropped_pixels, 32'hffff, "DROPPED_PIXELS");
    expect_register(ADDR_DROPPED_PASSES, dropped_passes, 32'hffff, "DROPPED_PASSES");
    if (holds >= 0)
      expect_register(ADDR_TURNAROUND_HOLDS, holds, 32'hffff, "TURNAROUND_HOLDS");
    expect_register(ADDR_PASSES_DONE, passes_done, 32'hffff, "PASSES_DONE");
  endtask

  task automatic check_idle();
    // idle, frame closed, not resynchronizing, no pass
    expect_register(ADDR_STATUS, 32'h1, 32'h1f07, "STATUS");
  endtask

  // runs

  logic [131:0] records [STREAM_RECORDS];

  task automatic run_workload();
    logic [31:0] wterm [512];
    int count;
    foreach (records[i])
      records[i] = '1;
    $readmemh("tests/cases/workload_stream.hex", records);
    $readmemh("tests/cases/workload_wterm.hex", wterm);
    foreach (model_words[i])
      model_words[i] = '1;
    $readmemh($sformatf("tests/cases/workload_c%0d_expected.hex", CHANNELS), model_words);
    while (model_word_count < MODEL_WORDS && model_words[model_word_count] !== '1)
      model_word_count++;
    model_check = 1'b1;

    load_wterm(wterm);
    count = 0;
    for (int i = 0; i < STREAM_RECORDS && records[i][131:128] != 4'hf; i++) begin
      if (records[i][131:128] == CONTROL_RECORD) begin
        wait_link_idle();
        write_control(int'(records[i][3:0]));
      end else begin
        send(records[i][129:128], records[i][127:0]);
      end
      count++;
    end
    wait_outputs(8 * PASS_CYCLES);

    if (words_received != model_word_count || model_offset != model_word_count)
      fail($sformatf("%0d words received and %0d commanded, the model gives %0d", words_received, model_offset,
                     model_word_count));
    check_counters(0, model_word_count / WORDS_PER_PASS);
    check_idle();
    $display("workload: %0d records, %0d visibilities, cycles %0d to %0d", count, words_received, first_word_cycle,
             last_word_cycle);
    report_throughput();
  endtask

  // the workload feeds every pass before the one ahead of it ends, so all its
  // passes form one back-to-back sequence. passes are told apart by word count.
  task automatic report_throughput();
    int passes;
    longint span;
    passes = pass_start_cycles.size();
    foreach (pass_start_cycles[pass]) begin
      if (pass == 0)
        $display("workload: pass 0 first word at cycle %0d", pass_start_cycles[pass]);
      else
        $display("workload: pass %0d first word at cycle %0d, %0d cycles after pass %0d", pass,
                 pass_start_cycles[pass], pass_start_cycles[pass] - pass_start_cycles[pass - 1], pass - 1);
    end

    if (passes < SUSTAINED_PASSES) begin
      fail($sformatf("%0d passes left, the throughput needs %0d back to back", passes, SUSTAINED_PASSES));
      return;
    end
    if (pass_start_ready_lows[passes - 1] != pass_start_ready_lows[0]) begin
      fail($sformatf("out_ready was low for %0d cycles between the first and the last pass",
                     pass_start_ready_lows[passes - 1] - pass_start_ready_lows[0]));
      return;
    end

    span = pass_start_cycles[passes - 1] - pass_start_cycles[0];
    $display("FIGURE cycles_per_visibility %.3f", real'(span) / real'((passes - 1) * WORDS_PER_PASS));
  endtask

  task automatic run_random();
    in_valid_percent = 60;
    out_ready_percent = 50;
    write_control(7);
    send_coefficients(0, 1'b0);
    send_command(0, 1'b1);
    send_coefficients(1, 1'b0);
    send_subgrid(9000);
    send_command(1, 1'b0);
    send_coefficients(2, 1'b0);
    send_command(2, 1'b1);
    send_subgrid(12000);
    wait_outputs(6 * PASS_CYCLES);
    check_counters(-1, 3);
    check_idle();
  endtask

  task automatic run_back_to_back();
    write_control(9);
    send_coefficients(0, 1'b0, 1'b1);
    send_command(0, 1'b1);
    wait_link_idle();
    write_control(15);
    send_coefficients(1, 1'b0, 1'b1);
    send_command(1, 1'b0);
    send_subgrid(32767);
    wait_link_idle();
    write_control(0);
    send_coefficients(2, 1'b0, 1'b1);
    send_command(2, 1'b1);
    send_subgrid(120);

    // five more on the last subgrid, then one from an empty queue whose head has moved to entry 8
    for (int slot = 3; slot < 8; slot++) begin
      wait_link_idle();
      write_control(slot * 2 - 5);
      send_coefficients(slot, 1'b0);
      send_command(slot, 1'b0);
    end
    wait_outputs(10 * PASS_CYCLES);
    check_counters(0, 8);
    check_idle();
    check_turnarounds(0, 7);
    write_control(1);
    send_coefficients(8, 1'b0);
    send_command(8, 1'b0);
    wait_outputs(3 * PASS_CYCLES);
    check_counters(0, 9);
    check_idle();
  endtask

  // subgrid 1's first pixels load at one word a cycle while pass 0 reads another macro of subgrid 0, and the
  // pass on subgrid 1 follows with no gap. subgrid 1 is one pixel throughout, so tile 0, whose coefficients
  // are zero, saturates both ways.
  task automatic run_link_rate();
    longint stalls_before;
    logic [127:0] pixel;
    pixel = {16'h4e20, 16'h4e20, 16'h8000, 16'h8000, 16'h7fff, 16'h8000, 16'h8000, 16'h7fff};
    write_control(6);
    send_coefficients(0, 1'b0);
    send_command(0, 1'b1);
    send_coefficients(1, 1'b0, 1'b1);
    send_command(1, 1'b1);
    send_subgrid(15000);
    wait_link_idle();
    while (cycle < first_pixel_cycles[0] + 400 * PERIOD)
      @(negedge clk);
    stalls_before = stalls;
    send_constant_pixels(0, 256, pixel);
    wait_link_idle();
    if (stalls != stalls_before)
      fail($sformatf("the link stalled %0d cycles while loading macro 0 of subgrid 1 during reads of macro 1",
                     stalls - stalls_before));
    send_constant_pixels(256, PIXELS - 256, pixel);

    // zero coefficients in every tile at shift 9 put each result within 66 of the saturation limits
    wait_link_idle();
    write_control(9);
    send_zero_coefficients(2);
    send_command(2, 1'b0);
    wait_outputs(5 * PASS_CYCLES);
    check_counters(0, 3);
    check_idle();
    check_turnarounds(0, 2);
  endtask

  // in scan_mode with scan_en low the reset ports act through the bypass and the engine computes as usual
  task automatic run_scan_mode();
    bit error;
    logic [31:0] rdata;

    out_ready_percent = 80;
    expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID in scan_mode");
    write_control(2);
    send_coefficients(0, 1'b0);
    send_command(0, 1'b1);
    send_subgrid(3000);
    wait_words(WORDS_PER_PASS / 2);

    // compute reset with a word waiting, taken in the first cycle after it
    #(high_ns / 3.0) rst_n = 1'b0;
    while (!compute_down)
      @(negedge clk);
    send_coefficients(1, 1'b0);
    wait_cycles(20);
    compute_reset_release();
    wait_cycles(2);
    if (first_transfer_after_reset != reset_end_cycle)
      fail($sformatf("the word offered in the first cycle after the compute reset (%0d) was taken in cycle %0d",
                     reset_end_cycle, first_transfer_after_reset));
    send_command(1, 1'b1);
    send_subgrid(9000);

    // configuration reset with an access in flight, and an access in the first cycle after it
    config_reset_during_access(2, 4);
    cfg_start(1'b0, ADDR_CONTROL, '0);
    cfg_finish(rdata, error, 1'b0);
    if (error || rdata !== 32'h0)
      fail($sformatf("CONTROL read in the first cycle after the configuration reset: %h, error %b", rdata, error));

    wait_outputs(3 * PASS_CYCLES);
    check_counters(0, 1);
    check_idle();
  endtask

  // the output buffer fills, the next drain waits in the result buffers, and the turnaround after it is held
  task automatic run_backpressure();
    int fill_passes;
    int passes;
    logic [31:0] holds;
    fill_passes = OUTPUT_BUFFER_WORDS / WORDS_PER_PASS;
    passes = fill_passes + 3;
    out_ready_blocked = 1'b1;
    for (int slot = 0; slot < passes; slot++)
      send_coefficients(slot, 1'b0);

    // every pass has its own shift, so a drain that takes the wrong pass's shows
    for (int slot = 0; slot < passes - 2; slot++) begin
      wait_link_idle();
      write_control(5 + slot % 6);
      send_command(slot, slot == 0);
    end
    send_subgrid(10000);
    wait_link_idle();
    write_control(11);
    send_command(passes - 2, 1'b1);
    send_subgrid(7000);
    wait_link_idle();
    write_control(4);
    send_command(passes - 1, 1'b0);

    holds = 0;
    while (holds == 0 && cycle < passes * PASS_CYCLES) begin
      wait_cycles(2000);
      read_register(ADDR_TURNAROUND_HOLDS, holds);
    end
    if (holds == 0)
      fail("no turnaround was held while out_ready stayed low");
    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS idle");
    wait_cycles(3000);
    if (words_received != 0)
      fail("words left while out_ready was low");
    out_ready_blocked = 1'b0;
    wait_outputs(4 * PASS_CYCLES);
    check_counters(1, passes);
    check_idle();
  endtask

  // the producer pauses for longer than a pass inside the first of three subgrids with one pass each
  task automatic run_pauses();
    int pause;
    int pause_start;
    logic [31:0] empty;
    pause = PASS_CYCLES + 1000;
    pause_start = 400;
    write_control(5);
    send_coefficients(0, 1'b0);
    send_command(0, 1'b1);
    send_pixels(0, pause_start, 8000);
    wait_link_idle();
    wait_cycles(pause);
    send_pixels(pause_start, PIXELS - pause_start, 8000);
    send_coefficients(1, 1'b0);
    send_command(1, 1'b1);
    send_subgrid(11000);
    send_coefficients(2, 1'b0);
    send_command(2, 1'b1);
    send_subgrid(5000);
    wait_outputs(5 * PASS_CYCLES);
    check_counters(0, 3);
    check_idle();
    read_register(ADDR_EMPTY_PERIODS, empty);
    if (empty < (pause - pause_start * PERIOD) / PERIOD || empty > (pause + pause_start) / PERIOD - pause_start + 64)
      fail($sformatf("EMPTY_PERIODS is %0d after a pause of %0d cycles at pixel %0d", empty, pause, pause_start));
  endtask

  // a compute reset while passes run, a pass command waits and words leave
  task automatic run_compute_reset();
    longint released;
    int received_before;

    out_ready_percent = 30;
    write_control(3);
    send_coefficients(0, 1'b0);
    send_command(0, 1'b1);
    send_subgrid(6000);
    for (int pass = 1; pass < 17; pass++)
      send_command(0, 1'b0);
    wait_cycles(PASS_CYCLES / 2);
    expect_register(ADDR_STATUS, 32'h1000, 32'h1f01, "STATUS with sixteen passes");
    wait_words(5);
    out_ready_blocked = 1'b1;
    wait_cycles(12);
    if (out_valid !== 1'b1)
      fail("bench: no visibility word waiting when the compute reset starts");

    // reset mid-cycle with the rest of the old stream already offered
    received_before = words_received;
    #(high_ns / 3.0) rst_n = 1'b0;
    send_pixels(1, 5, 6000);
    send_command(0, 1'b0);
    for (int tile = 0; tile < 8; tile++)
      send(2'd2, coef_word(tile, 5, draw_coef(state, 1'b0)));
    send_command(5, 1'b1);
    wait_cycles(10);
    expect_error(1'b0, ADDR_STATUS, '0, "STATUS during compute reset");
    expect_error(1'b1, ADDR_CONTROL, 32'h7, "CONTROL during compute reset");
    if (words_received - received_before > 2)
      fail($sformatf("%0d words left after rst_n fell", words_received - received_before));
    compute_reset_release();
    out_ready_blocked = 1'b0;
    wait_cycles(2);
    released = reset_end_cycle;
    if (first_transfer_after_reset != reset_end_cycle)
      fail($sformatf("the word offered in the first cycle after the compute reset (%0d) was taken in cycle %0d",
                     reset_end_cycle, first_transfer_after_reset));

    wait_link_idle();
    expect_register(ADDR_STATUS, 32'h5, 32'h1f07, "STATUS while resynchronizing");
    expect_register(ADDR_CONTROL, 32'h0, 32'hffffffff, "CONTROL after compute reset");
    if (dropped_passes != 2)
      fail($sformatf("bench: %0d pass commands dropped, expected 2", dropped_passes));
    expect_register(ADDR_DROPPED_PASSES, dropped_passes, 32'hffff, "DROPPED_PASSES");

    send_coefficients(6, 1'b0);
    send_pixels(1, 1, 300);
    send_command(6, 1'b1);
    send_pixels(1, 1, 300);
    send_subgrid(300);
    wait_outputs(3 * PASS_CYCLES);
    check_counters(0, 1);
    check_idle();
    $display("compute reset: released at cycle %0d, %0d pixel words dropped", released, dropped_pixels);

    // a second reset, released in the high phase of clk with a word waiting
    @(negedge clk);
    rst_n = 1'b0;
    while (!compute_down)
      @(negedge clk);
    send_coefficients(7, 1'b0);
    wait_cycles(6);
    @(posedge clk);
    #(high_ns / 2.0) rst_n = 1'b1;
    while (compute_down || compute_rise_edges < release_edges)
      @(negedge clk);
    wait_cycles(2);
    if (first_transfer_after_reset != reset_end_cycle)
      fail($sformatf("the word offered in the first cycle after the second compute reset (%0d) was taken in cycle %0d",
                     reset_end_cycle, first_transfer_after_reset));
    wait_link_idle();
    expect_register(ADDR_STATUS, 32'h5, 32'h1f07, "STATUS while resynchronizing");
    check_counters(0, 0);
  endtask

  // the configuration domain enters reset at the rising edge that ends the access's cycle numbered after
  task automatic config_reset_during_access(input int after, input int hold);
    @(negedge cfg_clk);
    cfg_start(1'b0, ADDR_ID, '0);
    repeat (after) @(negedge cfg_clk);
    #(cfg_period_ns / 4.0) cfg_rst_n = 1'b0;
    while (!config_down)
      @(negedge cfg_clk);
    cfg_req = 1'b0;
    cfg_outstanding = 1'b0;
    repeat (hold) @(negedge cfg_clk);
    #(cfg_period_ns / 4.0) cfg_rst_n = 1'b1;
    while (config_down || config_rise_edges < release_edges)
      @(negedge cfg_clk);
  endtask

  // a configuration reset with an access in flight, while passes run
  task automatic run_config_reset();
    bit error;
    logic [31:0] rdata;
    int latency;

    out_ready_percent = 70;
    write_control(9);
    send_coefficients(0, 1'b0);
    send_command(0, 1'b1);
    send_subgrid(9000);
    send_coefficients(1, 1'b0);
    wait_cycles(PASS_CYCLES / 2);

    // an access in flight, abandoned
    config_reset_during_access(3, 20);

    // resets that take effect around the edge that would raise cfg_ack
    latency = 0;
    @(negedge cfg_clk);
    cfg_start(1'b0, ADDR_ID, '0);
    do begin
      @(negedge cfg_clk);
      latency++;
    end while (cfg_ack !== 1'b1 && latency < CFG_TIMEOUT);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
    for (int offset = -2; offset <= 2; offset++)
      config_reset_during_access(latency - 2 + offset, 3);

    // first cycle after the reset
    cfg_start(1'b0, ADDR_CONTROL, '0);
    cfg_finish(rdata, error, 1'b0);
    if (error || rdata !== 32'h9)
      fail($sformatf("CONTROL read in the first cycle after the configuration reset: %h, error %b", rdata, error));

    send_command(1, 1'b1);
    send_subgrid(14000);
    wait_outputs(4 * PASS_CYCLES);
    check_counters(0, 2);
    check_idle();
  endtask

  task automatic run_registers();
    logic [31:0] wterm [512];
    logic [11:0] unmapped [4];
    logic [31:0] rdata;
    bit error;
    unmapped = '{12'h008, 12'h3ff, 12'h600, 12'hfff};

    expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID");
    expect_register(ADDR_STATUS, 32'h5, 32'h1f07, "STATUS after reset");
    expect_error(1'b1, ADDR_ID, 32'h12345678, "ID");
    expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID after a write");
    expect_error(1'b1, ADDR_STATUS, 32'hffffffff, "STATUS");
    expect_error(1'b1, ADDR_TURNAROUND_HOLDS, 32'h1, "TURNAROUND_HOLDS");
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], '0, "unmapped", 1'b1);
      expect_error(1'b1, unmapped[i], 32'hffffffff, "unmapped");
    end
    write_register(ADDR_CONTROL, 32'hfffffff5);
    control_shift = 5;
    expect_register(ADDR_CONTROL, 32'h5, 32'hffffffff, "CONTROL");

    foreach (wterm[i])
      wterm[i] = draw(state);
    load_wterm(wterm);
    expect_register(ADDR_WTERM, wterm[0], 32'hffffffff, "WTERM 0");
    expect_register(ADDR_WTERM + 12'h0ff, wterm[255], 32'hffffffff, "WTERM 255");
    expect_register(ADDR_WTERM + 12'h1ff, wterm[511], 32'hffffffff, "WTERM 511");

    // a pass command taken while a w-term write is in progress waits for it, and either order is legal
    send_coefficients(0, 1'b1);
    wait_link_idle();
    @(negedge cfg_clk);
    cfg_start(1'b1, ADDR_WTERM + 12'h003, ~wterm[3]);
    wait_cycles(8);
    send_command(0, 1'b1);
    cfg_finish(rdata, error, 1'b0);
    if (!error)
      wterm_written(3, ~wterm[3]);
    $display("w-term write against a pass command: %s", error ? "refused" : "done");

    // pass 0 keeps shift 5, pass 1 takes 12
    send_coefficients(1, 1'b1);
    wait_link_idle();
    write_control(12);
    send_command(1, 1'b0);
    send_subgrid(9000);
    wait_cycles(PASS_CYCLES / 4);
    expect_register(ADDR_STATUS, 32'h200, 32'h1f01, "STATUS while running");
    expect_error(1'b1, ADDR_WTERM + 12'h007, ~wterm[7], "WTERM while running");
    expect_error(1'b0, ADDR_WTERM + 12'h007, '0, "WTERM while running");
    wait_outputs(4 * PASS_CYCLES);
    expect_register(ADDR_WTERM + 12'h007, wterm[7], 32'hffffffff, "WTERM after a refused write");
    check_counters(0, 2);
    check_idle();
  endtask

  task automatic run_errors();
    write_control(4);
    send_pixels(1, 3, 1000);
    send_pixels(0, 3, 1000);
    send_coefficients(3, 1'b0);
    send_command(3, 1'b1);
    send_subgrid(9000);
    send_pixels(1, 4, 1000);
    // the next subgrid's coefficients for slot 3 must wait until its pass is done
    send_coefficients(3, 1'b0);
    send_command(3, 1'b1);
    send_subgrid(9000);
    wait_outputs(4 * PASS_CYCLES);
    if (dropped_pixels != 10)
      fail($sformatf("bench: %0d pixel words dropped, expected 10", dropped_pixels));
    if (longest_stall < PASS_CYCLES / 2)
      fail($sformatf("the link stalled for %0d cycles at most behind a waiting coefficient word", longest_stall));
    check_counters(0, 2);
    check_idle();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    state = 32'h6a09e667 ^ seed;
    flow_state = 32'hbb67ae85 ^ (seed * 32'h9e3779b9);
    reference = new();
    foreach (nterm[k])
      nterm[k] = '0;
    foreach (slot_coef[slot, tile])
      slot_coef[slot][tile] = '0;
    watchdog_cycles = 40 * PASS_CYCLES + 200000;
    if (test == "scan_mode") begin
      scan_mode = 1'b1;
      release_edges = 2;
    end
    start_up();

    case (test)
      "workload": run_workload();
      "random": run_random();
      "back_to_back": run_back_to_back();
      "backpressure": run_backpressure();
      "pauses": run_pauses();
      "compute_reset": run_compute_reset();
      "config_reset": run_config_reset();
      "registers": run_registers();
      "errors": run_errors();
      "link_rate": run_link_rate();
      "scan_mode": run_scan_mode();
      default: fail($sformatf("unknown test %s", test));
    endcase

    $display("%s: %0d visibilities checked in %0d cycles", test, words_received, cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
