deliberate test bug
# The readback takes the toggle through one flop, so the copy comes one aclk edge early.
--- a/rtl/threshold_readback.sv
+++ b/rtl/threshold_readback.sv
@@ -27,12 +27,9 @@
     logic toggle_seen;
     logic take;
 
-    synchronizer u_toggle_sync (
-        .clk   (clk),
-        .rst_n (1'b1),
-        .d     (toggle),
-        .q     (toggle_synced)
-    );
+    always_ff @(posedge clk) begin
+        toggle_synced <= toggle;
+    end
 
     always_ff @(posedge clk) begin
         toggle_seen <= toggle_synced;
