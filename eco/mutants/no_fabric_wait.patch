--- a/rtl/ahb_port.v
+++ b/rtl/ahb_port.v
@@ -74,7 +74,7 @@
     logic error_mode;
     logic fabric_wait;
     assign error_mode  = core_in_reset | core_pending_seen;
-    assign fabric_wait = fabric_pending | fabric_ack_seen;
+    assign fabric_wait = 1'b0;
 
     // Sequence the transfer
     typedef enum logic [2:0] {
