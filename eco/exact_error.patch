--- a/rtl/potomac.v
+++ b/rtl/potomac.v
@@ -209,7 +209,7 @@
     logic [255:0] store_read_data;
     logic         store_read_valid;
     logic         symbol_result_valid;
-    logic [39:0]  error_sum;
+    logic [45:0]  error_sum;
     logic [15:0]  tone_count;
     logic [47:0]  dc_power;
     logic [55:0]  tone_power;
--- a/rtl/summary.v
+++ b/rtl/summary.v
@@ -32,7 +32,7 @@
 
     // Per-tone results
     input  logic        symbol_result_valid,
-    input  logic [39:0] error_sum,
+    input  logic [45:0] error_sum,
     input  logic [15:0] tone_count,
     input  logic [47:0] dc_power,
     input  logic [55:0] tone_power,
@@ -71,12 +71,12 @@
     logic        data_result;
     logic [4:0]  carry;
     logic        pending;
-    logic [7:0]  error_high;
+    logic [13:0] error_high;
     logic [15:0] dc_high;
     logic [23:0] power_high;
     logic [23:0] image_i_high;
     logic [23:0] image_q_high;
-    logic [45:0] error_total;
+    logic [51:0] error_total;
     logic [21:0] tone_symbols;
     logic [53:0] dc_total;
     logic [61:0] power_total;
@@ -131,19 +131,19 @@
     // later from a held copy together with the carry, so no input reaches a long carry chain.
     always_ff @(posedge accumulate_clk) begin
         if (reset || packet_start || pass_start) begin
-            error_high <= 8'd0;
+            error_high <= 14'd0;
             dc_high <= 16'd0;
             power_high <= 24'd0;
             image_i_high <= 24'd0;
             image_q_high <= 24'd0;
         end else if (data_result) begin
-            error_high <= error_sum[39:32];
+            error_high <= error_sum[45:32];
             dc_high <= dc_power[47:32];
             power_high <= tone_power[55:32];
             image_i_high <= image_i[55:32];
             image_q_high <= image_q[55:32];
         end else begin
-            error_high <= 8'd0;
+            error_high <= 14'd0;
             dc_high <= 16'd0;
             power_high <= 24'd0;
             image_i_high <= 24'd0;
@@ -153,7 +153,7 @@
 
     always_ff @(posedge accumulate_clk) begin
         if (reset || packet_start || pass_start) begin
-            error_total <= 46'd0;
+            error_total <= 52'd0;
             tone_symbols <= 22'd0;
             dc_total <= 54'd0;
             power_total <= 62'd0;
@@ -171,7 +171,7 @@
             end else begin
                 carry <= 5'd0;
             end
-            error_total[45:32] <= error_total[45:32] + {6'd0, error_high} + {13'd0, carry[0]};
+            error_total[51:32] <= error_total[51:32] + {6'd0, error_high} + {19'd0, carry[0]};
             dc_total[53:32] <= dc_total[53:32] + {6'd0, dc_high} + {21'd0, carry[1]};
             power_total[61:32] <= power_total[61:32] + {6'd0, power_high} + {29'd0, carry[2]};
             image_i_total[61:32] <= image_i_total[61:32] + {{6{image_i_high[23]}}, image_i_high} + {29'd0, carry[3]};
@@ -199,7 +199,7 @@
             4'd0: word = {packet_count[15:0], 10'd0, flags, log2_size, 1'b0, passes, 1'b0, symbols, 2'd0, packet_length};
             4'd1: word = {offset, delta};
             4'd2: word = {symbol_cycles, 4'd0, exponent_ltf, 8'd0, symbols_total};
-            4'd3: word = {18'd0, error_total};
+            4'd3: word = {12'd0, error_total};
             4'd4: word = {10'd0, tone_symbols, 16'd0, ltf_populated};
             4'd5: word = {10'd0, dc_total};
             4'd6: word = {2'd0, power_total};
--- a/rtl/tone.v
+++ b/rtl/tone.v
@@ -39,7 +39,7 @@
     output reg saturated,
 
     output reg symbol_result_valid,
-    output [39:0] error_sum,
+    output [45:0] error_sum,
     output [15:0] tone_count,
     output [47:0] dc_power,
     output [55:0] tone_power,
@@ -623,7 +623,7 @@
         end
     end
 
-    assign error_sum = (error_accumulator[45:40] != 6'd0) ? 40'hffffffffff : error_accumulator[39:0];
+    assign error_sum = error_accumulator;
     assign tone_count = tone_counter;
     assign dc_power = dc_accumulator;
     assign tone_power = power_accumulator;
