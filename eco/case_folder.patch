--- a/tb/potomac_tb.sv
+++ b/tb/potomac_tb.sv
@@ -187,6 +187,7 @@
   // Case files
 
   string        case_name = "";
+  string        case_folder = "tests/cases";
   logic [47:0]  case_writes [0:WRITE_MAX];
   logic [39:0]  case_samples [0:BEAT_MAX];
   logic [63:0]  case_summary [0:SUMMARY_MAX];
@@ -212,11 +213,11 @@
   task automatic load_case(string name, output bit ok);
     string stem;
     ok = 1'b0;
-    stem = {"tests/cases/", name};
+    stem = {case_folder, "/", name};
     case_name = name;
     if (!file_exists({stem, ".writes.hex"}) || !file_exists({stem, ".samples.hex"}) ||
         !file_exists({stem, ".summary.hex"})) begin
-      fail($sformatf("case %s: file missing under tests/cases", name));
+      fail($sformatf("case %s: file missing under %s", name, case_folder));
       return;
     end
 
@@ -259,8 +260,8 @@
   // Load the writes made before packet index, 0 for the first
   task automatic load_writes(int index);
     string path;
-    path = index == 0 ? {"tests/cases/", case_name, ".writes.hex"} :
-                        $sformatf("tests/cases/%s.writes.%0d.hex", case_name, index);
+    path = index == 0 ? {case_folder, "/", case_name, ".writes.hex"} :
+                        $sformatf("%s/%s.writes.%0d.hex", case_folder, case_name, index);
     write_count = 0;
     if (!file_exists(path)) begin
       fail($sformatf("%s missing", path));
@@ -2485,6 +2486,7 @@
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("period_ns=%f", clk_period));
     if (test_name == "reset_fabric")
       hclk_phase = 0.05;
