diff -ruN a/verif/dgr_status_flag_tb.sv b/verif/dgr_status_flag_tb.sv
--- a/verif/dgr_status_flag_tb.sv	2026-12-25 00:07:54.465977142 +0000
+++ b/verif/dgr_status_flag_tb.sv	2026-12-25 00:11:13.187370947 +0000
@@ -239,7 +239,7 @@
     if (expect_error && cfg_error !== 1'b1)
       fail($sformatf("%s of %h completed without cfg_error", write ? "write" : "read", address));
     if (status_read && !expect_error) begin
-      expected = {4'd1, 15'd0, passes, 4'd0, sampled, resynchronizing, frame_open, 1'b1};
+      expected = {4'd2, 15'd0, passes, 4'd0, sampled, resynchronizing, frame_open, 1'b1};
       if (cfg_error !== 1'b0 || cfg_rdata !== expected)
         fail($sformatf("STATUS read at edge %0d: %h (error %b), expected %h", first_edge + 1, cfg_rdata, cfg_error,
                        expected));
