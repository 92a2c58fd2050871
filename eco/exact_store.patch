--- a/tb/potomac_tb.sv
+++ b/tb/potomac_tb.sv
@@ -787,10 +787,6 @@
   function automatic bit pair_close(logic [127:0] got, logic [127:0] expected, output string field);
     real g;
     real e;
-    real gi;
-    real gq;
-    real ei;
-    real eq;
     field = "";
     if (got[7:0] !== expected[7:0])
       field = "role";
@@ -811,23 +807,14 @@
       end
     end
 
-    // Error sums within 5% plus two steps
+    // Running sums and image exactly
     for (int k = 0; k < 2; k++) begin
-      g = uf10_value(got[84 + 10 * k +: 10]);
-      e = uf10_value(expected[84 + 10 * k +: 10]);
-      if (magnitude(g - e) > 0.05 * e + 2.0 * real'(1 << expected[84 + 10 * k + 6 +: 4])) begin
+      if (got[84 + 10 * k +: 10] !== expected[84 + 10 * k +: 10]) begin
         field = k == 0 ? "sum_a" : "sum_b";
         return 1'b0;
       end
     end
-
-    // Image within 5% of its magnitude plus one step
-    gi = real'($signed(got[113:104])) * real'(1 << got[127:124]);
-    gq = real'($signed(got[123:114])) * real'(1 << got[127:124]);
-    ei = real'($signed(expected[113:104])) * real'(1 << expected[127:124]);
-    eq = real'($signed(expected[123:114])) * real'(1 << expected[127:124]);
-    if ($sqrt((gi - ei) * (gi - ei) + (gq - eq) * (gq - eq)) >
-        0.05 * $sqrt(ei * ei + eq * eq) + real'(1 << expected[127:124])) begin
+    if (got[127:104] !== expected[127:104]) begin
       field = "image";
       return 1'b0;
     end
