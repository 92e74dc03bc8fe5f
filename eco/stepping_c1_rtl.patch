--- a/rtl/loop_top.sv
+++ b/rtl/loop_top.sv
@@ -30,7 +30,9 @@
   output logic signed [2:0]   step,
   output logic [3:0]          log_wr_valid,
   output logic [7:0]          log_wr_addr,
-  output logic [31:0]         log_wr_data
+  output logic [31:0]         log_wr_data,
+  output logic                corr_valid,      // cycle 11
+  output logic                corr_limit
 );
 
   // ERROR AND ANGLE, CYCLES 3 TO 8
@@ -109,7 +111,9 @@
     .out_step   (update_step),
     .step_valid (step_valid),
     .step_ant   (step_ant),
-    .step       (step)
+    .step       (step),
+    .corr_valid (corr_valid),
+    .corr_limit (corr_limit)
   );
 
   assign offset_valid = update_valid;
--- a/rtl/loop_update.sv
+++ b/rtl/loop_update.sv
@@ -27,7 +27,9 @@
   output logic signed [2:0]   out_step,
   output logic                step_valid,      // cycle 13
   output logic [1:0]          step_ant,
-  output logic signed [2:0]   step
+  output logic signed [2:0]   step,
+  output logic                corr_valid,      // cycle 11
+  output logic                corr_limit
 );
 
   // ANTENNA BANKS
@@ -149,6 +151,10 @@
 
   assign sum = 13'(eps_11) + 13'(corr_clamped);
 
+  // Stepping C1: an applied correction and the clamp's limit condition, for the trailer's clamp count.
+  assign corr_valid = valid_11;
+  assign corr_limit = loop_corr > 12'sd256 || loop_corr < -12'sd256;
+
   for (genvar a = 0; a < 4; a++) begin : g_bank
     logic [9:0]  eps_q;
     logic [13:0] offset_q;
--- a/rtl/rec_builder.sv
+++ b/rtl/rec_builder.sv
@@ -15,6 +15,7 @@
   input  logic [2:0]               end_cause,
   input  logic [7:0]               cmd_drop_count,
   input  logic [31:0]              tracked_cycles,
+  input  logic [6:0]               clamp_count,
   output logic                     builder_idle,
   output logic                     trailer_head,
   output logic                     trailer_done,
@@ -195,7 +196,7 @@
 
       TRAILER0: begin
         write_data = {CODE_TRAILER, frame_seq, written_q, dropped_q, trk_locked, 1'b0, end_cause,
-                      sat_sticky_q, 7'd0, cmd_drop_count, 8'd0};
+                      sat_sticky_q, clamp_count, cmd_drop_count, 8'd0};
       end
 
       TRAILER1: begin
--- /dev/null
+++ b/rtl/rec_clamp_count.sv
@@ -0,0 +1,25 @@
+// Count of the loop corrections that the clamp limits while a frame runs.
+module rec_clamp_count (
+  input  logic       clk,
+  input  logic       rst_n,          // asynchronous, active low
+  input  logic       frame_start,    // one cycle, clears the count (has priority)
+  input  logic       frame_active,   // high while the frame runs
+  input  logic       corr_valid,     // the correction register's valid bit
+  input  logic       corr_limit,     // the clamp limits the correction register's value
+  output logic [6:0] clamp_count
+);
+
+  // COUNT
+  // The count runs only while the frame runs, because an abort does not flush the loop's pipeline and a
+  // limited correction can still leave it after the frame's end.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clamp_count <= 7'd0;
+    end else if (frame_start) begin
+      clamp_count <= 7'd0;
+    end else if (frame_active && corr_valid && corr_limit && clamp_count != 7'd127) begin
+      clamp_count <= clamp_count + 7'd1;
+    end
+  end
+
+endmodule
--- a/rtl/rec_top.sv
+++ b/rtl/rec_top.sv
@@ -24,6 +24,8 @@
   input  logic                     trk_overrun,
   input  logic [31:0]              trk_consumed,
   input  logic [NUM_ANT-1:0]       trk_locked,
+  input  logic                     trk_corr_valid,
+  input  logic                     trk_corr_limit,
   input  logic [NUM_ANT-1:0]       log_wr_valid,
   input  logic [NUM_ANT-1:0][7:0]  log_wr_addr,
   input  logic [NUM_ANT-1:0][31:0] log_wr_data,
@@ -68,6 +70,7 @@
   logic [2:0]  end_cause;
   logic [7:0]  cmd_drop_count;
   logic [31:0] tracked_cycles;
+  logic [6:0]  clamp_count;
   logic [7:0]  frame_seq;
   logic        read_request;
   logic [7:0]  read_addr;
@@ -119,6 +122,20 @@
     .tracked_cycles (tracked_cycles)
   );
 
+  // CLAMP COUNT
+  // Stepping C1: limited corrections of the running frame, for trailer beat 0. A frame can start while the
+  // ended frame's last corrections are still in the loop's pipeline. The reference stays low from the start
+  // until the frame's first lock, which comes at least a symbol later, so those corrections are not counted.
+  rec_clamp_count u_clamp_count (
+    .clk         (clk),
+    .rst_n       (rst_n),
+    .frame_start (frame_start),
+    .frame_active(frame_active),
+    .corr_valid  (trk_corr_valid && frame_ref_valid),
+    .corr_limit  (trk_corr_limit),
+    .clamp_count (clamp_count)
+  );
+
   // LOG PORTS
   rec_logport u_logport (
     .clk         (clk),
@@ -150,6 +167,7 @@
     .end_cause      (end_cause),
     .cmd_drop_count (cmd_drop_count),
     .tracked_cycles (tracked_cycles),
+    .clamp_count    (clamp_count),
     .builder_idle   (builder_idle),
     .trailer_head   (trailer_head),
     .trailer_done   (trailer_done),
--- a/rtl/trk_core.sv
+++ b/rtl/trk_core.sv
@@ -27,7 +27,9 @@
   output logic [NUM_ANT-1:0][31:0]         log_wr_data,
   output logic                             overrun,
   output logic [31:0]                      consumed,
-  output logic [NUM_ANT-1:0]               locked
+  output logic [NUM_ANT-1:0]               locked,
+  output logic                             corr_valid,
+  output logic                             corr_limit
 );
 
   // Cycle numbers in the units' port comments count from a sample's cycle at the correlator multipliers.
@@ -204,7 +206,9 @@
     .step           (step),
     .log_wr_valid   (log_wr_valid),
     .log_wr_addr    (log_addr),
-    .log_wr_data    (log_data)
+    .log_wr_data    (log_data),
+    .corr_valid     (corr_valid),
+    .corr_limit     (corr_limit)
   );
 
   for (genvar a = 0; a < NUM_ANT; a++) begin : g_log
--- a/rtl/tsr_top.sv
+++ b/rtl/tsr_top.sv
@@ -195,6 +195,8 @@
   logic                     trk_overrun;
   logic [31:0]              trk_consumed;
   logic [NUM_ANT-1:0]       trk_locked;
+  logic                     trk_corr_valid;
+  logic                     trk_corr_limit;
 
   for (genvar a = 0; a < NUM_ANT; a++) begin : g_ant_gate
     clock_gate u_cg_ant (
@@ -231,7 +233,9 @@
     .log_wr_data    (log_wr_data),
     .overrun        (trk_overrun),
     .consumed       (trk_consumed),
-    .locked         (trk_locked)
+    .locked         (trk_locked),
+    .corr_valid     (trk_corr_valid),
+    .corr_limit     (trk_corr_limit)
   );
 
   // COMMANDS
@@ -316,6 +320,8 @@
     .trk_overrun    (trk_overrun),
     .trk_consumed   (trk_consumed),
     .trk_locked     (trk_locked),
+    .trk_corr_valid (trk_corr_valid),
+    .trk_corr_limit (trk_corr_limit),
     .log_wr_valid   (log_wr_valid),
     .log_wr_addr    (log_wr_addr),
     .log_wr_data    (log_wr_data),
