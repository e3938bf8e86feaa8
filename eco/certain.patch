--- a/rtl/aqm_decision_probability.sv
+++ b/rtl/aqm_decision_probability.sv
@@ -38,6 +38,7 @@
   logic [SLOPE_W-1:0]  product_low;
   logic [BASE_W-1:0]   product_base;
   logic [SCALED_W:0]   sum;
+  logic                certain;
 
   // Split the segments
   always_comb begin
@@ -110,7 +111,11 @@
   // Add the base and saturate
   assign sum = (SCALED_W + 1)'(product_high) + (SCALED_W + 1)'(product_low) + (SCALED_W + 1)'(product_base);
 
+  // Treat a base of 1023 as certain, so that a segment can drop or mark
+  // every packet from its start on, delay 0 included
+  assign certain = (sum >= SUM_CERTAIN) || (product_base == '1);
+
   always_ff @(posedge clk)
-    probability <= (sum >= SUM_CERTAIN) ? CERTAIN : sum[PROB_W-1:0];
+    probability <= certain ? CERTAIN : sum[PROB_W-1:0];
 
 endmodule
