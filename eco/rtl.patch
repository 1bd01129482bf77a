--- a/rtl/accum_bank.sv
+++ b/rtl/accum_bank.sv
@@ -88,6 +88,7 @@
   logic [63:0] new_word;
   logic [1:0]  over;
   logic [1:0]  candidate;
+  logic        threshold_enabled;
 
   // words on their way to the macro and just written
   logic        sum_valid;
@@ -249,6 +250,10 @@
     end
   end
 
+  // Threshold 0 turns the hits off. The test gates the candidate and stays
+  // off the compare, which is the partition's critical path.
+  assign threshold_enabled = |threshold;
+
   for (genvar half = 0; half < 2; half++) begin : g_half
     logic [31:0] old_sum;
     logic [32:0] total;
@@ -266,7 +271,7 @@
 
     // test the old sum at a readout
     assign over[half] = at_or_above(old_sum, threshold);
-    assign candidate[half] = add_valid && add_report && add_mask[half];
+    assign candidate[half] = add_valid && add_report && add_mask[half] && threshold_enabled;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
