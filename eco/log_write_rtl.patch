--- a/rtl/loop_average.sv
+++ b/rtl/loop_average.sv
@@ -198,8 +198,11 @@
       log_sat <= 1'b0;
       log_timestamp <= '0;
     end else begin
+      // A frame can start while the ended frame's last subchirps are still in the pipeline, and the reference
+      // of cycle 13 can still be the ended frame's. The reference is low from the start until the frame's
+      // first lock, so it is checked again here.
       for (int a = 0; a < 4; a++) begin
-        log_wr_valid[a] <= write_15 && frame_active && ant_15 == 2'(a);
+        log_wr_valid[a] <= write_15 && frame_active && frame_ref_valid && ant_15 == 2'(a);
       end
       log_wr_addr <= symbol;
       log_sat <= sat_15;
