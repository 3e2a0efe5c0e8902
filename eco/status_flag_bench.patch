diff -ruN a/tb/dgr_top_tb.sv b/tb/dgr_top_tb.sv
--- a/tb/dgr_top_tb.sv	2026-12-23 23:34:41.573525943 +0000
+++ b/tb/dgr_top_tb.sv	2026-12-23 23:34:43.249515252 +0000
@@ -12,6 +12,9 @@
   localparam int CFG_TIMEOUT = 200;
   localparam int SUSTAINED_PASSES = 4;
   localparam longint COUNTER_LIMIT = 65535;
+  localparam int MAX_EDGES = 40 * PASS_CYCLES + 200016;
+  localparam logic [31:0] STATUS_REVISION = 32'h1000_0000;
+  localparam logic [31:0] STATUS_FIXED = 32'hffff_e0f0;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CONTROL = 12'h001;
@@ -196,6 +199,46 @@
     return 32'(edges > COUNTER_LIMIT ? COUNTER_LIMIT : edges);
   endfunction
 
+  // STATUS[3] from the ports. stalls_through[e] counts the stall edges among clk edges 1 to e, and the bit was
+  // last cleared at an edge between flag_clear_first and flag_clear_last. A read returns the bit as it stands
+  // after its edge 2 and clears it at edge 3, where a stall sets it again.
+  longint clk_edges = 0;
+  int stalls_through [MAX_EDGES];
+  longint flag_clear_first = 1;
+  longint flag_clear_last = 1;
+  longint reset_leave_edge = 0;
+
+  // edge 1 of the latest access: the first clk edge after the cfg_clk edge that may raise its request
+  bit read_requested = 1'b0;
+  realtime read_request_time = -1.0;
+  longint read_edge1 = 0;
+
+  always @(posedge clk) begin
+    if (clk_edges < MAX_EDGES - 1)
+      clk_edges++;
+    stalls_through[clk_edges] = stalls_through[clk_edges - 1] + int'(out_valid === 1'b1 && out_ready === 1'b0);
+    if (compute_down) begin
+      flag_clear_first = clk_edges;
+      flag_clear_last = clk_edges;
+      reset_leave_edge = clk_edges;
+    end
+    if (read_requested && read_edge1 == 0 && read_request_time >= 0.0 && $realtime > read_request_time)
+      read_edge1 = clk_edges;
+  end
+
+  always @(posedge cfg_clk) begin
+    if (read_requested && read_request_time < 0.0)
+      read_request_time = $realtime;
+  end
+
+  function automatic longint stalls_between(input longint first, input longint last);
+    if (first < 1)
+      first = 1;
+    if (last < first)
+      return 0;
+    return longint'(stalls_through[last] - stalls_through[first - 1]);
+  endfunction
+
   // expected behaviour of the link, queue and counters
   Subgrid subgrids [int];
   PassRecord queued [$];
@@ -369,6 +412,8 @@
   int out_ready_percent = 100;
   int out_ready_burst = 0;
   bit out_ready_blocked = 1'b0;
+  int block_from = 0;
+  int unblock_after = 0;
   longint in_transfers = 0;
   longint stall_cycles = 0;
   longint stalls = 0;
@@ -433,6 +478,16 @@
         longest_stall = stall_cycles;
     end
 
+    // out_ready low from edge block_from of the latest access, and high again after edge unblock_after
+    if (read_edge1 > 0 && block_from > 0 && clk_edges >= read_edge1 + block_from - 2) begin
+      out_ready_blocked = 1'b1;
+      block_from = 0;
+    end
+    if (read_edge1 > 0 && unblock_after > 0 && clk_edges >= read_edge1 + unblock_after - 1) begin
+      out_ready_blocked = 1'b0;
+      unblock_after = 0;
+    end
+
     // output link
     if (out_ready_blocked) begin
       out_ready = 1'b0;
@@ -454,6 +509,7 @@
   // register port checks, at the falling edge of cfg_clk
   bit cfg_outstanding = 1'b0;
   bit cfg_ack_before = 1'b0;
+  int cfg_acks = 0;
   longint ack_stall_edges = 0;
 
   always @(negedge cfg_clk) begin
@@ -468,6 +524,8 @@
         cfg_outstanding = 1'b0;
       if (cfg_ack === 1'b1)
         ack_stall_edges = stall_edges;
+      if (cfg_ack === 1'b1)
+        cfg_acks++;
       if (cfg_ack === 1'b1 && cfg_ack_before)
         fail("cfg_ack high for two cycles");
       if (cfg_ack !== 1'b1 && cfg_rdata !== '0)
@@ -478,6 +536,46 @@
     cfg_ack_before = cfg_ack === 1'b1;
   end
 
+  // a STATUS read's edge 2 lies between the edge after the earliest edge 1 and the edge before the acknowledge
+  // was seen. With status_exact the port was idle, so edge 1 is exactly the first clk edge after the request.
+  // status_expected is the bit that the stalls give, or -1 where the window leaves it open.
+  bit status_exact = 1'b0;
+  string status_step = "";
+  int status_expected = -1;
+  int status_checked = 0;
+  int status_open = 0;
+
+  function automatic void status_read_done(input logic [31:0] value, input bit error);
+    longint sample_first;
+    longint sample_last;
+    bit set;
+    bit clear;
+    if (error)
+      return;
+    if ((value & STATUS_FIXED) !== STATUS_REVISION)
+      fail($sformatf("STATUS reads %h, expected metal revision 1 in [31:28] and 0 in [27:13] and [7:4]", value));
+    if (read_edge1 == 0) begin
+      fail("bench: STATUS read with no clk edge after its request");
+      return;
+    end
+    sample_first = read_edge1 + 1;
+    sample_last = status_exact ? sample_first : clk_edges - 1;
+    set = flag_clear_last <= sample_first && stalls_between(flag_clear_last, sample_first) > 0;
+    clear = stalls_between(flag_clear_first, sample_last) == 0;
+    status_expected = set ? 1 : clear ? 0 : -1;
+    if (status_expected < 0) begin
+      status_open++;
+    end else begin
+      status_checked++;
+      if (value[3] !== 1'(status_expected))
+        fail($sformatf("STATUS[3] reads %b %s, expected %0d: edge 2 at %0d to %0d, last cleared at %0d to %0d, %0d stall edges since",
+                       value[3], status_step, status_expected, sample_first, sample_last, flag_clear_first,
+                       flag_clear_last, stalls_between(flag_clear_first, sample_last)));
+    end
+    flag_clear_first = sample_first + 1;
+    flag_clear_last = sample_last + 1;
+  endfunction
+
   // register master, which drives at the falling edge of cfg_clk and keeps the request up through the ack cycle
   task automatic cfg_start(input bit write, input logic [11:0] address, input logic [31:0] data);
     cfg_req = 1'b1;
@@ -485,6 +583,9 @@
     cfg_addr = address;
     cfg_wdata = data;
     cfg_outstanding = 1'b1;
+    read_requested = 1'b1;
+    read_request_time = -1.0;
+    read_edge1 = 0;
   endtask
 
   task automatic cfg_finish(output logic [31:0] rdata, output bit error, input bit keep);
@@ -501,6 +602,9 @@
     end
     rdata = cfg_rdata;
     error = cfg_error;
+    read_requested = 1'b0;
+    if (!cfg_write && cfg_addr == ADDR_STATUS)
+      status_read_done(rdata, error);
     if (!keep) begin
       @(negedge cfg_clk);
       cfg_req = 1'b0;
@@ -532,6 +636,12 @@
       fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
   endtask
 
+  // the named fields under mask, with the metal revision and the bits that read 0; STATUS[3] is checked by
+  // status_read_done
+  task automatic expect_status(input logic [31:0] fields, input logic [31:0] mask, input string name);
+    expect_register(ADDR_STATUS, STATUS_REVISION | fields, STATUS_FIXED | mask, name);
+  endtask
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] value);
     logic [31:0] rdata;
     bit error;
@@ -718,7 +828,7 @@
 
   task automatic check_idle();
     // idle, frame closed, not resynchronizing, no pass
-    expect_register(ADDR_STATUS, 32'h1, 32'h1f07, "STATUS");
+    expect_status(32'h1, 32'h1f07, "STATUS");
   endtask
 
   // runs
@@ -959,7 +1069,7 @@
     end
     if (holds == 0)
       fail("no turnaround was held while out_ready stayed low");
-    expect_register(ADDR_STATUS, 32'h0, 32'h1, "STATUS idle");
+    expect_status(32'h0, 32'h1, "STATUS idle");
     wait_cycles(3000);
     if (words_received != 0)
       fail("words left while out_ready was low");
@@ -1025,7 +1135,7 @@
     for (int pass = 1; pass < 17; pass++)
       send_command(0, 1'b0);
     wait_cycles(PASS_CYCLES / 2);
-    expect_register(ADDR_STATUS, 32'h1000, 32'h1f01, "STATUS with sixteen passes");
+    expect_status(32'h1000, 32'h1f01, "STATUS with sixteen passes");
     wait_words(5);
     out_ready_blocked = 1'b1;
     wait_cycles(12);
@@ -1061,7 +1171,7 @@
                      reset_end_cycle, first_transfer_after_reset));
 
     wait_link_idle();
-    expect_register(ADDR_STATUS, 32'h5, 32'h1f07, "STATUS while resynchronizing");
+    expect_status(32'h5, 32'h1f07, "STATUS while resynchronizing");
     expect_register(ADDR_CONTROL, 32'h0, 32'hffffffff, "CONTROL after compute reset");
     if (dropped_passes != 2)
       fail($sformatf("bench: %0d pass commands dropped, expected 2", dropped_passes));
@@ -1093,7 +1203,7 @@
       fail($sformatf("the word offered in the first cycle after the second compute reset (%0d) was taken in cycle %0d",
                      reset_end_cycle, first_transfer_after_reset));
     wait_link_idle();
-    expect_register(ADDR_STATUS, 32'h5, 32'h1f07, "STATUS while resynchronizing");
+    expect_status(32'h5, 32'h1f07, "STATUS while resynchronizing");
     check_counters(0, 0);
   endtask
 
@@ -1176,7 +1286,7 @@
     unmapped = '{12'h009, 12'h00f, 12'h3ff, 12'h600, 12'hfff};
 
     expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID");
-    expect_register(ADDR_STATUS, 32'h5, 32'h1f07, "STATUS after reset");
+    expect_status(32'h5, 32'h1f07, "STATUS after reset");
     expect_error(1'b1, ADDR_ID, 32'h12345678, "ID");
     expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID after a write");
     expect_error(1'b1, ADDR_STATUS, 32'hffffffff, "STATUS");
@@ -1217,7 +1327,7 @@
     send_command(1, 1'b0);
     send_subgrid(9000);
     wait_cycles(PASS_CYCLES / 4);
-    expect_register(ADDR_STATUS, 32'h200, 32'h1f01, "STATUS while running");
+    expect_status(32'h200, 32'h1f01, "STATUS while running");
     expect_error(1'b1, ADDR_WTERM + 12'h007, ~wterm[7], "WTERM while running");
     expect_error(1'b0, ADDR_WTERM + 12'h007, '0, "WTERM while running");
     wait_outputs(4 * PASS_CYCLES);
@@ -1247,6 +1357,191 @@
     check_idle();
   endtask
 
+  // a STATUS read with the port idle, so that its edges are known exactly. out_ready falls before edge
+  // block_edge of the read and rises after edge unblock_edge (0 for neither), and expected is the bit that
+  // the plan should give
+  task automatic status_exact_read(output logic [31:0] value, input int expected, input int block_edge,
+                                   input int unblock_edge, input string name);
+    bit error;
+    repeat (4) @(negedge cfg_clk);
+    status_exact = 1'b1;
+    status_step = name;
+    cfg_start(1'b0, ADDR_STATUS, '0);
+    block_from = block_edge;
+    unblock_after = unblock_edge;
+    cfg_finish(value, error, 1'b0);
+    status_exact = 1'b0;
+    if (error)
+      fail($sformatf("STATUS read %s returned cfg_error", name));
+    else if (status_expected != expected)
+      fail($sformatf("bench: the stall edges seen %s give STATUS[3] = %0d, the plan %0d", name, status_expected,
+                     expected));
+  endtask
+
+  // OUTPUT_STALLS with the port idle holds the count at edge 2 exactly
+  task automatic stalls_exact_read(input string name);
+    logic [31:0] value;
+    bit error;
+    logic [31:0] expected;
+    repeat (4) @(negedge cfg_clk);
+    cfg_start(1'b0, ADDR_OUTPUT_STALLS, '0);
+    cfg_finish(value, error, 1'b0);
+    expected = stall_register(stalls_between(reset_leave_edge + 1, read_edge1 + 1));
+    if (error || value !== expected)
+      fail($sformatf("%s reads %0d (error %b), expected %0d at edge 2 (%0d)", name, value, error, expected,
+                     read_edge1 + 1));
+  endtask
+
+  task automatic wait_stall(input longint limit);
+    longint start;
+    int seen;
+    start = cycle;
+    seen = stalls_through[clk_edges];
+    while (stalls_through[clk_edges] == seen && cycle - start < limit)
+      @(negedge clk);
+    if (stalls_through[clk_edges] == seen)
+      fail($sformatf("bench: no stall edge within %0d cycles", limit));
+  endtask
+
+  // STATUS[3] set by stalls, held, cleared by a read at edge 3 and by the compute reset, and STATUS[31:28]
+  task automatic run_status_flag();
+    logic [31:0] value;
+    bit error;
+    longint answered;
+    int acks;
+
+    // both fields after reset, and refused writes
+    status_exact_read(value, 0, 0, 0, "after reset");
+    if (value !== (STATUS_REVISION | 32'h5))
+      fail($sformatf("STATUS after reset reads %h, expected %h", value, STATUS_REVISION | 32'h5));
+    expect_error(1'b1, ADDR_STATUS, 32'hffffffff, "STATUS");
+    expect_error(1'b1, ADDR_STATUS, 32'h0000_0008, "STATUS");
+
+    // twelve passes on one subgrid while the consumer stalls at random
+    out_ready_percent = 50;
+    write_control(2);
+    send_coefficients(0, 1'b0);
+    send_command(0, 1'b1);
+    send_subgrid(8000);
+    for (int pass = 1; pass < 12; pass++)
+      send_command(0, 1'b0);
+    wait_words(WORDS_PER_PASS / 4);
+    status_step = "in mid-traffic";
+    expect_status(32'h0, 32'h1, "STATUS in mid-traffic");
+    if (status_expected != 1)
+      fail("bench: no stall edge known before the STATUS read in mid-traffic");
+
+    // a word held, and the count at edge 2 of an exact read, which places the bench's edges
+    out_ready_blocked = 1'b1;
+    wait_stall(PASS_CYCLES);
+    stalls_exact_read("OUTPUT_STALLS while a word is held");
+
+    // with no stall from here on, the bit stays set through accesses other than a STATUS read
+    out_ready_blocked = 1'b0;
+    out_ready_percent = 100;
+    expect_error(1'b1, ADDR_STATUS, 32'hffffffff, "STATUS with STATUS[3] set");
+    expect_register(ADDR_ID, {24'h444752, 8'(CHANNELS)}, 32'hffffffff, "ID with STATUS[3] set");
+    expect_register(ADDR_CONTROL, 32'h2, 32'hffffffff, "CONTROL with STATUS[3] set");
+    check_stalls("OUTPUT_STALLS with STATUS[3] set");
+    expect_error(1'b1, ADDR_WTERM + 12'h011, 32'h12345678, "WTERM while running");
+    expect_error(1'b0, ADDR_WTERM + 12'h011, '0, "WTERM while running");
+    status_exact_read(value, 1, 0, 0, "held through other accesses");
+    status_exact_read(value, 0, 0, 0, "after the read that cleared it");
+
+    // the count runs into its limit with a word held
+    out_ready_blocked = 1'b1;
+    while (stall_edges < COUNTER_LIMIT + 2)
+      @(negedge clk);
+    check_stalls("OUTPUT_STALLS at its limit");
+
+    // edge 2 is in the read and edge 3 is not, the read clears the bit at edge 3, and a stall at that edge
+    // sets it again, all with the counter stopped
+    status_exact_read(value, 1, 0, 2, "with the last stall at edge 2");
+    status_exact_read(value, 0, 0, 0, "with no stall since edge 2 of the last read");
+    status_exact_read(value, 1, 2, 2, "with one stall, at edge 2");
+    status_exact_read(value, 0, 0, 0, "with no stall since edge 2 of the last read");
+    status_exact_read(value, 0, 3, 3, "with one stall, at edge 3");
+    status_exact_read(value, 1, 0, 0, "with no stall since edge 3 of the last read");
+    status_exact_read(value, 0, 0, 0, "with no stall since the last read");
+    check_stalls("OUTPUT_STALLS past its limit");
+
+    // a configuration reset alone keeps the bit, and a read in the first cycle after it shows it
+    out_ready_blocked = 1'b1;
+    wait_stall(2 * PASS_CYCLES);
+    @(negedge clk);
+    out_ready_blocked = 1'b0;
+    config_reset_during_access(2, 4);
+    status_step = "in the first cycle after a configuration reset";
+    cfg_start(1'b0, ADDR_STATUS, '0);
+    cfg_finish(value, error, 1'b0);
+    if (error)
+      fail("STATUS read in the first cycle after a configuration reset returned cfg_error");
+    else if (status_expected != 1)
+      fail($sformatf("bench: STATUS[3] %0d in the first cycle after a configuration reset, planned 1",
+                     status_expected));
+
+    // a STATUS read answered at edge 3 has cleared the bit, though a configuration reset after that edge
+    // abandons it without cfg_ack
+    out_ready_blocked = 1'b1;
+    wait_stall(2 * PASS_CYCLES);
+    repeat (4) @(negedge cfg_clk);
+    acks = cfg_acks;
+    cfg_start(1'b0, ADDR_STATUS, '0);
+    unblock_after = 2;
+    while (read_edge1 == 0 || clk_edges < read_edge1 + 2)
+      @(negedge clk);
+    #(high_ns / 4.0) cfg_rst_n = 1'b0;
+    answered = read_edge1 + 2;
+    if (stalls_between(flag_clear_last, answered - 1) == 0)
+      fail("bench: STATUS[3] not set before the abandoned read");
+    flag_clear_first = answered;
+    flag_clear_last = answered;
+    while (!config_down)
+      @(negedge cfg_clk);
+    cfg_req = 1'b0;
+    cfg_outstanding = 1'b0;
+    read_requested = 1'b0;
+    if (cfg_acks != acks)
+      fail("the STATUS read meant to be abandoned by the configuration reset completed");
+    repeat (4) @(negedge cfg_clk);
+    #(cfg_period_ns / 4.0) cfg_rst_n = 1'b1;
+    while (config_down || config_rise_edges < release_edges)
+      @(negedge cfg_clk);
+    status_step = "in the first cycle after a configuration reset that abandoned a STATUS read";
+    cfg_start(1'b0, ADDR_STATUS, '0);
+    cfg_finish(value, error, 1'b0);
+    if (error)
+      fail("STATUS read after the abandoned one returned cfg_error");
+    else if (status_expected != 0)
+      fail($sformatf("bench: STATUS[3] %0d after the abandoned read, planned 0", status_expected));
+
+    // a compute reset in mid-traffic clears the bit; accesses during it are refused
+    out_ready_blocked = 1'b1;
+    wait_stall(2 * PASS_CYCLES);
+    out_ready_blocked = 1'b0;
+    out_ready_percent = 50;
+    wait_cycles(30);
+    if (stalls_between(flag_clear_last, clk_edges) == 0 || queued.size() == 0)
+      fail("bench: STATUS[3] not set or no pass queued when the compute reset starts");
+    #(high_ns / 3.0) rst_n = 1'b0;
+    while (!compute_down)
+      @(negedge clk);
+    expect_error(1'b0, ADDR_STATUS, '0, "STATUS during compute reset", 1'b1);
+    expect_error(1'b1, ADDR_STATUS, 32'h8, "STATUS during compute reset");
+    @(negedge clk);
+    #(high_ns / 2.0) rst_n = 1'b1;
+    wait (!compute_down && compute_rise_edges >= release_edges);
+    @(negedge cfg_clk);
+    status_step = "in the first cycle after a compute reset";
+    cfg_start(1'b0, ADDR_STATUS, '0);
+    cfg_finish(value, error, 1'b0);
+    if (error || (value & 32'hfffffff7) !== (STATUS_REVISION | 32'h5))
+      fail($sformatf("STATUS in the first cycle after a compute reset reads %h, error %b", value, error));
+    else if (status_expected != 0)
+      fail($sformatf("bench: STATUS[3] %0d after the compute reset, planned 0", status_expected));
+    check_stalls("OUTPUT_STALLS after the compute reset");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -1276,10 +1571,13 @@
       "errors": run_errors();
       "link_rate": run_link_rate();
       "scan_mode": run_scan_mode();
+      "status_flag": run_status_flag();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
     $display("%s: %0d visibilities checked in %0d cycles", test, words_received, cycle);
+    if (status_checked + status_open > 0)
+      $display("STATUS[3]: %0d reads checked, %0d left open by their window", status_checked, status_open);
     if (errors > 0) begin
       $display("%0d errors", errors);
       $display("BENCH FAIL");
