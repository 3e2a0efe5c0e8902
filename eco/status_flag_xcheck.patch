diff -ruN a/tb/dgr_xcheck_top_tb.sv b/tb/dgr_xcheck_top_tb.sv
--- a/tb/dgr_xcheck_top_tb.sv
+++ b/tb/dgr_xcheck_top_tb.sv
@@ -1,3 +1,8 @@
+// A netlist keeps the flag under another name, so its run defines the path.
+`ifndef XCHECK_STATUS_FLAG
+`define XCHECK_STATUS_FLAG dut.u_regs.u_core.output_stalled
+`endif
+
 module dgr_xcheck_top_tb;
 
   import dgr_pkg::*;
@@ -137,8 +142,14 @@
         fail($sformatf("in_ready %b, out_valid %b in reset", in_ready, out_valid));
       if (out_valid === 1'b1 && $isunknown(out_data))
         fail($sformatf("out_data %h with out_valid", out_data));
+`ifndef XCHECK_NETLIST
+      // a netlist's scan outputs are chain flops, which scan_en = 0 leaves
+      // to their functional data
       if ($isunknown(scan_out))
         fail($sformatf("scan_out %b", scan_out));
+`endif
+      if ((rst_n || compute_edges > 2) && $isunknown(`XCHECK_STATUS_FLAG))
+        fail($sformatf("STATUS[3] flag %b", `XCHECK_STATUS_FLAG));
     end
 
     if (!link_holding && link_queue.size() > 0) begin
@@ -157,6 +168,20 @@
       words_out++;
   end
 
+  // stalled edges since the compute reset and since the last STATUS read
+  int stalls_since_reset = 0;
+  int stalls_since_status = 0;
+
+  always @(posedge clk) begin
+    if (compute_down) begin
+      stalls_since_reset = 0;
+      stalls_since_status = 0;
+    end else if (out_valid === 1'b1 && out_ready === 1'b0) begin
+      stalls_since_reset++;
+      stalls_since_status++;
+    end
+  end
+
   // configuration domain outputs
   int acks = 0;
 
@@ -216,6 +241,24 @@
     end
   endtask
 
+  // STATUS[31:28] reads 1. STATUS[3] is expected only where the stalls
+  // settle it: 0 with none since the compute reset, 1 with one between the
+  // last STATUS read and this one. Stalls during a read can go either way.
+  task automatic expect_status(input string moment);
+    int stalls_before;
+    stalls_before = stalls_since_status;
+    cfg_access(1'b0, 12'h002, '0);
+    stalls_since_status = 0;
+    if ($isunknown({ack_error, ack_rdata[31:28], ack_rdata[3]}))
+      fail($sformatf("STATUS %s: cfg_rdata %h, cfg_error %b", moment, ack_rdata, ack_error));
+    else if (ack_error || ack_rdata[31:28] != 4'd1)
+      fail($sformatf("STATUS %s reads %h, cfg_error %b, expected revision 1", moment, ack_rdata, ack_error));
+    else if (stalls_since_reset == 0 && ack_rdata[3] !== 1'b0)
+      fail($sformatf("STATUS %s reads %h with no stall since the compute reset", moment, ack_rdata));
+    else if (stalls_before > 0 && ack_rdata[3] !== 1'b1)
+      fail($sformatf("STATUS %s reads %h after %0d stalls", moment, ack_rdata, stalls_before));
+  endtask
+
   // link words
   task automatic send(input logic [1:0] kind, input logic [127:0] data);
     link_queue.push_back('{kind, data});
@@ -269,10 +312,12 @@
         cfg_finish();
       end
     join
+    expect_status("after both resets");
     expect_counters_clear("after both resets");
     cfg_access(1'b1, 12'h001, 32'h6);
-    cfg_access(1'b0, 12'h002, '0);
+    expect_status("before the first pass");
     wait_words(WORDS_PER_PASS);
+    expect_status("after the first pass");
     for (int address = 0; address < 4; address++)
       cfg_access(1'b1, 12'h400 + 12'(address), draw(state));
     cfg_access(1'b0, 12'h401, '0);
@@ -290,6 +335,7 @@
     in_valid = 1'b0;
     #(period_ns / 4.0) rst_n = 1'b1;
     wait_compute_up();
+    expect_status("after the compute reset");
     expect_counters_clear("after the compute reset");
     words_out = 0;
     send_pass(2, PIXELS);
@@ -308,6 +354,7 @@
     wait_config_up();
     cfg_start(1'b0, 12'h001, '0);
     cfg_finish();
+    expect_status("after the configuration reset");
     repeat (50) @(negedge clk);
 
     $display("xcheck top: %0d register acknowledges, %0d visibility words after the compute reset, %0d cycles", acks,
