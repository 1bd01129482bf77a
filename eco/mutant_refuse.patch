diff --git a/rtl/spine_control.sv b/rtl/spine_control.sv
index 9825e2b..c105cba 100644
--- a/rtl/spine_control.sv
+++ b/rtl/spine_control.sv
@@ -111,16 +111,14 @@ module spine_control
   assign running = configured && !engine_stop;
   assign restart = !running || underrun;
 
-  // Keep the flags until a capture reads them. An update that asks for memory BIST while BIST
-  // runs is refused like one with repeated bases, and the running BIST goes on to its own end.
+  // keep the flags until a capture reads them
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       update_refused <= 1'b0;
       overrun_seen <= 1'b0;
       underrun_seen <= 1'b0;
     end else begin
-      update_refused <= (update_refused && !capture_pulse) || (checking && !incoming[BIST_BIT] && duplicate)
-                        || (checking && incoming[BIST_BIT] && engine_stop);
+      update_refused <= (update_refused && !capture_pulse) || (checking && !incoming[BIST_BIT] && duplicate);
       overrun_seen <= (overrun_seen && !capture_pulse) || overrun;
       underrun_seen <= (underrun_seen && !capture_pulse) || underrun;
     end
