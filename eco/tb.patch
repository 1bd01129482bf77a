--- a/tb/acq_accum_tb.sv
+++ b/tb/acq_accum_tb.sv
@@ -217,6 +217,9 @@
   int hits_received = 0;
   int hits_missing = 0;
   int unknown_reads = 0;
+  int quiet_sums = 0;
+  int saturated_hits = 0;
+  int unit_hits = 0;
 
   // stimulus coverage, counted at the pins
   int merge_count [BANKS];
@@ -326,8 +329,11 @@
       shifted = (k - shift_of(block, working_model[RATE_WIDTH*h +: RATE_WIDTH])) & (KEPT_BINS - 1);
       if (block == 0) begin
         if (readout_enabled) begin
+          // threshold 0 keeps the partition quiet, as of release 1.1
           if (!accumulator_known[shifted][h])
             unknown_reads++;
+          else if (threshold == '0)
+            quiet_sums++;
           else if (accumulator[shifted][h] >= longint'(threshold)) begin
             hit_t hit;
             hit.hypothesis = h;
@@ -336,6 +342,10 @@
             hit.cycle = cycle;
             hit.guaranteed = 1'b0;
             burst.push_back(hit);
+            if (hit.sum == SUM_MAX)
+              saturated_hits++;
+            if (hit.sum == 1)
+              unit_hits++;
           end
         end
         accumulator[shifted][h] = power;
@@ -640,6 +650,36 @@
     end
   endtask
 
+  // Update the shadow while dwells of the current configuration go on, and
+  // accept it with the bin_load of the dwell that follows them.
+  task automatic configure_in_traffic(string label, int length);
+    logic [CONFIG_BITS-1:0] vector;
+    bit updated;
+    int dwells;
+    vector = config_vector();
+    updated = 1'b0;
+    dwells = 0;
+    fork
+      begin
+        ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, vector});
+        ring_update_command(1'b1, vector);
+        updated = 1'b1;
+      end
+      while (!updated) begin
+        send_dwells(1, length, 1'b0);
+        dwells++;
+      end
+    join
+    note($sformatf("configuration %s in the shadow after %0d dwells of traffic, accepted with the next bin_load: threshold 0x%08h",
+                   label, dwells, cfg_threshold));
+    make_powers(0);
+    send_block_accepted(0);
+    for (int n = 1; n < length; n++) begin
+      make_powers(n);
+      send_block(n, 1'b0);
+    end
+  endtask
+
   task automatic configure(string label);
     logic [CONFIG_BITS-1:0] vector;
     vector = config_vector();
@@ -670,7 +710,9 @@
   endtask
 
   // wait until traffic and reports have settled, then account for every hit
-  task automatic checkpoint(string label);
+  // A quiet checkpoint expects no hit at all, and needs readout sums that
+  // threshold 0 kept quiet. With every_hit set, every hit must be reported.
+  task automatic checkpoint(string label, bit quiet = 1'b0, bit every_hit = 1'b0);
     int dropped;
     ready_mode = READY_HIGH;
     wait (bus_queue.size() == 0);
@@ -688,8 +730,16 @@
     dropped = (hits_missing > DROP_MAX) ? DROP_MAX : hits_missing;
     note($sformatf("%s: %0d hits, %0d certain, %0d reported, %0d missing", label, hits_total, hits_guaranteed,
                    hits_received, hits_missing));
-    if (hits_total == 0)
+    if (quiet) begin
+      note($sformatf("%s: %0d readout sums kept quiet by threshold 0", label, quiet_sums));
+      if (hits_total != 0 || quiet_sums == 0)
+        fail($sformatf("%s: the stimulus does not give a quiet readout", label));
+    end else if (hits_total == 0) begin
       fail($sformatf("%s: no hit expected, so nothing was checked", label));
+    end
+    if (every_hit && hits_received != hits_total)
+      fail($sformatf("%s: %0d of %0d hits reported", label, hits_received, hits_total));
+    quiet_sums = 0;
     read_status(label, dropped, '0, 1'b0);
     clear_accounting();
   endtask
@@ -977,8 +1027,8 @@
     checkpoint("random ready");
 
     note("drop counter saturates at 65535");
-    cfg_threshold = 32'd0;
-    configure("every sum a hit");
+    cfg_threshold = 32'd1;
+    configure("every nonzero sum a hit");
     ready_mode = READY_LOW;
     send_dwells(70, 1, 1'b1);
     ready_mode = READY_HIGH;
@@ -1285,7 +1335,8 @@
     send_block(1, 1'b0);
     block_power[5] = 1;
     send_block(0, 1'b0);
-    checkpoint("bin in the first cycle");
+    // The cleared configuration has threshold 0, which keeps the readout quiet as of release 1.1
+    checkpoint("bin in the first cycle", 1'b1);
 
     note("a capture just after rst_n rises sees the clk domain in reset");
     ring_wait(10);
@@ -1412,6 +1463,182 @@
     checkpoint("bin every cycle");
   endtask
 
+  // Threshold 0 at a dwell boundary in mid-traffic. report_ready stays low
+  // from the last active readouts to the first quiet one, so hit registers
+  // are still full when the quiet readout comes and no drop may count there.
+  task automatic test_threshold_zero();
+    set_distinct_bases(0);
+    set_rates(0, 0, 300, 300, -700, 1500, 2047, -2048);
+    cfg_threshold = 32'd3_000_000;
+    background_max = 4096;
+    clear_tones();
+    add_tone(index_at(12), 0, 1_000_000);
+    add_tone(index_at(140), 300, 1_000_000);
+    configure("active");
+    send_dwells(2, 4, 1'b1);
+    send_readout();
+    checkpoint("active");
+
+    note("dense hits with report_ready low, then threshold 0 at a dwell boundary");
+    cfg_threshold = 32'd2_000;
+    configure("dense");
+    send_dwells(1, 4, 1'b1);
+    ready_mode = READY_LOW;
+    cfg_threshold = 32'd0;
+    configure_in_traffic("quiet", 4);
+    send_dwells(1, 4, 1'b0);
+    note($sformatf("%0d hits waiting or dropped with report_ready low", expected.size()));
+    ready_mode = READY_HIGH;
+    send_readout();
+    checkpoint("threshold 0 with full hit registers");
+
+    note("traffic goes on at threshold 0, report_ready high and at random");
+    send_dwells(2, 4, 1'b0);
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    send_dwells(2, 4, 1'b0);
+    send_readout();
+    checkpoint("threshold 0", 1'b1);
+  endtask
+
+  // saturated sums at threshold 2^32 - 1 are reported, and at threshold 0 not
+  task automatic test_saturated();
+    int k_full;
+    int k_exact;
+    int k_under;
+    set_distinct_bases(0);
+    set_rates(0, 0, 0, 0, 0, 0, 0, 0);
+    k_full = index_at(8);
+    k_exact = index_at(72);
+    k_under = index_at(200);
+    for (int pass = 0; pass < 2; pass++) begin
+      cfg_threshold = (pass == 0) ? 32'hFFFF_FFFF : 32'd0;
+      configure(pass == 0 ? "threshold 2^32 - 1" : "threshold 0");
+      note("dwell of 257 blocks: one sum saturates, one reaches 2^32 - 1 exactly, one 2^32 - 2");
+      for (int n = 0; n < 257; n++) begin
+        for (int k = 0; k < KEPT_BINS; k++) begin
+          block_power[k] = longint'(random_below(64));
+          block_mask[k] = 1'b1;
+        end
+        block_power[k_full] = POWER_MAX;
+        block_power[k_exact] = (n < 256) ? POWER_MAX : 255;
+        block_power[k_under] = (n < 256) ? POWER_MAX : 254;
+        send_block(n, n == 0);
+      end
+      for (int k = 0; k < KEPT_BINS; k++)
+        block_power[k] = 0;
+      send_block(0, 1'b0);
+      if (pass == 0) begin
+        require_count("reported sums at 2^32 - 1", saturated_hits);
+        checkpoint("threshold 2^32 - 1", 1'b0, 1'b1);
+      end else begin
+        checkpoint("threshold 0 with saturated sums", 1'b1);
+      end
+    end
+  endtask
+
+  // threshold 1 reports every sum but 0, including sums of exactly 1
+  task automatic test_threshold_one();
+    set_distinct_bases(0);
+    set_rates(0, 2047, 1024, 1024, -2048, -683, 5, -5);
+    background_percent = 3;
+    background_max = 3;
+    clear_tones();
+    for (int pass = 0; pass < 2; pass++) begin
+      cfg_threshold = (pass == 0) ? 32'd1 : 32'd0;
+      configure(pass == 0 ? "threshold 1" : "threshold 0");
+      for (int d = 0; d < 3; d++) begin
+        for (int n = 0; n < 2; n++) begin
+          make_powers(n);
+          if (n == 0)
+            block_power[index_at(40 + 16 * d)] = 1;
+          send_block(n, d == 0 && n == 0);
+        end
+      end
+      send_readout();
+      if (pass == 0) begin
+        require_count("reported sums of exactly 1", unit_hits);
+        checkpoint("threshold 1");
+      end else begin
+        checkpoint("threshold 0 with sparse sums", 1'b1);
+      end
+    end
+    background_percent = 100;
+  endtask
+
+  // threshold set back from 0 in mid-traffic; every hit of the first readout after it is reported
+  task automatic test_threshold_restore();
+    set_distinct_bases(0);
+    set_rates(0, 0, 700, 700, -2048, 2047, 1024, -1024);
+    cfg_threshold = 32'd0;
+    background_max = 4096;
+    clear_tones();
+    add_tone(index_at(20), 0, 1_000_000);
+    add_tone(index_at(150), 700, 1_000_000);
+    add_tone(index_at(220), -2048, 1_000_000);
+    configure("quiet");
+    send_dwells(3, 4, 1'b1);
+    send_readout();
+    checkpoint("threshold 0", 1'b1);
+
+    note("threshold 3,000,000 at a dwell boundary in mid-traffic");
+    send_dwells(1, 4, 1'b0);
+    cfg_threshold = 32'd3_000_000;
+    configure_in_traffic("restored", 4);
+    send_readout();
+    checkpoint("first readout after threshold 0", 1'b0, 1'b1);
+
+    note("back to threshold 0 and on to 1,500,000, with report_ready at random");
+    cfg_threshold = 32'd0;
+    configure_in_traffic("quiet again", 4);
+    cfg_threshold = 32'd1_500_000;
+    configure_in_traffic("restored again", 4);
+    ready_mode = READY_RANDOM;
+    ready_percent = 30;
+    send_dwells(2, 4, 1'b0);
+    send_readout();
+    checkpoint("second restore");
+
+    // An accept in the middle of a readout changes only pending: the rest of
+    // that readout keeps the working threshold, and threshold 0 applies from
+    // the next bin_load. The tones lie at positions 20, 150 and 220, so the
+    // accept at position 128 falls between their hits.
+    note("threshold 0 accepted in the middle of a readout at 1,500,000");
+    ready_mode = READY_HIGH;
+    send_dwells(1, 4, 1'b0);
+    cfg_threshold = 32'd0;
+    accept_in_readout("quiet at the next bin_load", FFT_POINTS / 2);
+    for (int n = 1; n < 4; n++) begin
+      make_powers(n);
+      send_block(n, 1'b0);
+    end
+    make_powers(0);
+    send_block(0, 1'b1);
+    for (int n = 1; n < 4; n++) begin
+      make_powers(n);
+      send_block(n, 1'b0);
+    end
+    send_readout();
+    checkpoint("threshold 0 accepted in mid-readout", 1'b0, 1'b1);
+  endtask
+
+  // Update the shadow, then send a readout block with config_accept at the
+  // given position and no bin_load.
+  task automatic accept_in_readout(string label, int position);
+    logic [CONFIG_BITS-1:0] vector;
+    int start;
+    vector = config_vector();
+    ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, vector});
+    ring_update_command(1'b1, vector);
+    note($sformatf("configuration %s in the shadow, accepted at position %0d of a readout: threshold 0x%08h",
+                   label, position, cfg_threshold));
+    make_powers(0);
+    start = bus_queue.size();
+    queue_block(0, 1'b0, FFT_POINTS);
+    bus_queue[start + position].accept = 1'b1;
+    wait (bus_queue.size() <= 2);
+  endtask
+
   // watchdog
   initial begin
     real limit_us = 2000.0;
@@ -1452,6 +1679,10 @@
       "reset": test_reset();
       "ring_reset": test_ring_reset();
       "workload": test_workload();
+      "threshold_zero": test_threshold_zero();
+      "saturated": test_saturated();
+      "threshold_one": test_threshold_one();
+      "threshold_restore": test_threshold_restore();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (test_name == "workload")
--- a/tb/acq_top_tb.sv
+++ b/tb/acq_top_tb.sv
@@ -17,6 +17,11 @@
   localparam logic [11:0] STATUS_BIST_RUNNING = 12'h800;
 
   localparam real RING_PERIOD_NS = 10.0;
+  // where threshold_restore's first update meets the first bin_load (run_threshold_meet)
+  localparam int MEET_PHASE = 2;
+  localparam int MEET_RING_CYCLES = 52;
+  // the partition whose threshold the release 1.1 cases change (u_accum_ne)
+  localparam int QUIET_PARTITION = 1;
   localparam real RING_PHASE_NS = 3.3;
   localparam real WATCHDOG_NS = 120000.0;
   localparam int DRAIN_CYCLES = 1500;
@@ -176,12 +181,16 @@
 
   // sequencing helpers
 
+  // The cases are read from tests/cases, or from the folder that +cases= names (release 1.1's
+  // patched copy keeps its own cases).
   task automatic load_case(string name);
+    string cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
     for (int i = 0; i < 16; i++)
       rings[i] = '1;
-    u_samples.load($sformatf("tests/cases/top_%s_stimulus.hex", name));
-    u_reports.load($sformatf("tests/cases/top_%s_reports.hex", name));
-    $readmemh($sformatf("tests/cases/top_%s_ring.hex", name), rings);
+    u_samples.load($sformatf("%s/top_%s_stimulus.hex", cases, name));
+    u_reports.load($sformatf("%s/top_%s_reports.hex", cases, name));
+    $readmemh($sformatf("%s/top_%s_ring.hex", cases, name), rings);
     if (rings[0] === '1)
       error($sformatf("no ring vectors for test %s", name));
     $display("[%0t] test %s: %0d expected reports loaded", $time, name, u_reports.count);
@@ -506,7 +515,7 @@
     u_ring.read(rings[3], status);
     check_ring("status after BIST in a block", status, readback(rings[2], STATUS_BIST_DONE), '1);
 
-    // flood the report path, with every accumulator a hit
+    // flood the report path, with every nonzero accumulator a hit
     received = u_reports.received_from;
     u_reports.keep_order = 1'b0;
     u_ring.issue(u_ring.UPDATE);
@@ -677,6 +686,131 @@
     check_ring("saturated drop counts", status, expected, '1);
   endtask
 
+  // Threshold 0 keeps a partition quiet (release 1.1). Print each
+  // partition's reports against the case, and fail a partition whose
+  // threshold is not 0 and that the case gives no report.
+  task automatic count_reports(ring_vector_t configuration);
+    longint threshold;
+    for (int p = 0; p < PARTITIONS; p++) begin
+      threshold = field_value(configuration, partition_offset(p) + 12 * HYPOTHESES);
+      $display("[%0t] %s: threshold %0d, %0d reports of %0d expected", $time, PARTITION_NAMES[p], threshold,
+               u_reports.received_from[p], u_reports.hits(p, 0));
+      if (threshold != 0 && u_reports.hits(p, 0) == 0)
+        error($sformatf("%s has no report in the case, so its threshold is not tested", PARTITION_NAMES[p]));
+    end
+  endtask
+
+  // one configuration for the whole stream; every drop count must stay 0
+  task automatic run_steady();
+    ring_vector_t status;
+
+    u_ring.write(rings[0]);
+    stream();
+    drain();
+    u_reports.finish_segment(0);
+    count_reports(rings[0]);
+    u_ring.read(rings[0], status);
+    check_ring("drop counts after the stream", status, readback(rings[0], STATUS_UNDERRUN), '1);
+  endtask
+
+  // The second configuration changes the threshold of u_accum_ne to or from
+  // 0. It waits in the ring and is updated at marker 1, in mid-traffic, so a
+  // block soon after starts its dwell with bin_load.
+  task automatic run_threshold_switch();
+    ring_vector_t status;
+    ring_vector_t unused;
+
+    u_ring.write(rings[0]);
+    u_ring.exchange(rings[1], unused);
+    start_stream();
+    wait_marker(1);
+    u_ring.issue(u_ring.UPDATE);
+    $display("[%0t] update issued in mid-traffic", $time);
+    wait_stream_end();
+    drain();
+    u_reports.finish_segment(0);
+    count_reports(rings[1]);
+    u_ring.read(rings[1], status);
+    check_ring("drop counts after the update", status, readback(rings[1], STATUS_UNDERRUN), '1);
+  endtask
+
+  // threshold_zero: the switch in mid-traffic, then segment 1 with
+  // report_ready held low. There the bench updates to the first
+  // configuration while the engine is idle and to the second at marker 2.
+  // u_accum_ne's hits before the update fill its report path, so its hit
+  // registers are full at its first quiet readout, where no drop may count.
+  // Each partition's drop count must equal its hits less its reports.
+  task automatic run_threshold_zero();
+    ring_vector_t status;
+    ring_vector_t unused;
+    ring_vector_t expected;
+    int reported [PARTITIONS];
+    int dropped;
+
+    run_threshold_switch();
+    for (int p = 0; p < PARTITIONS; p++)
+      reported[p] = u_reports.received_from[p];
+    u_reports.keep_order = 1'b0;
+    u_ring.write(rings[0]);
+    u_ring.exchange(rings[1], unused);
+    u_reports.ready_mode = u_reports.READY_LOW;
+    start_stream();
+    wait_marker(2);
+    u_ring.issue(u_ring.UPDATE);
+    $display("[%0t] update issued with report_ready held low", $time);
+    wait_stream_end();
+    drain();
+    u_reports.ready_mode = u_reports.READY_HIGH;
+    drain();
+    u_reports.finish_segment(1);
+    expected = readback(rings[1], STATUS_UNDERRUN);
+    for (int p = 0; p < PARTITIONS; p++) begin
+      dropped = u_reports.hits(p, 1) - (u_reports.received_from[p] - reported[p]);
+      $display("[%0t] %s, report_ready held: %0d hits, %0d reported, %0d dropped", $time, PARTITION_NAMES[p],
+               u_reports.hits(p, 1), u_reports.received_from[p] - reported[p], dropped);
+      if (p == QUIET_PARTITION && dropped <= 0)
+        error("ne dropped no hit with report_ready held, so its hit registers were not shown full");
+      for (int i = 0; i < 16; i++)
+        expected[partition_offset(p) + DROP_COUNT + i] = dropped[i];
+    end
+    u_ring.read(rings[1], status);
+    check_ring("drop counts with report_ready held", status, expected, '1);
+  endtask
+
+  // The first update of threshold_restore meets the first block's bin_load in
+  // u_accum_ne: the spine accepts it just after that block has started, so
+  // the partition's config_accept arrives with the block's first bin, and the
+  // spine applies it at the next block. The stream starts MEET_PHASE clk
+  // cycles after a falling ring_clk edge, and the update is raised
+  // MEET_RING_CYCLES ring_clk cycles later. The reports cannot show the
+  // meeting: the spine's own bin_load at the second block replaces the
+  // working configuration before any readout is reported. Branch coverage of
+  // accum_config and the threshold_flag assertion, which a flag that ignores
+  // the meeting breaks (eco/mutant_meet.patch), show it.
+  task automatic run_threshold_meet();
+    ring_vector_t status;
+    ring_vector_t unused;
+
+    u_ring.write(rings[0]);
+    u_ring.exchange(rings[1], unused);
+    @(negedge ring_clk);
+    repeat (MEET_PHASE) @(negedge clk);
+    start_stream();
+    u_ring.idle(MEET_RING_CYCLES);
+    u_ring.raise(u_ring.UPDATE);
+    $display("[%0t] update raised to meet the first bin_load", $time);
+    u_ring.exchange(rings[2], unused);
+    wait_marker(1);
+    u_ring.issue(u_ring.UPDATE);
+    $display("[%0t] update issued in mid-traffic", $time);
+    wait_stream_end();
+    drain();
+    u_reports.finish_segment(0);
+    count_reports(rings[2]);
+    u_ring.read(rings[2], status);
+    check_ring("drop counts after the updates", status, readback(rings[2], STATUS_UNDERRUN), '1);
+  endtask
+
   // run one test
   initial begin
     rst_n = 1'b0;
@@ -705,6 +839,10 @@
       "bist_stuck": run_bist_stuck();
       "underrun": run_underrun();
       "drops": run_drops();
+      "threshold_zero": run_threshold_zero();
+      "threshold_restore": run_threshold_meet();
+      "saturated": run_steady();
+      "threshold_one": run_steady();
       default: error($sformatf("unknown test %s", test));
     endcase
     finish();
--- a/tb/top_sample_source.sv
+++ b/tb/top_sample_source.sv
@@ -10,7 +10,8 @@
   //   [23:0] sample, [24] offer it in the first cycle, [25] also offer its
   //   complement in the second cycle (an overrun), [26] end of a segment,
   //   [31:28] marker number reached at this slot.
-  localparam int DEPTH = 1 << 15;
+  // A dwell of 260 blocks needs more than 2^15 slots
+  localparam int DEPTH = 1 << 16;
   localparam logic [31:0] END_WORD = 32'h0400_0000;
 
   logic [31:0] stimulus [DEPTH];
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -167,8 +167,9 @@
 
 def tune_thresholds(config, runs):
     """Lowest threshold of each partition whose hits always fit the report path.
-    runs is a list of functions that give blocks for a configuration."""
-    open_config = config.copy(thresholds=[0] * PARTITIONS)
+    runs is a list of functions that give blocks for a configuration. The
+    open run takes threshold 1, since threshold 0 keeps a partition quiet."""
+    open_config = config.copy(thresholds=[1] * PARTITIONS)
     all_readouts = []
     for run in runs:
         all_readouts += readouts(run(open_config))
@@ -508,7 +509,7 @@
     check_bursts(third, blocks[late_block:], "update")
 
     # sums late in the readout that lie between the old and new thresholds
-    open_blocks = fresh_run(first.copy(thresholds=[0] * PARTITIONS), samples[:NEW_SAMPLES * (readout_block + 2)])
+    open_blocks = fresh_run(first.copy(thresholds=[1] * PARTITIONS), samples[:NEW_SAMPLES * (readout_block + 2)])
     positions = first.positions()
     for partition in range(PARTITIONS):
         low, high = sorted((first.thresholds[partition], second.thresholds[partition]))
@@ -553,13 +554,14 @@
     if bank_backlog(config, blocks[:config.dwell_length]) < QUEUE_DEPTH:
         raise ValueError("queue: no bank queue fills")
 
-    # Flood the report path with threshold 0, so that every accumulator is a
-    # hit. Fewer than one in ten is reported and the rest are dropped, and the
-    # bench checks every reported sum and the exact drop counts.
+    # Flood the report path with threshold 1, so that every nonzero
+    # accumulator is a hit. Fewer than one in ten is reported and the rest are
+    # dropped, and the bench checks every reported sum and the exact drop
+    # counts.
     flood_tones = [(600, 10.0, 0.25, 0.0), (500, 77.0, -0.5, 1.0), (500, 133.0, 1.0, 2.0), (400, 190.0, 0.0, 0.5),
                    (500, 240.0, -1.0, 1.5)]
     flood_samples = tone_stream(NEW_SAMPLES * (FLOOD_READOUTS * FLOOD_DWELL + 2), flood_tones, 150.0, 62)
-    flood = Config(FLOOD_BASES, 11, FLOOD_DWELL, FLOOD_RATES)
+    flood = Config(FLOOD_BASES, 11, FLOOD_DWELL, FLOOD_RATES, [1] * PARTITIONS)
     check_rate_bits(flood, "queue")
     flood_blocks = fresh_run(flood, flood_samples)
     backlogs = bank_backlogs(flood, flood_blocks[:FLOOD_DWELL])
@@ -695,10 +697,10 @@
     config = tune_thresholds(config, [lambda c: fresh_run(c, samples)])
     blocks = fresh_run(config, samples)
 
-    # With threshold 0 every readout brings 1,024 hits a partition, so the
-    # drop counts saturate. Only the first reported readout can get through,
-    # because its hits fill every register and queue on the way.
-    saturating = Config(list(range(3, 19)), 12, 1, MIXED_RATES)
+    # With threshold 1 nearly every readout sum is a hit, so the drop counts
+    # saturate. Only the first reported readout can get through, because its
+    # hits fill every register and queue on the way.
+    saturating = Config(list(range(3, 19)), 12, 1, MIXED_RATES, [1] * PARTITIONS)
     readouts_needed = (1 << 16) // (HYPOTHESES * model.KEPT_BINS) + 2
     saturating_samples = tone_stream(NEW_SAMPLES * (readouts_needed + 2), BUSY_TONES, 25.0, 102)
     saturating_blocks = fresh_run(saturating, saturating_samples)
@@ -719,6 +721,209 @@
     write_case("drops", stimulus, [config, saturating], expected)
 
 
+# threshold 0 keeps a partition quiet (release 1.1); u_accum_ne is the one that changes
+QUIET_PARTITION = 1
+SWITCH_DWELL = 8
+SWITCH_READOUT = 24
+# Blocks 0 to 64: after any of the candidate updates four readouts fit
+SWITCH_BLOCKS = SWITCH_READOUT + 5 * SWITCH_DWELL + 2
+
+
+def switch_case(name, first, second, samples, seed, readout=SWITCH_READOUT, prelude=None, held=None):
+    """Update from first to second at marker 1, in the middle of the block
+    after a readout. Every block is the same, and the blocks that may take
+    the update are none of them a readout, so the reports are the same
+    whichever of them starts the new dwell. A prelude configuration runs the
+    first block alone: the bench's first update meets that block's bin_load,
+    and the spine applies first from the second block on."""
+    offset = 1 if prelude else 0
+    readout += offset
+    marker = (readout + 3) * NEW_SAMPLES + 64
+
+    def run(switch):
+        engine = model.Engine(HYPOTHESES, PARTITIONS)
+        blocks = []
+        if prelude:
+            prelude.apply(engine)
+            blocks = engine.feed(samples[:model.FFT_POINTS])
+            first.apply(engine)
+            blocks += engine.feed(samples[model.FFT_POINTS:switch * NEW_SAMPLES + NEW_SAMPLES])
+        else:
+            first.apply(engine)
+            blocks = engine.feed(samples[:switch * NEW_SAMPLES + NEW_SAMPLES])
+        second.apply(engine)
+        return blocks + engine.feed(samples[switch * NEW_SAMPLES + NEW_SAMPLES:])
+
+    candidates = range(readout + 2, readout + SWITCH_DWELL)
+    expected = None
+    for switch in candidates:
+        blocks = run(switch)
+        if prelude:
+            check_bursts(prelude, blocks[:offset], name)
+        check_bursts(first, blocks[offset:switch], name)
+        check_bursts(second, blocks[switch:], name)
+        entries = Expected()
+        entries.add(blocks, 0)
+        if expected is None:
+            expected = entries
+            reference = blocks
+        elif entries.entries != expected.entries:
+            raise ValueError("%s: the reports depend on the block that takes the update" % name)
+
+    # reports of every partition before and after the update, but the quiet one
+    before = collections.Counter(report[0] for block in reference[:readout + 1] for report in block.reports)
+    after = collections.Counter(report[0] for block in reference[readout + SWITCH_DWELL:] for report in block.reports)
+    for partition in range(PARTITIONS):
+        if (before[partition] > 0) != (first.thresholds[partition] > 0):
+            raise ValueError("%s: partition %d reports wrongly before the update" % (name, partition))
+        if (after[partition] > 0) != (second.thresholds[partition] > 0):
+            raise ValueError("%s: partition %d reports wrongly after the update" % (name, partition))
+
+    stimulus = Stimulus(seed)
+    stimulus.samples(samples, {marker: 1})
+    stimulus.end()
+    if held:
+        held_segment(name, first, second, held, stimulus, expected)
+    write_case(name, stimulus, ([prelude] if prelude else []) + [first, second], expected)
+
+
+def held_segment(name, first, second, samples, stimulus, expected):
+    """A second segment with report_ready held low: the bench updates to
+    first while the engine is idle and to second at marker 2, after
+    HELD_READOUT, and raises report_ready once the stream has ended. Every
+    report is optional, and the bench counts each partition's drops as its
+    hits less its reports. The quiet partition's hits before the update
+    outnumber what its report path holds, so its hit registers are full at
+    its first quiet readout, where no drop may count."""
+    marker = (HELD_READOUT + 3) * NEW_SAMPLES + 64
+
+    def run(switch):
+        engine = model.Engine(HYPOTHESES, PARTITIONS)
+        first.apply(engine)
+        blocks = engine.feed(samples[:switch * NEW_SAMPLES + NEW_SAMPLES])
+        second.apply(engine)
+        return blocks + engine.feed(samples[switch * NEW_SAMPLES + NEW_SAMPLES:])
+
+    reference = None
+    for switch in range(HELD_READOUT + 2, HELD_READOUT + SWITCH_DWELL):
+        blocks = run(switch)
+        reports = sorted(report for block in blocks if block.number == 0 for report in block.reports)
+        quiet_readouts = [number for number, block in enumerate(blocks)
+                          if number >= switch + SWITCH_DWELL and block.number == 0]
+        if not quiet_readouts:
+            raise ValueError("%s: the held segment ends before the first quiet readout" % name)
+        if reference is None:
+            reference = (blocks, reports)
+        elif reports != reference[1]:
+            raise ValueError("%s: the held segment's reports depend on the block that takes the update" % name)
+    blocks = reference[0]
+    quiet_hits = sum(1 for report in reference[1] if report[0] == QUIET_PARTITION)
+    if quiet_hits < HELD_QUIET_HITS:
+        raise ValueError("%s: %d hits of the quiet partition in the held segment, fewer than %d"
+                         % (name, quiet_hits, HELD_QUIET_HITS))
+    stimulus.samples(samples, {marker: 2})
+    stimulus.end()
+    expected.add(blocks, 1, optional_after=0)
+
+
+def switch_configs(samples):
+    config = Config(CONSECUTIVE_BASES, 12, SWITCH_DWELL, PAIRED_RATES)
+    config = tune_thresholds(config, [lambda c: fresh_run(c, samples[:NEW_SAMPLES * 3 * SWITCH_DWELL])])
+    quiet = list(config.thresholds)
+    quiet[QUIET_PARTITION] = 0
+    return config, config.copy(thresholds=quiet)
+
+
+SWITCH_TONES = [(700, 100, 0, 0.0), (600, 120, 0, 1.0), (500, 64, 0, 2.0), (550, 200, 0, 0.5), (400, 140, 0, 1.5)]
+
+
+# The held segment: five readouts before the update, and the quiet partition's
+# hits then at least twice what its report queue, the spine's FIFO and the
+# merge loop hold (16 + 8 + 5)
+HELD_READOUT = 40
+HELD_QUIET_HITS = 2 * (16 + 8 + 5)
+
+
+def case_threshold_zero():
+    # marker 1: update to threshold 0 in u_accum_ne. Segment 1, with
+    # report_ready held low: the same change at marker 2, with u_accum_ne's
+    # hit registers full at its first quiet readout.
+    samples = periodic_stream(NEW_SAMPLES * SWITCH_BLOCKS, SWITCH_TONES, 20.0, 111)
+    active, quiet = switch_configs(samples)
+    held = periodic_stream(NEW_SAMPLES * (HELD_READOUT + 2 * SWITCH_DWELL + 3), SWITCH_TONES, 20.0, 111)
+    switch_case("threshold_zero", active, quiet, samples, 12, held=held)
+
+
+# The bench shifts the third vector in after the first update and before
+# marker 1, which takes about 29 blocks.
+MEET_READOUT = 40
+
+
+def case_threshold_restore():
+    # The first update, to threshold 0 in u_accum_ne, meets the first block's
+    # bin_load there (the bench times it). marker 1: update from threshold 0
+    # to a value in u_accum_ne.
+    samples = periodic_stream(NEW_SAMPLES * (MEET_READOUT + 1 + 5 * SWITCH_DWELL + 2), SWITCH_TONES, 20.0, 121)
+    active, quiet = switch_configs(samples)
+    switch_case("threshold_restore", quiet, active, samples, 13, MEET_READOUT, prelude=active)
+
+
+def case_saturated():
+    # A steady full-scale tone saturates the sums of every hypothesis at rate
+    # 0 over a dwell of 260 blocks. Threshold 2^32 - 1 reports them, and
+    # threshold 0 in u_accum_ne keeps them quiet.
+    dwell = 260
+    samples = periodic_stream(NEW_SAMPLES * (dwell + 3), [(700, 128, 0, 0.0)], 20.0, 131)
+    thresholds = [model.SUM_LIMIT] * PARTITIONS
+    thresholds[QUIET_PARTITION] = 0
+    config = Config(CONSECUTIVE_BASES, 8, dwell, PAIRED_RATES, thresholds)
+    blocks = fresh_run(config, samples)
+    check_bursts(config, blocks, "saturated")
+    open_blocks = fresh_run(config.copy(thresholds=[model.SUM_LIMIT] * PARTITIONS), samples)
+    for partition in range(PARTITIONS):
+        saturated = [report for block in open_blocks for report in block.reports if report[0] == partition]
+        if not saturated:
+            raise ValueError("saturated: partition %d has no saturated sum" % partition)
+    if any(report[0] == QUIET_PARTITION for block in blocks for report in block.reports):
+        raise ValueError("saturated: the quiet partition reports")
+
+    stimulus = Stimulus(14)
+    stimulus.samples(samples)
+    stimulus.end()
+    expected = Expected()
+    expected.add(blocks, 0)
+    write_case("saturated", stimulus, [config], expected)
+
+
+def case_threshold_one():
+    # One weak steady tone in faint noise, dwell length 1, so that each sum
+    # is one block's power. At the largest power shift that leaves any power
+    # the tone's bin has power 1, which threshold 1 reports while the zero
+    # sums stay quiet. Threshold 0 in u_accum_ne keeps it quiet.
+    samples = periodic_stream(NEW_SAMPLES * 12, [(60, 100, 0, 0.0)], 0.5, 141)
+    thresholds = [1] * PARTITIONS
+    thresholds[QUIET_PARTITION] = 0
+    for shift in range(31, -1, -1):
+        config = Config(CONSECUTIVE_BASES, shift, 1, PAIRED_RATES, thresholds)
+        blocks = fresh_run(config, samples)
+        if any(block.reports for block in blocks):
+            break
+    check_bursts(config, blocks, "threshold_one")
+    if 1 not in [report[3] for block in blocks for report in block.reports]:
+        raise ValueError("threshold_one: no sum of exactly 1 is reported")
+    for partition in range(PARTITIONS):
+        reported = any(report[0] == partition for block in blocks for report in block.reports)
+        if reported != (partition != QUIET_PARTITION):
+            raise ValueError("threshold_one: partition %d reports wrongly" % partition)
+
+    stimulus = Stimulus(15)
+    stimulus.samples(samples)
+    stimulus.end()
+    expected = Expected()
+    expected.add(blocks, 0)
+    write_case("threshold_one", stimulus, [config], expected)
+
+
 def main():
     case_workload()
     case_clk_reset()
@@ -731,6 +936,10 @@
     case_bist_stuck()
     case_underrun()
     case_drops()
+    case_threshold_zero()
+    case_threshold_restore()
+    case_saturated()
+    case_threshold_one()
 
 
 if __name__ == "__main__":
