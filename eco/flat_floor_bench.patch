--- a/tb/potomac_tb.sv
+++ b/tb/potomac_tb.sv
@@ -643,7 +643,7 @@
 
     // Power sums
     foreach (got[w]) begin
-      if (w == 3 || w == 5 || w == 6 || w == 10)
+      if (w == 3 || w == 5 || w == 6)
         if (!power_close(got[w], expected[w]))
           word_mismatch(tag, w, got[w], expected[w], "3% or 0.3 dB plus 2^10");
     end
@@ -660,9 +660,11 @@
     if (magnitude(signed_real(got[8]) - signed_real(expected[8])) > tolerance)
       word_mismatch(tag, 8, got[8], expected[8], "3% of the image magnitude plus 2^12");
 
-    if (!within_percent(got[9][63:32], expected[9][63:32], 3.0) ||
-        !within_percent(got[9][31:0], expected[9][31:0], 3.0))
-      word_mismatch(tag, 9, got[9], expected[9], "3% each");
+    // Flatness, where 0 against 1 is the difference between a dead tone and a weak one
+    if (got[9] !== expected[9])
+      word_mismatch(tag, 9, got[9], expected[9], "exact");
+    if (got[10] !== expected[10])
+      word_mismatch(tag, 10, got[10], expected[10], "exact");
   endfunction
 
   function automatic real floor_db(logic [63:0] error_word, logic [63:0] count_word, int qam);
@@ -788,14 +790,10 @@
   int store_failures = 0;
   int odd_tones_checked = 0;
   int odd_tone_failures = 0;
-
-  function automatic real uf10_value(logic [9:0] code);
-    return real'(code[5:0]) * real'(1 << code[9:6]);
-  endfunction
+  int flat_rule_tones = 0;
+  int flat_rule_failures = 0;
 
   function automatic bit pair_close(logic [127:0] got, logic [127:0] expected, output string field);
-    real g;
-    real e;
     field = "";
     if (got[7:0] !== expected[7:0])
       field = "role";
@@ -806,12 +804,9 @@
     if (field != "")
       return 1'b0;
 
-    // Flatness within 3% plus one step of the model's code, or exactly
+    // Flatness exactly, because a code of 1 against 0 tells a weak estimate from a dead tone
     for (int k = 0; k < 2; k++) begin
-      g = uf10_value(got[64 + 10 * k +: 10]);
-      e = uf10_value(expected[64 + 10 * k +: 10]);
-      if (case_exact ? got[64 + 10 * k +: 10] !== expected[64 + 10 * k +: 10] :
-          magnitude(g - e) > 0.03 * e + real'(1 << expected[64 + 10 * k + 6 +: 4])) begin
+      if (got[64 + 10 * k +: 10] !== expected[64 + 10 * k +: 10]) begin
         field = k == 0 ? "flat_a" : "flat_b";
         return 1'b0;
       end
@@ -831,6 +826,29 @@
     return 1'b1;
   endfunction
 
+  // A populated tone reads flat 0 exactly where its estimate is 0, which its zero coefficient
+  // shows, and a null tone reads 0. This holds whatever the model gives.
+  function automatic void check_flat_rule(logic [127:0] pair, int tone_a, int tone_b, string what);
+    logic [3:0] role;
+    logic [9:0] flat;
+    bit coef_zero;
+    for (int k = 0; k < 2; k++) begin
+      role = pair[4 * k +: 4];
+      flat = pair[64 + 10 * k +: 10];
+      coef_zero = k == 0 ? pair[31:8] == '0 && pair[59:56] == '0 : pair[55:32] == '0 && pair[63:60] == '0;
+      flat_rule_tones++;
+      if (role[0] ? (flat == '0) != coef_zero : flat != '0) begin
+        flat_rule_failures++;
+        if (flat_rule_failures <= 8 && coef_zero)
+          fail($sformatf("%s: tone %0d, role 0x%h, reads flat 0x%03h with a zero coefficient", what,
+                         k == 0 ? tone_a : tone_b, role, flat));
+        else if (flat_rule_failures <= 8)
+          fail($sformatf("%s: tone %0d, role 0x%h, reads flat 0 with a nonzero coefficient", what,
+                         k == 0 ? tone_a : tone_b, role));
+      end
+    end
+  endfunction
+
   task automatic check_store(string what);
     logic [255:0] got;
     string field;
@@ -850,6 +868,8 @@
         odd_pair = half == 1;
         if (odd_pair)
           odd_tones_checked += 2;
+        check_flat_rule(got[128 * half +: 128], 2 * s + half, (2 * s + half) == 0 ? points / 2 : points - (2 * s + half),
+                        what);
         if (!pair_close(got[128 * half +: 128], case_store[1 + s][128 * half +: 128], field)) begin
           store_failures++;
           if (odd_pair && (field == "coef_a" || field == "coef_b"))
@@ -1473,6 +1493,29 @@
     step("small_estimates: summary and store compared exactly");
   endtask
 
+  // Flatness floor
+
+  // Each case aims weak estimates at data tones, a pilot and a user start, under 11.3 LSB, between
+  // 11.3 and 22.6 LSB, at exactly 1 LSB and, on an odd tone, at 0.5 LSB. Every one reads flat 1,
+  // while a dead tone, an odd tone without a usable neighbor and one between cancelling neighbors
+  // read 0. In floor_weak every estimate is weak, so words 9 and 10 read 1, 1 and 16. The summary
+  // and the whole store record are compared exactly.
+  task automatic run_flat_floor();
+    string names[$] = '{"floor_ltf2x", "floor_ltf1x", "floor_4096", "floor_weak"};
+    int checked;
+    power_up();
+    checked = flat_rule_tones;
+    case_exact = 1'b1;
+    foreach (names[k])
+      run_case(names[k]);
+    case_exact = 1'b0;
+    step($sformatf("floor cases: flat rule held on %0d tones, %0d differ", flat_rule_tones - checked,
+                   flat_rule_failures));
+    if (flat_rule_tones - checked != 3 * 256 + 4096)
+      fail($sformatf("floor cases: %0d tones read from the store, expected %0d", flat_rule_tones - checked,
+                     3 * 256 + 4096));
+  endtask
+
   task automatic run_ltf2x();
     power_up();
     run_case("ltf2x");
@@ -2674,10 +2717,52 @@
     endcase
   endfunction
 
+  // A run may name several tests joined by '+', which run one after another from their own
+  // power-up reset
+  string run_tests[$];
+
+  function automatic void split_tests();
+    int start;
+    start = 0;
+    for (int k = 0; k <= test_name.len(); k++)
+      if (k == test_name.len() || test_name[k] == "+") begin
+        run_tests.push_back(test_name.substr(start, k - 1));
+        start = k + 1;
+      end
+  endfunction
+
+  function automatic real run_watchdog_ns();
+    real total;
+    total = 0.0;
+    foreach (run_tests[k])
+      total += watchdog_ns(run_tests[k]);
+    return total;
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":     run_workload();
+      "floor":        run_floor();
+      "sizes":        run_sizes();
+      "orders":       run_orders();
+      "ltf2x":        run_ltf2x();
+      "impair":       run_impair();
+      "overflow":     run_overflow();
+      "ahb":          run_ahb();
+      "malformed":    run_malformed();
+      "reset_core":   run_reset_core();
+      "reset_fabric": run_reset_fabric();
+      "reset_fabric_slow": run_reset_fabric();
+      "flat_floor":   run_flat_floor();
+      default:        fail($sformatf("unknown run '%s'", name));
+    endcase
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("period_ns=%f", clk_period));
+    split_tests();
     if (test_name == "reset_fabric" || test_name == "reset_fabric_slow")
       hclk_phase = 0.05;
     if (test_name == "reset_fabric_slow") begin
@@ -2689,21 +2774,8 @@
     clocks_set = 1'b1;
     $display("potomac_tb: run %s, clk %0.3f ns, hclk %0.3f ns rising from %0.2f ns", test_name, clk_period,
              hclk_period, hclk_phase + hclk_period);
-    case (test_name)
-      "workload":     run_workload();
-      "floor":        run_floor();
-      "sizes":        run_sizes();
-      "orders":       run_orders();
-      "ltf2x":        run_ltf2x();
-      "impair":       run_impair();
-      "overflow":     run_overflow();
-      "ahb":          run_ahb();
-      "malformed":    run_malformed();
-      "reset_core":   run_reset_core();
-      "reset_fabric": run_reset_fabric();
-      "reset_fabric_slow": run_reset_fabric();
-      default:        fail($sformatf("unknown run '%s'", test_name));
-    endcase
+    foreach (run_tests[k])
+      run_test(run_tests[k]);
     finish_run();
     $finish;
   end
@@ -2711,8 +2783,8 @@
   // Watchdog
   initial begin
     wait (clocks_set);
-    #(watchdog_ns(test_name));
-    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns(test_name)));
+    #(run_watchdog_ns());
+    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, run_watchdog_ns()));
     finish_run();
     $finish;
   end
