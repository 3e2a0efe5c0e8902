diff -ruN a/rtl/dgr_regs.sv b/rtl/dgr_regs.sv
--- a/rtl/dgr_regs.sv	2026-12-23 01:42:28.858594406 +0000
+++ b/rtl/dgr_regs.sv	2026-12-23 01:42:28.966535058 +0000
@@ -25,6 +25,7 @@
   input  logic                   turnaround_hold,
   input  logic                   empty_period,
   input  logic                   pass_done,
+  input  logic                   output_stall,
 
   // w-term table
   output logic                   wterm_busy,
@@ -98,6 +99,7 @@
     .turnaround_hold(turnaround_hold),
     .empty_period(empty_period),
     .pass_done(pass_done),
+    .output_stall(output_stall),
     .wterm_busy(wterm_busy),
     .wterm_read(wterm_read),
     .wterm_read_address(wterm_read_address),
diff -ruN a/rtl/dgr_regs_core.sv b/rtl/dgr_regs_core.sv
--- a/rtl/dgr_regs_core.sv	2026-12-23 01:42:28.858541056 +0000
+++ b/rtl/dgr_regs_core.sv	2026-12-23 01:42:28.966425733 +0000
@@ -24,6 +24,7 @@
   input  logic                   turnaround_hold,
   input  logic                   empty_period,
   input  logic                   pass_done,
+  input  logic                   output_stall,
 
   // w-term table
   output logic                   wterm_busy,
@@ -37,7 +38,7 @@
 );
 
   localparam logic [23:0] ID_CODE = 24'h444752;
-  localparam int COUNTERS = 5;
+  localparam int COUNTERS = 6;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -49,12 +50,12 @@
   state_t state;
 
   // counters
-  // DROPPED_PIXELS, DROPPED_PASSES, TURNAROUND_HOLDS, EMPTY_PERIODS and
-  // PASSES_DONE, at addresses 3 to 7
+  // DROPPED_PIXELS, DROPPED_PASSES, TURNAROUND_HOLDS, EMPTY_PERIODS,
+  // PASSES_DONE and OUTPUT_STALLS, at addresses 3 to 8
   logic [COUNTERS-1:0]       event_pulse;
   logic [COUNTERS-1:0][15:0] counter;
 
-  assign event_pulse = {pass_done, empty_period, turnaround_hold, dropped_pass, dropped_pixel};
+  assign event_pulse = {output_stall, pass_done, empty_period, turnaround_hold, dropped_pass, dropped_pixel};
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
@@ -90,6 +91,7 @@
       12'h005: register_data[15:0] = counter[2];
       12'h006: register_data[15:0] = counter[3];
       12'h007: register_data[15:0] = counter[4];
+      12'h008: register_data[15:0] = counter[5];
       default: register_error = 1'b1;
     endcase
   end
diff -ruN a/rtl/dgr_top.sv b/rtl/dgr_top.sv
--- a/rtl/dgr_top.sv	2026-12-23 01:42:28.858627638 +0000
+++ b/rtl/dgr_top.sv	2026-12-23 01:42:32.302540571 +0000
@@ -113,6 +113,7 @@
   logic [127:0]                 write_data;
   logic                         write_grant;
   logic                         buffer_full;
+  logic                         output_stall;
 
   // memory pins
   logic [3:0]                   subgrid_enable;
@@ -277,6 +278,8 @@
     .buffer_read_data(buffer_read_data)
   );
 
+  assign output_stall = out_valid && !out_ready;
+
   dgr_regs u_regs (
     .cfg_clk(cfg_clk),
     .cfg_reset_n(cfg_reset_n),
@@ -299,6 +302,7 @@
     .turnaround_hold(turnaround_hold),
     .empty_period(empty_period),
     .pass_done(pass_done),
+    .output_stall(output_stall),
     .wterm_busy(wterm_busy),
     .wterm_read(wterm_read),
     .wterm_read_address(wterm_read_address),
