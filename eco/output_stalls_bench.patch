diff -ruN a/tb/dgr_top_tb.sv b/tb/dgr_top_tb.sv
--- a/tb/dgr_top_tb.sv	2026-12-23 01:49:23.271623315 +0000
+++ b/tb/dgr_top_tb.sv	2026-12-23 01:50:23.239872238 +0000
@@ -11,6 +11,7 @@
   localparam int CONTROL_RECORD = 8;
   localparam int CFG_TIMEOUT = 200;
   localparam int SUSTAINED_PASSES = 4;
+  localparam longint COUNTER_LIMIT = 65535;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h001;
@@ -20,6 +21,7 @@
   localparam logic [11:0] ADDR_TURNAROUND_HOLDS = 12'h005;
   localparam logic [11:0] ADDR_EMPTY_PERIODS = 12'h006;
   localparam logic [11:0] ADDR_PASSES_DONE = 12'h007;
+  localparam logic [11:0] ADDR_OUTPUT_STALLS = 12'h008;
   localparam logic [11:0] ADDR_WTERM = 12'h400;
 
   class Subgrid;
@@ -179,6 +181,21 @@
     end
   end
 
+  // stall edges of the output link, counted from the ports. out_valid is low from the fall of rst_n on, so the
+  // count restarts there.
+  longint stall_edges = 0;
+
+  always @(posedge clk) begin
+    if (!rst_n)
+      stall_edges = 0;
+    else if (out_valid === 1'b1 && out_ready === 1'b0)
+      stall_edges++;
+  end
+
+  function automatic logic [31:0] stall_register(input longint edges);
+    return 32'(edges > COUNTER_LIMIT ? COUNTER_LIMIT : edges);
+  endfunction
+
   // expected behaviour of the link, queue and counters
   Subgrid subgrids [int];
   PassRecord queued [$];
@@ -437,6 +454,7 @@
   // register port checks, at the falling edge of cfg_clk
   bit cfg_outstanding = 1'b0;
   bit cfg_ack_before = 1'b0;
+  longint ack_stall_edges = 0;
 
   always @(negedge cfg_clk) begin
     if (config_judged) begin
@@ -448,6 +466,8 @@
         fail("cfg_ack with no access outstanding");
       if (cfg_ack === 1'b1)
         cfg_outstanding = 1'b0;
+      if (cfg_ack === 1'b1)
+        ack_stall_edges = stall_edges;
       if (cfg_ack === 1'b1 && cfg_ack_before)
         fail("cfg_ack high for two cycles");
       if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
@@ -531,6 +551,24 @@
       fail($sformatf("%s read of %h returned %h with cfg_error", name, address, rdata));
   endtask
 
+  // the compute domain takes the count between the request and the acknowledge, so a read while stalls go on
+  // lies between the bench's counts at those two points. at_once starts it in the current cycle.
+  task automatic check_stalls(input string name, input bit at_once = 1'b0);
+    logic [31:0] value;
+    bit error;
+    longint low;
+    if (!at_once)
+      @(negedge cfg_clk);
+    low = stall_edges;
+    cfg_start(1'b0, ADDR_OUTPUT_STALLS, '0);
+    cfg_finish(value, error, 1'b0);
+    if (error)
+      fail($sformatf("%s: read returned cfg_error", name));
+    else if (value < stall_register(low) || value > stall_register(ack_stall_edges))
+      fail($sformatf("%s reads %0d, the bench counted %0d stall edges at the request and %0d at the acknowledge",
+                     name, value, low, ack_stall_edges));
+  endtask
+
   task automatic write_control(input int shift);
     write_register(ADDR_CONTROL, 32'(shift));
     control_shift = shift;
@@ -675,6 +713,7 @@
     if (holds >= 0)
       expect_register(ADDR_TURNAROUND_HOLDS, holds, 32'hffff, "TURNAROUND_HOLDS");
     expect_register(ADDR_PASSES_DONE, passes_done, 32'hffff, "PASSES_DONE");
+    expect_register(ADDR_OUTPUT_STALLS, stall_register(stall_edges), 32'hffffffff, "OUTPUT_STALLS");
   endtask
 
   task automatic check_idle();
@@ -763,9 +802,19 @@
     send_coefficients(2, 1'b0);
     send_command(2, 1'b1);
     send_subgrid(12000);
+    wait_words(WORDS_PER_PASS + WORDS_PER_PASS / 4);
+    check_stalls("OUTPUT_STALLS while out_ready toggles");
     wait_outputs(6 * PASS_CYCLES);
     check_counters(-1, 3);
     check_idle();
+
+    // a write is refused and changes neither the count nor CONTROL
+    if (stall_edges == 0)
+      fail("bench: no stall edge in the random run");
+    expect_error(1'b1, ADDR_OUTPUT_STALLS, 32'h0, "OUTPUT_STALLS");
+    expect_error(1'b1, ADDR_OUTPUT_STALLS, 32'hfffffff3, "OUTPUT_STALLS");
+    expect_register(ADDR_OUTPUT_STALLS, stall_register(stall_edges), 32'hffffffff, "OUTPUT_STALLS after writes");
+    expect_register(ADDR_CONTROL, 32'h7, 32'hffffffff, "CONTROL after writes to OUTPUT_STALLS");
   endtask
 
   task automatic run_back_to_back();
@@ -906,6 +955,7 @@
     while (holds == 0 && cycle < passes * PASS_CYCLES) begin
       wait_cycles(2000);
       read_register(ADDR_TURNAROUND_HOLDS, holds);
+      check_stalls("OUTPUT_STALLS while out_ready is low");
     end
     if (holds == 0)
       fail("no turnaround was held while out_ready stayed low");
@@ -913,6 +963,21 @@
     wait_cycles(3000);
     if (words_received != 0)
       fail("words left while out_ready was low");
+
+    // a refused write in mid-count, then the count runs into its limit and stays there
+    if (stall_edges == 0 || stall_edges > COUNTER_LIMIT - 1000)
+      fail($sformatf("bench: %0d stall edges before the limit check", stall_edges));
+    expect_error(1'b1, ADDR_OUTPUT_STALLS, 32'h0, "OUTPUT_STALLS");
+    check_stalls("OUTPUT_STALLS after a refused write");
+    while (stall_edges < COUNTER_LIMIT - 25)
+      @(negedge clk);
+    check_stalls("OUTPUT_STALLS at its limit");
+    while (stall_edges < COUNTER_LIMIT + 500)
+      @(negedge clk);
+    check_stalls("OUTPUT_STALLS past its limit");
+    wait_cycles(2000);
+    check_stalls("OUTPUT_STALLS held at its limit");
+    $display("backpressure: %0d stall edges before out_ready rose", stall_edges);
     out_ready_blocked = 1'b0;
     wait_outputs(4 * PASS_CYCLES);
     check_counters(1, passes);
@@ -964,7 +1029,8 @@
     wait_words(5);
     out_ready_blocked = 1'b1;
     wait_cycles(12);
-    if (out_valid !== 1'b1)
+    check_stalls("OUTPUT_STALLS before the compute reset");
+    if (out_valid !== 1'b1 || stall_edges == 0)
       fail("bench: no visibility word waiting when the compute reset starts");
 
     // reset mid-cycle with the rest of the old stream already offered
@@ -980,7 +1046,13 @@
     expect_error(1'b1, ADDR_CONTROL, 32'h7, "CONTROL during compute reset");
     if (words_received - received_before > 2)
       fail($sformatf("%0d words left after rst_n fell", words_received - received_before));
-    compute_reset_release();
+
+    // the domain leaves reset at the fourth rising edge of clk after rst_n rises, and the read is raised at the
+    // next falling edge of cfg_clk
+    @(negedge clk);
+    #(high_ns / 2.0) rst_n = 1'b1;
+    wait (!compute_down && compute_rise_edges >= release_edges);
+    check_stalls("OUTPUT_STALLS in the first cycle after the compute reset");
     out_ready_blocked = 1'b0;
     wait_cycles(2);
     released = reset_end_cycle;
@@ -1077,6 +1149,18 @@
     if (error || rdata !== 32'h9)
       fail($sformatf("CONTROL read in the first cycle after the configuration reset: %h, error %b", rdata, error));
 
+    // stalls go on being counted through a configuration reset with a word waiting
+    out_ready_blocked = 1'b1;
+    while (out_valid !== 1'b1)
+      @(negedge clk);
+    wait_cycles(100);
+    check_stalls("OUTPUT_STALLS before the configuration reset");
+    if (stall_edges == 0)
+      fail("bench: no stall edge before the configuration reset");
+    config_reset_during_access(2, 4);
+    check_stalls("OUTPUT_STALLS in the first cycle after the configuration reset", 1'b1);
+    out_ready_blocked = 1'b0;
+
     send_command(1, 1'b1);
     send_subgrid(14000);
     wait_outputs(4 * PASS_CYCLES);
@@ -1086,10 +1170,10 @@
 
   task automatic run_registers();
     logic [31:0] wterm [512];
-    logic [11:0] unmapped [4];
+    logic [11:0] unmapped [5];
     logic [31:0] rdata;
     bit error;
-    unmapped = '{12'h008, 12'h3ff, 12'h600, 12'hfff};
+    unmapped = '{12'h009, 12'h00f, 12'h3ff, 12'h600, 12'hfff};
 
     expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID");
     expect_register(ADDR_STATUS, 32'h5, 32'h1f07, "STATUS after reset");
@@ -1097,6 +1181,8 @@
     expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID after a write");
     expect_error(1'b1, ADDR_STATUS, 32'hffffffff, "STATUS");
     expect_error(1'b1, ADDR_TURNAROUND_HOLDS, 32'h1, "TURNAROUND_HOLDS");
+    expect_error(1'b1, ADDR_OUTPUT_STALLS, 32'hffffffff, "OUTPUT_STALLS");
+    expect_register(ADDR_OUTPUT_STALLS, 32'h0, 32'hffffffff, "OUTPUT_STALLS after a write");
     foreach (unmapped[i]) begin
       expect_error(1'b0, unmapped[i], '0, "unmapped", 1'b1);
       expect_error(1'b1, unmapped[i], 32'hffffffff, "unmapped");
