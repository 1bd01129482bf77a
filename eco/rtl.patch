--- a/rtl/accum_bank.sv
+++ b/rtl/accum_bank.sv
@@ -15,6 +15,7 @@
   input  logic             bin_readout,
   input  logic             bin_report,
   input  logic [31:0]      threshold,
+  input  logic             threshold_enabled,
 
   // memory BIST
   input  logic             bist_enable,
@@ -266,7 +267,9 @@
 
     // test the old sum at a readout
     assign over[half] = at_or_above(old_sum, threshold);
-    assign candidate[half] = add_valid && add_report && add_mask[half];
+    // Threshold 0 turns the hits off. The flag gates the candidate, which is the
+    // hit registers' enable, and stays off the compare, the partition's critical path.
+    assign candidate[half] = add_valid && add_report && add_mask[half] && threshold_enabled;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
--- a/rtl/accum_config.sv
+++ b/rtl/accum_config.sv
@@ -9,7 +9,8 @@
   input  logic                                  accept,
   input  logic                                  load,
   output logic [HYPOTHESES-1:0][RATE_WIDTH-1:0] rate,
-  output logic [SUM_WIDTH-1:0]                  threshold
+  output logic [SUM_WIDTH-1:0]                  threshold,
+  output logic                                  threshold_enabled
 );
 
   logic [ACCUM_CONFIG_BITS-1:0] pending;
@@ -32,6 +33,28 @@
       working <= accept ? shadow : pending;
   end
 
+  // Threshold 0 turns the partition's hits off. The flag loads with the working
+  // configuration and always equals |threshold, so the banks' hit enables take one
+  // register output in place of a 32-bit OR of the threshold.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      threshold_enabled <= 1'b0;
+    else if (load)
+      threshold_enabled <= accept ? |shadow[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH]
+                                  : |pending[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];
+  end
+
+`ifndef SYNTHESIS
+  // The flag equals |threshold from the first reset on; the state before it is arbitrary, as in
+  // gate-level runs that start from random values.
+  bit reset_seen = 1'b0;
+  always @(posedge clk)
+    if (rst_n !== 1'b1)
+      reset_seen <= 1'b1;
+  threshold_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
+    threshold_enabled == |threshold);
+`endif
+
   assign rate = working[HYPOTHESES*RATE_WIDTH-1:0];
   assign threshold = working[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];
 
--- a/rtl/acq_accum.sv
+++ b/rtl/acq_accum.sv
@@ -98,6 +98,7 @@
   logic [DROP_COUNT_WIDTH-1:0]           drop_count;
   logic [HYPOTHESES-1:0][RATE_WIDTH-1:0] rate;
   logic [SUM_WIDTH-1:0]                  threshold;
+  logic                                  threshold_enabled;
 
   assign status = {drop_count, bank_fail};
 
@@ -127,7 +128,8 @@
     .accept(config_accept_pin),
     .load(bin_valid_pin && bin_load_pin),
     .rate(rate),
-    .threshold(threshold)
+    .threshold(threshold),
+    .threshold_enabled(threshold_enabled)
   );
 
   // shifted addresses
@@ -174,6 +176,7 @@
       .bin_readout(readout),
       .bin_report(report),
       .threshold(threshold),
+      .threshold_enabled(threshold_enabled),
       .bist_enable(bist_enable_pin),
       .bist_write(bist_write_pin),
       .bist_read(bist_read_pin),
