--- a/rtl/accum_config.sv
+++ b/rtl/accum_config.sv
@@ -39,7 +39,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n)
       threshold_enabled <= 1'b0;
-    else if (load)
+    else if (accept)
       threshold_enabled <= accept ? |shadow[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH]
                                   : |pending[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];
   end
