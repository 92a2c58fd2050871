--- a/tb/potomac_tb.sv
+++ b/tb/potomac_tb.sv
@@ -1516,6 +1516,29 @@
                      3 * 256 + 4096));
   endtask
 
+  // Error sum
+
+  // The case's one QPSK data window, equalized far outside the constellation, is measured 24
+  // times, so each symbol's error sum passes 2^40 and word 3 needs 47 bits. Word 3 is shown and,
+  // like the rest of the summary and the store, must match the model exactly.
+  task automatic run_error_sum();
+    bit arrived;
+    logic [63:0] expected;
+    power_up();
+    u_sink.ready_always();
+    u_source.gap_percent = 0;
+    case_exact = 1'b1;
+    run_case_counted("error_sum", arrived);
+    case_exact = 1'b0;
+    if (!arrived)
+      return;
+    expected = case_summary[1 + 3];
+    step($sformatf("error_sum: word 3 is 0x%016h, model 0x%016h", last_summary[3], expected));
+    if (last_summary[3] !== expected)
+      fail($sformatf("error_sum: word 3 is 0x%016h, not the exact error sum 0x%016h (difference %0d)",
+                     last_summary[3], expected, longint'(last_summary[3] - expected)));
+  endtask
+
   task automatic run_ltf2x();
     power_up();
     run_case("ltf2x");
@@ -2754,6 +2777,7 @@
       "reset_fabric": run_reset_fabric();
       "reset_fabric_slow": run_reset_fabric();
       "flat_floor":   run_flat_floor();
+      "error_sum":    run_error_sum();
       default:        fail($sformatf("unknown run '%s'", name));
     endcase
   endtask
