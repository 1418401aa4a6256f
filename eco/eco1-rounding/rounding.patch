--- a/rtl/osrad_update.sv
+++ b/rtl/osrad_update.sv
@@ -180,12 +180,12 @@
     centre_image[3] <= centre_image[2];
   end
 
-  // final adder
+  // final adder, half a code added to round to nearest
   always_comb begin
-    final_sum = $signed({4'b0, centre_image[3], 20'b0}) + scaled_flux;
+    final_sum = $signed({4'b0, centre_image[3], 20'b0}) + scaled_flux + 40'sd524288;
   end
 
-  // truncate and saturate
+  // saturate
   always_ff @(posedge clk) begin
     if (final_sum[39]) begin
       value <= '0;
