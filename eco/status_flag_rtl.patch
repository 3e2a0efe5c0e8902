diff -ruN a/rtl/dgr_regs_core.sv b/rtl/dgr_regs_core.sv
--- a/rtl/dgr_regs_core.sv
+++ b/rtl/dgr_regs_core.sv
@@ -39,6 +39,8 @@
 
   localparam logic [23:0] ID_CODE = 24'h444752;
   localparam int COUNTERS = 6;
+  // STATUS[31:28]: the metal revision, 0 up to release 1.3
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -72,6 +74,8 @@
   logic        wterm_access;
   logic [31:0] register_data;
   logic        register_error;
+  logic        output_stalled;
+  logic        status_select;
 
   assign start = request && !acknowledge && state == IDLE;
   assign wterm_access = request_address[11:9] == 3'b010;
@@ -85,7 +89,7 @@
         register_data[SHIFT_WIDTH-1:0] = control_shift;
         register_error = 1'b0;
       end
-      12'h002: register_data = {19'd0, passes, 5'd0, resynchronizing, frame_open, idle};
+      12'h002: register_data = {METAL_REVISION, 15'd0, passes, 4'd0, output_stalled, resynchronizing, frame_open, idle};
       12'h003: register_data[15:0] = counter[0];
       12'h004: register_data[15:0] = counter[1];
       12'h005: register_data[15:0] = counter[2];
@@ -96,6 +100,22 @@
     endcase
   end
 
+  // STATUS[3], output stalled: set at every edge at which the output link
+  // stalls, whatever OUTPUT_STALLS holds, and cleared when a STATUS read is
+  // answered. A stall at the clearing edge wins. The select is the
+  // response's own: the access starts out of reset at address 0x002.
+  assign status_select = start && reset_n && request_address == 12'h002;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      output_stalled <= 1'b0;
+    end else if (output_stall) begin
+      output_stalled <= 1'b1;
+    end else if (status_select && !request_write) begin
+      output_stalled <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       control_shift <= '0;
