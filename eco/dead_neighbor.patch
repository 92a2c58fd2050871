--- a/rtl/tone_interpolate.v
+++ b/rtl/tone_interpolate.v
@@ -54,8 +54,8 @@
 
     // Decide which values are usable
     wire interpolating = two_times & position[1];
-    wire lower_usable = lower_role[0] & ~own_role[3];
-    wire upper_usable = upper_role[0] & ~upper_role[3];
+    wire lower_usable = lower_role[0] & ~own_role[3] & (|{lower_i, lower_q});
+    wire upper_usable = upper_role[0] & ~upper_role[3] & (|{upper_i, upper_q});
     wire use_first = interpolating ? lower_usable : own_role[0];
     wire use_second = interpolating & upper_usable;
     wire usable = own_role[0] & (use_first | use_second);
