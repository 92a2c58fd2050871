--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -154,7 +154,7 @@
             endcase
 
             if (state != IDLE && fabric_hold) begin
-                abandoned <= 1'b1;
+                abandoned <= 1'b0;
             end
 
             // Clear this end on a fabric reset and drop a cut-off access
