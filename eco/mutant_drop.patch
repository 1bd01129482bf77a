--- a/rtl/accum_bank.sv
+++ b/rtl/accum_bank.sv
@@ -280,7 +280,7 @@
           hit_full[half] <= over[half];
         else if (hit_grant[half])
           hit_full[half] <= 1'b0;
-        drop[half] <= candidate[half] && hit_full[half] && over[half];
+        drop[half] <= add_valid && add_report && add_mask[half] && hit_full[half] && over[half];
       end
     end
 
