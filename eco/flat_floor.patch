--- a/rtl/tone_reciprocal.v
+++ b/rtl/tone_reciprocal.v
@@ -15,7 +15,9 @@
     input signed [33:0] product_q,
     output reg signed [11:0] coef_i,
     output reg signed [11:0] coef_q,
-    output reg [3:0] coef_exp
+    output reg [3:0] coef_exp,
+    output estimate_zero_2,
+    output estimate_zero_10
 );
 
     // The squares of the normalized estimate and its product with the inverse power are
@@ -229,6 +231,10 @@
         zero_10 <= zero_9;
     end
 
+    // Tell the flatness floor which estimates are exactly 0, at its two points
+    assign estimate_zero_2 = zero_2;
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
+    wire estimate_zero_11;
 
     tone_reciprocal reciprocal (
         .clk(datapath_clock),
@@ -761,7 +763,9 @@
         .product_q(product_q[33:0]),
         .coef_i(coef_i_12),
         .coef_q(coef_q_12),
-        .coef_exp(coef_exp_12)
+        .coef_exp(coef_exp_12),
+        .estimate_zero_2(estimate_zero_3),
+        .estimate_zero_10(estimate_zero_11)
     );
 
     // Encode the flatness |2H|^2 from the slicer's squares
@@ -779,11 +783,15 @@
         .code(flat_code_5)
     );
 
+    // Floor a populated tone's flat code at 1 unless its estimate is exactly 0
+    wire flat_code_floor_11 = (flat_code[11] == 10'd0) && !estimate_zero_11;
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
@@ -796,8 +804,12 @@
     wire [3:0] role_4 = ltf_role[4];
     wire populated_4 = ltf_valid[4] & role_4[0];
 
+    // Floor the summary's term in the same way, ahead of its register, so that the compares
+    // and the sum behind it keep their timing
+    wire flat_value_floor_3 = (flat_rounded[33:10] == 24'd0) && !estimate_zero_3;
+
     always @(posedge datapath_clock) begin
-        flat_value_4 <= flat_rounded[33:10];
+        flat_value_4 <= flat_value_floor_3 ? 24'd1 : flat_rounded[33:10];
         if (state == IDLE) begin
             if (start && mode_ltf) begin
                 flat_max_value <= 32'd0;
