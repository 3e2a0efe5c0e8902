diff -ruN a/tb/dgr_xcheck_top_tb.sv b/tb/dgr_xcheck_top_tb.sv
--- a/tb/dgr_xcheck_top_tb.sv	2026-12-23 02:36:20.309475516 +0000
+++ b/tb/dgr_xcheck_top_tb.sv	2026-12-23 02:36:37.389469818 +0000
@@ -174,6 +174,9 @@
   end
 
   // register accesses
+  logic [31:0] ack_rdata;
+  logic ack_error;
+
   task automatic cfg_start(input bit write, input logic [11:0] address, input logic [31:0] data);
     cfg_req = 1'b1;
     cfg_write = write;
@@ -190,6 +193,8 @@
     end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
     if (waited >= CFG_TIMEOUT)
       fail($sformatf("no cfg_ack for address %h", cfg_addr));
+    ack_rdata = cfg_rdata;
+    ack_error = cfg_error;
     @(negedge cfg_clk);
     cfg_req = 1'b0;
   endtask
@@ -200,6 +205,17 @@
     cfg_finish();
   endtask
 
+  // counters at 0x003 to 0x008, which a compute reset clears
+  task automatic expect_counters_clear(input string moment);
+    for (int address = 3; address <= 8; address++) begin
+      cfg_access(1'b0, 12'(address), '0);
+      if ($isunknown({ack_error, ack_rdata}))
+        fail($sformatf("counter %h %s: cfg_rdata %h, cfg_error %b", 12'(address), moment, ack_rdata, ack_error));
+      else if (ack_error || ack_rdata != '0)
+        fail($sformatf("counter %h %s reads %h, cfg_error %b, expected 0", 12'(address), moment, ack_rdata, ack_error));
+    end
+  endtask
+
   // link words
   task automatic send(input logic [1:0] kind, input logic [127:0] data);
     link_queue.push_back('{kind, data});
@@ -253,6 +269,7 @@
         cfg_finish();
       end
     join
+    expect_counters_clear("after both resets");
     cfg_access(1'b1, 12'h001, 32'h6);
     cfg_access(1'b0, 12'h002, '0);
     wait_words(WORDS_PER_PASS);
@@ -273,6 +290,7 @@
     in_valid = 1'b0;
     #(period_ns / 4.0) rst_n = 1'b1;
     wait_compute_up();
+    expect_counters_clear("after the compute reset");
     words_out = 0;
     send_pass(2, PIXELS);
     wait_words(WORDS_PER_PASS);
