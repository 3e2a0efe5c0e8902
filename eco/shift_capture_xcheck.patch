diff -ruN a/tb/dgr_xcheck_top_tb.sv b/tb/dgr_xcheck_top_tb.sv
--- a/tb/dgr_xcheck_top_tb.sv	2026-12-25 00:07:54.504393469 +0000
+++ b/tb/dgr_xcheck_top_tb.sv	2026-12-25 00:11:13.187019909 +0000
@@ -241,7 +241,7 @@
     end
   endtask
 
-  // STATUS[31:28] reads 1. STATUS[3] is expected only where the stalls
+  // STATUS[31:28] reads 2. STATUS[3] is expected only where the stalls
   // settle it: 0 with none since the compute reset, 1 with one between the
   // last STATUS read and this one. Stalls during a read can go either way.
   task automatic expect_status(input string moment);
@@ -251,8 +251,8 @@
     stalls_since_status = 0;
     if ($isunknown({ack_error, ack_rdata[31:28], ack_rdata[3]}))
       fail($sformatf("STATUS %s: cfg_rdata %h, cfg_error %b", moment, ack_rdata, ack_error));
-    else if (ack_error || ack_rdata[31:28] != 4'd1)
-      fail($sformatf("STATUS %s reads %h, cfg_error %b, expected revision 1", moment, ack_rdata, ack_error));
+    else if (ack_error || ack_rdata[31:28] != 4'd2)
+      fail($sformatf("STATUS %s reads %h, cfg_error %b, expected revision 2", moment, ack_rdata, ack_error));
     else if (stalls_since_reset == 0 && ack_rdata[3] !== 1'b0)
       fail($sformatf("STATUS %s reads %h with no stall since the compute reset", moment, ack_rdata));
     else if (stalls_before > 0 && ack_rdata[3] !== 1'b1)
