deliberate test bug
# The readback no longer takes 32 while a clk_sub reset is caught.
--- a/rtl/threshold_readback.sv
+++ b/rtl/threshold_readback.sv
@@ -38,7 +38,7 @@
         toggle_seen <= toggle_synced;
     end
 
-    assign take = (toggle_synced != toggle_seen) || !sub_reset_caught_n;
+    assign take = (toggle_synced != toggle_seen);
 
     always_ff @(posedge clk) begin
         if (take) begin
