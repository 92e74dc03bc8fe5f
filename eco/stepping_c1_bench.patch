--- a/tb/tsr_tb.sv
+++ b/tb/tsr_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [131:0] SAMPLE_EMPTY = {4'hF, 128'h0};
   localparam logic [67:0]  EXPECT_EMPTY = {4'hF, 64'h0};
   localparam logic [63:0]  CASE_EMPTY   = '1;
-  localparam string        EXPECT_FILE  = "expect_b.hex";   // stepping B's records
+  localparam string        EXPECT_FILE  = "expect_c1.hex";  // stepping C1's records
 
   localparam logic [7:0] OP_WAIT_FE         = 8'h01;
   localparam logic [7:0] OP_CMD             = 8'h02;
@@ -426,7 +426,7 @@
     tracked = beat1[31:0];
     $display("trailer of frame %0d: written %0d, dropped %0d, locked %h, cause %0d, command drops %0d,",
              seq, written, dropped, beat0[31:28], beat0[27:24], beat0[15:8], " consumed %0d, tracked %0d,",
-             consumed, tracked, " saturation flag %0d", beat0[23]);
+             consumed, tracked, " saturation flag %0d, clamp count %0d", beat0[23], beat0[22:16]);
     trailers_received++;
 
     g = find_group(seq);
@@ -436,8 +436,10 @@
     end
     expected = group_trailer[g][0];
 
-    if (beat0[22:16] != 0 || beat0[7:0] != 0)
+    if (beat0[7:0] != 0)
       error($sformatf("trailer of frame %0d has nonzero reserved bits (%h)", seq, beat0));
+    if (!loose_group(g) && beat0[22:16] != expected[22:16])
+      error($sformatf("trailer of frame %0d: clamp count %0d, expected %0d", seq, beat0[22:16], expected[22:16]));
 
     // The sticky saturation flag covers dropped symbols too, so the received records settle it only when
     // nothing was dropped
