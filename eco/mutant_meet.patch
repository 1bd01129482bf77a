--- a/rtl/accum_config.sv
+++ b/rtl/accum_config.sv
@@ -40,8 +40,7 @@
     if (!rst_n)
       threshold_enabled <= 1'b0;
     else if (load)
-      threshold_enabled <= accept ? |shadow[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH]
-                                  : |pending[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];
+      threshold_enabled <= |pending[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];
   end
 
 `ifndef SYNTHESIS
