--- a/tb/tsr_tb.sv
+++ b/tb/tsr_tb.sv
@@ -202,7 +202,7 @@
   function automatic void read_case();
     string folder;
 
-    folder = {"tests/cases/", case_name, "/"};
+    folder = {"tests/cases_e/", case_name, "/"};  // speed grade E's cases, clk_core at 150 MHz
     for (int i = 0; i < SAMPLE_DEPTH; i++)
       sample_words[i] = SAMPLE_EMPTY;
     for (int i = 0; i < EVENT_DEPTH; i++)
@@ -874,7 +874,11 @@
       if (tracked_total == 0)
         error("no tracked cycles in the workload's trailers");
       else begin
-        figure = int'((2 * consumed_total * 825 + tracked_total) / (2 * tracked_total));
+        // clk_core cycles in a 6 us symbol at the run's period, 825 at 7.2727 ns and 900 at 6.6667 ns
+        int symbol_cycles;
+        symbol_cycles = int'(6000.0 / core_period_ns);
+        $display("symbol of %0d clk_core cycles", symbol_cycles);
+        figure = int'((2 * consumed_total * symbol_cycles + tracked_total) / (2 * tracked_total));
         $display("FIGURE samples_per_symbol %0d", figure);
         if (figure < 768)
           error($sformatf("throughput %0d samples per symbol, below 768", figure));
