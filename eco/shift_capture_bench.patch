diff -ruN a/tb/dgr_top_tb.sv b/tb/dgr_top_tb.sv
--- a/tb/dgr_top_tb.sv	2026-12-25 00:45:06.608328975 +0000
+++ b/tb/dgr_top_tb.sv	2026-12-25 01:28:54.334376364 +0000
@@ -13,7 +13,7 @@
   localparam int SUSTAINED_PASSES = 4;
   localparam longint COUNTER_LIMIT = 65535;
   localparam int MAX_EDGES = 40 * PASS_CYCLES + 200016;
-  localparam logic [31:0] STATUS_REVISION = 32'h1000_0000;
+  localparam logic [31:0] STATUS_REVISION = 32'h2000_0000;
   localparam logic [31:0] STATUS_FIXED = 32'hffff_e0f0;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -120,18 +120,22 @@
   end
 
   // bench state
-  string test = "workload";
+  string test_list = "workload";
+  string tests [$];
+  string test;
   int unsigned seed = 1;
   int unsigned state;
   int unsigned flow_state;
   int errors = 0;
+  int test_errors = 0;
   longint cycle = 0;
   longint watchdog_cycles = 600000;
   Reference reference;
 
   function automatic void fail(input string text);
     errors++;
-    if (errors <= 30)
+    test_errors++;
+    if (test_errors <= 30)
       $display("ERROR cycle %0d (%0t): %s", cycle, $time, text);
   endfunction
 
@@ -338,6 +342,7 @@
   longint pass_start_ready_lows [$];
   longint first_pixel_cycles [$];
   longint ready_low_cycles = 0;
+  int wrong_words [int];
 
   function automatic void expect_pass();
     logic [127:0] word;
@@ -392,9 +397,11 @@
       pass_start_cycles.push_back(cycle);
       pass_start_ready_lows.push_back(ready_low_cycles);
     end
-    if (word !== current_words[0])
+    if (word !== current_words[0]) begin
       fail($sformatf("pass %0d word %0d (tile %0d, channel %0d): got %h, expected %h", current.number, index,
                      index / CHANNELS, index % CHANNELS, word, current_words[0]));
+      wrong_words[current.number]++;
+    end
     void'(current_words.pop_front());
     if (first_word_cycle < 0)
       first_word_cycle = cycle;
@@ -553,7 +560,7 @@
     if (error)
       return;
     if ((value & STATUS_FIXED) !== STATUS_REVISION)
-      fail($sformatf("STATUS reads %h, expected metal revision 1 in [31:28] and 0 in [27:13] and [7:4]", value));
+      fail($sformatf("STATUS reads %h, expected metal revision 2 in [31:28] and 0 in [27:13] and [7:4]", value));
     if (read_edge1 == 0) begin
       fail("bench: STATUS read with no clk edge after its request");
       return;
@@ -804,19 +811,52 @@
       @(negedge clk);
   endtask
 
-  task automatic start_up();
+  // both resets, also between the tests of a list. clk_edges restarts while the compute domain is in reset, where
+  // the STATUS[3] marks follow it, so a list of tests stays within MAX_EDGES.
+  task automatic start_up(input bit scan);
     rst_n = 1'b0;
     cfg_rst_n = 1'b0;
+    scan_mode = scan;
+    release_edges = scan ? 2 : 4;
     tracker_reset();
     wait_cycles(20);
+    clk_edges = 0;
     #(high_ns / 2.0) rst_n = 1'b1;
     repeat (4) @(negedge cfg_clk);
     #(cfg_period_ns / 4.0) cfg_rst_n = 1'b1;
-    while (!compute_judged || !config_judged)
+    while (!compute_judged || !config_judged || compute_down || config_down || compute_rise_edges < release_edges
+           || config_rise_edges < release_edges)
       @(negedge cfg_clk);
     @(negedge clk);
   endtask
 
+  // the link settings and figures that a test may change, as a run starts with them
+  function automatic void bench_restart();
+    in_valid_percent = 100;
+    out_ready_percent = 100;
+    out_ready_burst = 0;
+    out_ready_blocked = 1'b0;
+    block_from = 0;
+    unblock_after = 0;
+    status_step = "";
+    status_checked = 0;
+    status_open = 0;
+    model_check = 1'b0;
+    model_offset = 0;
+    model_word_count = 0;
+    words_received = 0;
+    first_word_cycle = -1;
+    last_word_cycle = -1;
+    pass_end_cycles.delete();
+    pass_start_cycles.delete();
+    pass_start_ready_lows.delete();
+    first_pixel_cycles.delete();
+    wrong_words.delete();
+    in_transfers = 0;
+    stalls = 0;
+    longest_stall = 0;
+  endfunction
+
   task automatic check_counters(input int holds, input int passes_done);
     expect_register(ADDR_DROPPED_PIXELS, dropped_pixels, 32'hffff, "DROPPED_PIXELS");
     expect_register(ADDR_DROPPED_PASSES, dropped_passes, 32'hffff, "DROPPED_PASSES");
@@ -1542,42 +1582,155 @@
     check_stalls("OUTPUT_STALLS after the compute reset");
   endtask
 
+  // the shift that a pass must use, checked against the tracker, and a wrong shift that must change at least
+  // one of its words, so that the run tells the two apart
+  function automatic void plan_shift(input int number, input int shift, input int wrong);
+    PassRecord item;
+    bit differs;
+    item = null;
+    foreach (queued[i])
+      if (queued[i].number == number)
+        item = queued[i];
+    if (item == null) begin
+      fail($sformatf("bench: pass %0d is not queued", number));
+      return;
+    end
+    if (item.shift != shift)
+      fail($sformatf("bench: pass %0d is tracked with shift %0d, planned %0d", number, item.shift, shift));
+    differs = 1'b0;
+    for (int tile = 0; tile < TILES && !differs; tile++)
+      for (int channel = 0; channel < CHANNELS && !differs; channel++)
+        differs = reference.visibility(subgrids[item.subgrid].pixels, item.nterm, item.coef[tile], channel, shift)
+                  !== reference.visibility(subgrids[item.subgrid].pixels, item.nterm, item.coef[tile], channel, wrong);
+    if (!differs)
+      fail($sformatf("bench: pass %0d gives the same words at shifts %0d and %0d", number, shift, wrong));
+  endfunction
+
+  // pass commands that wait in the skid buffer while CONTROL is written keep the shift from their transfer
+  task automatic run_shift_capture();
+    int slots [4];
+    int first;
+    longint sent;
+
+    // a pass command behind a coefficient word for the running slot
+    write_control(4);
+    send_coefficients(3, 1'b0);
+    send_coefficients(5, 1'b0, 1'b1);
+    send_command(3, 1'b1);
+    send_subgrid(12000);
+    wait_link_idle();
+    send(2'd2, coef_word(draw_range(state, 0, TILES - 1), 3, draw_coef(state, 1'b0)));
+    send_command(5, 1'b0);
+    wait_link_idle();
+    if (words_received != 0 || queued.size() != 2)
+      fail("bench: pass 0 is not running when pass 1 is sent");
+    if (in_ready !== 1'b0)
+      fail($sformatf("in_ready %b with a coefficient word for a running slot and a pass command waiting", in_ready));
+    plan_shift(1, 4, 9);
+
+    write_control(9);
+    if (in_ready !== 1'b0)
+      fail("bench: pass 1 left the skid buffer before the CONTROL write completed");
+    expect_status(32'h100, 32'h1f01, "STATUS with pass 1 waiting");
+    send_command(3, 1'b0);
+    wait_link_idle();
+    plan_shift(2, 9, 4);
+    wait_outputs(4 * PASS_CYCLES);
+    check_counters(0, 3);
+    check_idle();
+    expect_register(ADDR_CONTROL, 32'h9, 32'hffffffff, "CONTROL");
+
+    // a seventeenth pass command at the head of the skid buffer with sixteen passes queued or running
+    slots = '{0, 1, 2, 4};
+    write_control(7);
+    foreach (slots[i])
+      send_coefficients(slots[i], 1'b0, 1'b1);
+    wait_link_idle();
+    first = passes_accepted;
+    sent = cycle;
+    send_command(slots[0], 1'b1);
+    send_subgrid(9000);
+    for (int pass = 1; pass < 17; pass++)
+      send_command(slots[pass % 4], 1'b0);
+    wait_link_idle();
+    plan_shift(first + 16, 7, 10);
+
+    // no pass can end within PASS_CYCLES of the first command, so sixteen here means the last still waits
+    write_control(10);
+    expect_status(32'h1000, 32'h1f01, "STATUS with the seventeenth pass command waiting");
+    if (cycle - sent >= PASS_CYCLES)
+      fail($sformatf("bench: the CONTROL write ended %0d cycles after the first command, a pass takes %0d",
+                     cycle - sent, PASS_CYCLES));
+    send_command(slots[1], 1'b0);
+    wait_link_idle();
+    plan_shift(first + 17, 10, 7);
+    wait_outputs(20 * PASS_CYCLES);
+    check_counters(0, first + 18);
+    check_idle();
+  endtask
+
+  // +test names one test or several, comma-separated, run in turn. Each starts from both resets and draws with
+  // seed + its place in the list, as its own run with that seed would. Between two tests the first one's
+  // traffic must all leave, since the resets would drop it unchecked.
   initial begin
-    void'($value$plusargs("test=%s", test));
+    int start;
+    longint started;
+    void'($value$plusargs("test=%s", test_list));
     void'($value$plusargs("seed=%d", seed));
-    state = 32'h6a09e667 ^ seed;
-    flow_state = 32'hbb67ae85 ^ (seed * 32'h9e3779b9);
+    start = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list.getc(i) == ",") begin
+        tests.push_back(test_list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
     reference = new();
     foreach (nterm[k])
       nterm[k] = '0;
     foreach (slot_coef[slot, tile])
       slot_coef[slot][tile] = '0;
-    watchdog_cycles = 40 * PASS_CYCLES + 200000;
-    if (test == "scan_mode") begin
-      scan_mode = 1'b1;
-      release_edges = 2;
-    end
-    start_up();
-
-    case (test)
-      "workload": run_workload();
-      "random": run_random();
-      "back_to_back": run_back_to_back();
-      "backpressure": run_backpressure();
-      "pauses": run_pauses();
-      "compute_reset": run_compute_reset();
-      "config_reset": run_config_reset();
-      "registers": run_registers();
-      "errors": run_errors();
-      "link_rate": run_link_rate();
-      "scan_mode": run_scan_mode();
-      "status_flag": run_status_flag();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
 
-    $display("%s: %0d visibilities checked in %0d cycles", test, words_received, cycle);
-    if (status_checked + status_open > 0)
-      $display("STATUS[3]: %0d reads checked, %0d left open by their window", status_checked, status_open);
+    foreach (tests[index]) begin
+      test = tests[index];
+      started = cycle;
+      test_errors = 0;
+      state = 32'h6a09e667 ^ (seed + index);
+      flow_state = 32'hbb67ae85 ^ ((seed + index) * 32'h9e3779b9);
+      watchdog_cycles = cycle + 40 * PASS_CYCLES + 200000;
+      start_up(test == "scan_mode");
+      bench_restart();
+
+      case (test)
+        "workload": run_workload();
+        "random": run_random();
+        "back_to_back": run_back_to_back();
+        "backpressure": run_backpressure();
+        "pauses": run_pauses();
+        "compute_reset": run_compute_reset();
+        "config_reset": run_config_reset();
+        "registers": run_registers();
+        "errors": run_errors();
+        "link_rate": run_link_rate();
+        "scan_mode": run_scan_mode();
+        "status_flag": run_status_flag();
+        "shift_capture": run_shift_capture();
+        default: fail($sformatf("unknown test %s", test));
+      endcase
+
+      if (index < tests.size() - 1) begin
+        out_ready_blocked = 1'b0;
+        out_ready_percent = 100;
+        wait_outputs(20 * PASS_CYCLES);
+      end
+      $display("%s: %0d visibilities checked in %0d cycles", test, words_received, cycle - started);
+      if (status_checked + status_open > 0)
+        $display("STATUS[3]: %0d reads checked, %0d left open by their window", status_checked, status_open);
+      foreach (wrong_words[number])
+        $display("pass %0d: %0d of %0d words wrong", number, wrong_words[number], WORDS_PER_PASS);
+      if (tests.size() > 1)
+        $display("%s: %0d errors", test, test_errors);
+    end
+
     if (errors > 0) begin
       $display("%0d errors", errors);
       $display("BENCH FAIL");
