diff -ruN a/rtl/dgr_link_in.sv b/rtl/dgr_link_in.sv
--- a/rtl/dgr_link_in.sv	2026-12-25 00:06:51.759383952 +0000
+++ b/rtl/dgr_link_in.sv	2026-12-25 00:06:56.566740186 +0000
@@ -59,13 +59,16 @@
 
   // skid buffer
   // The word at the head is acted on in place, so the memories are written
-  // straight from its register.
+  // straight from its register. Each entry keeps the output shift from its
+  // transfer, since a command can wait here while CONTROL is written.
   logic         word_valid;
   logic [1:0]   word_kind;
   logic [127:0] word_data;
+  logic [SHIFT_WIDTH-1:0] word_shift;
   logic         spare_valid;
   logic [1:0]   spare_kind;
   logic [127:0] spare_data;
+  logic [SHIFT_WIDTH-1:0] spare_shift;
   logic         ready;
   logic         accept;
   logic         pop;
@@ -103,14 +106,17 @@
       if (spare_valid) begin
         word_kind <= spare_kind;
         word_data <= spare_data;
+        word_shift <= spare_shift;
       end else begin
         word_kind <= in_kind;
         word_data <= in_data;
+        word_shift <= control_shift;
       end
     end
     if (accept && word_valid && !(pop && !spare_valid)) begin
       spare_kind <= in_kind;
       spare_data <= in_data;
+      spare_shift <= control_shift;
     end
   end
 
@@ -186,7 +192,7 @@
   assign push = command_queue;
   assign push_slot = command_slot;
   assign push_subgrid = command_new ? commanded + 2'd1 : commanded;
-  assign push_shift = control_shift;
+  assign push_shift = word_shift;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/dgr_regs_core.sv b/rtl/dgr_regs_core.sv
--- a/rtl/dgr_regs_core.sv	2026-12-25 00:06:51.811207790 +0000
+++ b/rtl/dgr_regs_core.sv	2026-12-25 00:06:56.567131881 +0000
@@ -40,7 +40,7 @@
   localparam logic [23:0] ID_CODE = 24'h444752;
   localparam int COUNTERS = 6;
   // STATUS[31:28]: the metal revision, 0 up to release 1.3
-  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [3:0] METAL_REVISION = 4'd2;
 
   typedef enum logic [1:0] {
     IDLE,
