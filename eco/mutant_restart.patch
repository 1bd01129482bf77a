diff --git a/rtl/bist_controller.sv b/rtl/bist_controller.sv
index d139d48..ff7932f 100644
--- a/rtl/bist_controller.sv
+++ b/rtl/bist_controller.sv
@@ -78,13 +78,15 @@ module bist_controller (
       finished <= 1'b0;
     end else begin
       finished <= 1'b0;
-      if (!active) begin
-        if (start) begin
-          active <= 1'b1;
-          count <= COUNT_WIDTH'(DRAIN_CYCLES - 1);
-          done <= 1'b0;
-          fail <= 1'b0;
-        end
+      if (start) begin
+        active <= 1'b1;
+        bist_enable <= 1'b0;
+        settling <= 1'b0;
+        count <= COUNT_WIDTH'(DRAIN_CYCLES - 1);
+        done <= 1'b0;
+        fail <= 1'b0;
+      end else if (!active) begin
+        finished <= 1'b0;
       end else if (!bist_enable) begin
         count <= count - 1'b1;
         if (count == '0)
diff --git a/rtl/spine_control.sv b/rtl/spine_control.sv
index 9825e2b..da847e6 100644
--- a/rtl/spine_control.sv
+++ b/rtl/spine_control.sv
@@ -103,7 +103,7 @@ module spine_control
       bist_start <= 1'b0;
     end else begin
       config_accept <= accept;
-      bist_start <= checking && incoming[BIST_BIT] && !engine_stop;
+      bist_start <= checking && incoming[BIST_BIT];
     end
   end
 
