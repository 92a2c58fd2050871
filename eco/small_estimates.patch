--- a/tb/potomac_tb.sv
+++ b/tb/potomac_tb.sv
@@ -204,6 +204,7 @@
   int case_log2n = 12;
   int case_qam = 6;
   int case_reconfigures = 0;
+  bit case_exact = 1'b0;
 
   function automatic bit file_exists(string path);
     int fd;
@@ -611,6 +612,14 @@
     if (mask !== '1)
       return;
 
+    // Every word exactly where the case asks for it, but the cycle count, which the model estimates
+    if (case_exact) begin
+      for (int w = 1; w < 11; w++)
+        if (w == 2 ? got[w][31:0] !== expected[w][31:0] : got[w] !== expected[w])
+          word_mismatch(tag, w, got[w], expected[w], w == 2 ? "bits 31:0 exact" : "exact");
+      return;
+    end
+
     // A short packet's words are all 0
     if (expected[0][32 + FLAG_SHORT]) begin
       for (int w = 1; w < 11; w++)
@@ -797,11 +806,12 @@
     if (field != "")
       return 1'b0;
 
-    // Flatness within 3% plus one step of the model's code
+    // Flatness within 3% plus one step of the model's code, or exactly
     for (int k = 0; k < 2; k++) begin
       g = uf10_value(got[64 + 10 * k +: 10]);
       e = uf10_value(expected[64 + 10 * k +: 10]);
-      if (magnitude(g - e) > 0.03 * e + real'(1 << expected[64 + 10 * k + 6 +: 4])) begin
+      if (case_exact ? got[64 + 10 * k +: 10] !== expected[64 + 10 * k +: 10] :
+          magnitude(g - e) > 0.03 * e + real'(1 << expected[64 + 10 * k + 6 +: 4])) begin
         field = k == 0 ? "flat_a" : "flat_b";
         return 1'b0;
       end
@@ -1437,6 +1447,7 @@
     run_case("orders");
     run_case("peak");
     run_dead_tones();
+    run_small_estimates();
   endtask
 
   // Dead tones
@@ -1451,6 +1462,17 @@
     run_case("dead_ltf2x");
   endtask
 
+  // Small estimates
+
+  // Estimates of 2 to 4 LSB on each axis and sign after a 2x LTF, one beside a dead tone and one
+  // beside a pilot. The summary and the whole store record, flatness included, must match exactly.
+  task automatic run_small_estimates();
+    case_exact = 1'b1;
+    run_case("small_estimates");
+    case_exact = 1'b0;
+    step("small_estimates: summary and store compared exactly");
+  endtask
+
   task automatic run_ltf2x();
     power_up();
     run_case("ltf2x");
