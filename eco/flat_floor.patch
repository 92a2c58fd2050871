--- a/rtl/tone_reciprocal.v
+++ b/rtl/tone_reciprocal.v
@@ -15,7 +15,9 @@
     input signed [33:0] product_q,
     output reg signed [11:0] coef_i,
     output reg signed [11:0] coef_q,
-    output reg [3:0] coef_exp
+    output reg [3:0] coef_exp,
+    output estimate_zero_3,
+    output estimate_zero_10
 );
 
     // The squares of the normalized estimate and its product with the inverse power are
@@ -229,6 +231,10 @@
         zero_10 <= zero_9;
     end
 
+    // Tell the flatness floor which estimates are exactly 0, at its two points
+    assign estimate_zero_3 = zero_3;
+    assign estimate_zero_10 = zero_10;
+
     // Scale up and saturate where the exponent would go below 0
     wire [2:0] lift = exponent_10 < 0 ? (exponent_10 < -7 ? 3'd7 : -exponent_10[2:0]) : 3'd0;
     wire signed [19:0] lifted_i = {{8{mantissa_i_10[11]}}, mantissa_i_10} <<< lift;
--- a/rtl/tone.v
+++ b/rtl/tone.v
@@ -744,6 +744,8 @@
     wire signed [11:0] coef_i_12;
     wire signed [11:0] coef_q_12;
     wire [3:0] coef_exp_12;
+    wire estimate_zero_3;
+    wire estimate_zero_10;
 
     tone_reciprocal reciprocal (
         .clk(datapath_clock),
@@ -761,7 +763,9 @@
         .product_q(product_q[33:0]),
         .coef_i(coef_i_12),
         .coef_q(coef_q_12),
-        .coef_exp(coef_exp_12)
+        .coef_exp(coef_exp_12),
+        .estimate_zero_3(estimate_zero_3),
+        .estimate_zero_10(estimate_zero_10)
     );
 
     // Encode the flatness |2H|^2 from the slicer's squares
@@ -779,11 +783,16 @@
         .code(flat_code_5)
     );
 
+    // A populated tone whose estimate is not exactly 0 reads at least 1, so that flat 0 marks an
+    // estimate of exactly 0 (release 1.3). The reciprocal's zero flag is aligned with stage 11.
+    wire flat_code_floor_11 = (flat_code[11] == 10'd0) && !estimate_zero_10;
+
     always @(posedge datapath_clock) begin
         flat_code[6] <= flat_code_5;
-        for (stage = 7; stage <= 12; stage = stage + 1) begin
+        for (stage = 7; stage <= 11; stage = stage + 1) begin
             flat_code[stage] <= flat_code[stage - 1];
         end
+        flat_code[12] <= flat_code_floor_11 ? 10'd1 : flat_code[11];
     end
 
     // Track the flatness over populated tones, in units of 2^-8
@@ -796,6 +805,9 @@
     wire [3:0] role_4 = ltf_role[4];
     wire populated_4 = ltf_valid[4] & role_4[0];
 
+    // Floor the summary's term as the store's, with the zero flag aligned with stage 4
+    wire [23:0] flat_floored_4 = ((flat_value_4 == 24'd0) && !estimate_zero_3) ? 24'd1 : flat_value_4;
+
     always @(posedge datapath_clock) begin
         flat_value_4 <= flat_rounded[33:10];
         if (state == IDLE) begin
@@ -806,13 +818,13 @@
                 populated_total <= 16'd0;
             end
         end else if (populated_4) begin
-            if ({8'd0, flat_value_4} > flat_max_value) begin
-                flat_max_value <= {8'd0, flat_value_4};
+            if ({8'd0, flat_floored_4} > flat_max_value) begin
+                flat_max_value <= {8'd0, flat_floored_4};
             end
-            if ({8'd0, flat_value_4} < flat_min_value) begin
-                flat_min_value <= {8'd0, flat_value_4};
+            if ({8'd0, flat_floored_4} < flat_min_value) begin
+                flat_min_value <= {8'd0, flat_floored_4};
             end
-            flat_total <= flat_total + {24'd0, flat_value_4};
+            flat_total <= flat_total + {24'd0, flat_floored_4};
             populated_total <= populated_total + 16'd1;
         end
     end
