--- a/rtl/loop_update.sv
+++ b/rtl/loop_update.sv
@@ -132,11 +132,22 @@
     end
   end
 
-  // CYCLE 11, DELAY INTEGRATOR
-  // Keep this stage short: the stepping B clamp goes between loop_corr and the adder.
+  // CYCLE 11, CORRECTION CLAMP AND DELAY INTEGRATOR
+  // Stepping B: the correction is limited to a quarter sample either way.
+  logic signed [11:0] corr_clamped;
   logic signed [12:0] sum;
 
-  assign sum = 13'(eps_11) + 13'(loop_corr);
+  always_comb begin
+    if (loop_corr > 12'sd256) begin
+      corr_clamped = 12'sd256;
+    end else if (loop_corr < -12'sd256) begin
+      corr_clamped = -12'sd256;
+    end else begin
+      corr_clamped = loop_corr;
+    end
+  end
+
+  assign sum = 13'(eps_11) + 13'(corr_clamped);
 
   for (genvar a = 0; a < 4; a++) begin : g_bank
     logic [9:0]  eps_q;
--- a/rtl/rec_builder.sv
+++ b/rtl/rec_builder.sv
@@ -165,6 +165,20 @@
     end
   end
 
+  // STICKY SATURATION FLAG
+  // Stepping B: any saturated entry taken since the last trailer, written or dropped.
+  logic sat_sticky_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sat_sticky_q <= 1'b0;
+    end else if (trailer_write) begin
+      sat_sticky_q <= 1'b0;
+    end else if (state_q == DECIDE && saturated != '0) begin
+      sat_sticky_q <= 1'b1;
+    end
+  end
+
   // RECORD WORDS
   always_comb begin
     write_valid = symbol_write || trailer_write;
@@ -181,7 +195,7 @@
 
       TRAILER0: begin
         write_data = {CODE_TRAILER, frame_seq, written_q, dropped_q, trk_locked, 1'b0, end_cause,
-                      1'b0, 7'd0, cmd_drop_count, 8'd0};
+                      sat_sticky_q, 7'd0, cmd_drop_count, 8'd0};
       end
 
       TRAILER1: begin
