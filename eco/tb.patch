diff --git a/tb/acq_top_tb.sv b/tb/acq_top_tb.sv
index e0507aa..a868819 100644
--- a/tb/acq_top_tb.sv
+++ b/tb/acq_top_tb.sv
@@ -25,6 +25,10 @@ module acq_top_tb;
   localparam real RING_PHASE_NS = 3.3;
   localparam real WATCHDOG_NS = 120000.0;
   localparam int DRAIN_CYCLES = 1500;
+  // Ring cycles from the refused update's return to the capture in bist_refused. The capture acts
+  // 88 ns after the BIST's end and 82 ns before the end of a run that the refused update would
+  // have started again, so that it tells the two apart.
+  localparam int REFUSED_CAPTURE_RING_CYCLES = 109;
 
   logic clk;
   logic rst_n;
@@ -586,6 +590,37 @@ module acq_top_tb;
     u_reports.finish_segment(1);
   endtask
 
+  // Release 2.0.1: the same BIST update is raised again while BIST runs. The
+  // spine refuses it and the running BIST goes on to its own end, so the
+  // capture just after that end reads update_refused beside the results.
+  // That capture clears the flag, which the read after the restarted traffic
+  // shows with every other status bit.
+  task automatic run_bist_refused();
+    ring_vector_t status;
+    ring_vector_t unused;
+
+    u_ring.write(rings[0]);
+    u_ring.exchange(rings[1], unused);
+    start_stream();
+    wait_marker(1);
+    u_ring.issue(u_ring.UPDATE);
+    $display("[%0t] BIST update issued", $time);
+    u_ring.issue(u_ring.UPDATE);
+    $display("[%0t] the same BIST update issued while BIST runs", $time);
+    u_ring.idle(REFUSED_CAPTURE_RING_CYCLES);
+    u_ring.read(rings[1], status);
+    check_ring("status at the end of BIST", status, readback(rings[1], STATUS_BIST_DONE | STATUS_UPDATE_REFUSED), '1);
+    wait_stream_end();
+    u_reports.finish_segment(0);
+
+    // restart the traffic after BIST
+    stream();
+    drain();
+    u_reports.finish_segment(1);
+    u_ring.read(rings[1], status);
+    check_ring("status after the restarted traffic", status, readback(rings[1], STATUS_BIST_DONE | STATUS_UNDERRUN), '1);
+  endtask
+
   task automatic run_bist_stuck();
     ring_vector_t status;
     ring_vector_t expected;
@@ -836,6 +871,7 @@ module acq_top_tb;
       "bist_idle": run_bist_idle();
       "bist_traffic": run_bist_traffic();
       "bist_stuck": run_bist_stuck();
+      "bist_refused": run_bist_refused();
       "underrun": run_underrun();
       "drops": run_drops();
       "threshold_zero": run_threshold_zero();
diff --git a/tb/unit/spine_run_units.sh b/tb/unit/spine_run_units.sh
index 9474e3d..d1b6f79 100755
--- a/tb/unit/spine_run_units.sh
+++ b/tb/unit/spine_run_units.sh
@@ -7,6 +7,7 @@ cd "$(dirname "$0")/../.."
 build=${BUILD_DIR:-/var/cache/bhilai-acq/h3/unit}
 threads=${THREADS:-4}
 only=${1:-}
+only_run=${2:-}
 failed=0
 passed=0
 
@@ -61,8 +62,13 @@ bench() {
   local runs=("$@")
   [ ${#runs[@]} -eq 0 ] && runs=("")
   for plusargs in "${runs[@]}"; do
+    local label
+    label=$(echo "${plusargs:-default}" | tr ' +=' '_..' | sed 's/^\.//')
+    if [ -n "$only_run" ] && [ "$only_run" != "$label" ]; then
+      continue
+    fi
     # shellcheck disable=SC2086
-    run_bench "$name" "$(echo "${plusargs:-default}" | tr ' +=' '_..' | sed 's/^\.//')" $plusargs
+    run_bench "$name" "$label" $plusargs
   done
 }
 
@@ -72,11 +78,20 @@ bench overlap_buffer_tb "$models rtl/bist_collar.sv rtl/clock_gate.sv rtl/ram_64
   rtl/sample_input.sv rtl/overlap_buffer.sv tb/unit/overlap_buffer_tb.sv"
 
 bench spine_tb "$models rtl/bist_collar.sv rtl/clock_gate.sv rtl/ram_64x64.sv rtl/ram_32x46.sv
-  rtl/sample_input.sv rtl/overlap_buffer.sv $fft rtl/channel_select.sv rtl/spine_control.sv tb/unit/spine_tb.sv"
+  rtl/sample_input.sv rtl/overlap_buffer.sv $fft rtl/channel_select.sv rtl/spine_control.sv rtl/bist_controller.sv
+  tb/unit/spine_tb.sv" \
+  "" \
+  "+test=bist_refused"
 
 bench spine_top_tb "$models $every_unit tb/unit/spine_top_tb.sv" \
   "" \
   "+stuck_macro=u_overlap_buffer +stuck_bit=17 +stuck_value=1"
 
 echo "$passed passed, $failed failed"
+
+# a selection that matches no run is a failure
+if [ $((passed + failed)) -eq 0 ]; then
+  echo "FAIL: no run matches ${only:-every bench} ${only_run}"
+  exit 1
+fi
 [ "$failed" -eq 0 ]
diff --git a/tb/unit/spine_tb.sv b/tb/unit/spine_tb.sv
index f8cd784..776f380 100644
--- a/tb/unit/spine_tb.sv
+++ b/tb/unit/spine_tb.sv
@@ -19,9 +19,25 @@ module spine_tb;
   logic [SPINE_CONFIG_BITS-1:0] shadow = '0;
   logic [SPINE_STATUS_BITS-1:1] status;
 
-  // BIST controller side
-  logic engine_stop = 1'b0;
+  // BIST controller side, driven by the bench or, in bist_refused, by the controller
+  string test = "default";
+  bit with_controller;
+  logic bench_stop = 1'b0;
+  logic engine_stop;
   logic bist_start;
+  logic controller_stop;
+  logic bist_running;
+  logic bist_done;
+  logic bist_fail;
+  logic unused_finished;
+  logic bist_enable;
+  logic bist_write;
+  logic bist_read;
+  logic [5:0] bist_address;
+  logic [1:0] bist_background;
+  logic [3:0] partition_fail = 4'd0;
+
+  assign engine_stop = with_controller ? controller_stop : bench_stop;
 
   // spine nets
   logic        word_valid;
@@ -72,7 +88,8 @@ module spine_tb;
     .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clear(restart),
     .word_valid(word_valid), .word_data(word_data),
     .out_data(stream_data), .out_first(stream_first), .out_valid(stream_valid), .out_drop(stream_drop),
-    .bist_enable(1'b0), .bist_write(1'b0), .bist_read(1'b0), .bist_address(6'd0), .bist_background(2'd0),
+    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address),
+    .bist_background(bist_background),
     .bist_fail(overlap_fail)
   );
 
@@ -86,7 +103,8 @@ module spine_tb;
     .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
     .in_data(window_data), .in_first(window_first), .in_valid(window_valid),
     .out_data(fft_data), .out_first(fft_first), .out_valid(fft_valid),
-    .bist_enable(1'b0), .bist_write(1'b0), .bist_read(1'b0), .bist_address(6'd0), .bist_background(2'd0),
+    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address),
+    .bist_background(bist_background),
     .bist_fail(fft_fail)
   );
 
@@ -110,10 +128,22 @@ module spine_tb;
     .block_start(block_start), .in_flight(in_flight), .apply(apply),
     .pending_bases(pending_bases), .pending_dwell_last(pending_dwell_last), .power_shift(power_shift),
     .config_accept(config_accept), .bist_start(bist_start), .engine_stop(engine_stop),
-    .bist_running(engine_stop), .bist_done(1'b0), .bist_fail(1'b0),
+    .bist_running(with_controller ? bist_running : engine_stop),
+    .bist_done(with_controller && bist_done), .bist_fail(with_controller && bist_fail),
     .macro_fail({overlap_fail, fft_fail})
   );
 
+  // The controller starts only in bist_refused, so the other run sees the
+  // collars idle as before.
+  bist_controller u_bist_controller (
+    .clk(clk), .rst_n(rst_n), .start(bist_start && with_controller),
+    .engine_stop(controller_stop), .running(bist_running), .done(bist_done), .fail(bist_fail),
+    .finished(unused_finished),
+    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
+    .bist_address(bist_address), .bist_background(bist_background),
+    .spine_fail({overlap_fail, fft_fail}), .partition_fail(partition_fail)
+  );
+
   // ---------------------------------------------------------------- stimulus
 
   int tone_bin = 8 * 6 + 3;
@@ -355,12 +385,9 @@ module spine_tb;
       fft_out_cycle = cycle;
   end
 
-  initial begin
-    $display("spine_tb: reset");
-    idle(10);
-    rst_n <= 1'b1;
-    idle(10);
+  // ---------------------------------------------------------------- release 2.0 run
 
+  task automatic run_default();
     // samples before any configuration are ignored
     $display("spine_tb: idle engine ignores samples");
     send = 1'b1;
@@ -452,7 +479,7 @@ module spine_tb;
       $display("ERROR: %0d BIST starts, expected 1", bist_starts);
       errors++;
     end
-    engine_stop <= 1'b1;
+    bench_stop <= 1'b1;
     idle(20);
     block_numbers.delete();
     block_loads.delete();
@@ -465,10 +492,206 @@ module spine_tb;
     end
     ring_capture(seen);
     check_flag("busy in BIST", seen, 1, 1'b1);
-    engine_stop <= 1'b0;
+    bench_stop <= 1'b0;
     idle(256 * 6);
     expect_blocks("after stop", 3, 2, 2, kept_of(tone_bin), 4200000, 4800000, 1'b1);
     send = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------- bist_refused run
+
+  // BIST runs as the spine's engine_stop shows them, each from its first
+  // high cycle to its first low cycle
+  int stop_rise = -1;
+  int stop_fall = -1;
+  int stop_rises = 0;
+  bit stop_last = 1'b0;
+
+  always @(negedge clk) begin
+    if (engine_stop && !stop_last) begin
+      stop_rise = cycle;
+      stop_rises++;
+    end
+    if (!engine_stop && stop_last)
+      stop_fall = cycle;
+    stop_last = engine_stop;
+  end
+
+  task automatic wait_bist_start(int rises_before);
+    wait (stop_rises > rises_before);
+    $display("spine_tb: BIST starts in cycle %0d", stop_rise);
+  endtask
+
+  task automatic wait_bist_end();
+    wait (stop_fall > stop_rise);
+    $display("spine_tb: BIST ends after cycle %0d, %0d cycles", stop_fall - 1, stop_fall - stop_rise);
+  endtask
+
+  // Raise update_pulse so that the spine checks the update in the given cycle.
+  task automatic update_checked_in(logic [SPINE_CONFIG_BITS-1:0] word, int check_cycle);
+    @(negedge clk);
+    shadow = word;
+    while (cycle < check_cycle - 1)
+      @(negedge clk);
+    if (cycle != check_cycle - 1) begin
+      $display("ERROR: cycle %0d has passed before the update", check_cycle - 1);
+      errors++;
+    end
+    update_pulse = 1'b1;
+    @(negedge clk);
+    update_pulse = 1'b0;
+  endtask
+
+  task automatic forget_blocks();
+    block_numbers.delete();
+    block_loads.delete();
+    block_peaks.delete();
+    block_power.delete();
+  endtask
+
+  // bit 1 busy, 2 update_refused, 5 bist_done, 6 bist_fail, 10:7 macro fail bits, 11 bist_running
+  task automatic check_bist_status(string label, logic [SPINE_STATUS_BITS-1:1] status_seen, bit busy,
+                                   bit refused, bit done, bit failed, bit running);
+    check_flag({label, ": busy"}, status_seen, 1, busy);
+    check_flag({label, ": update_refused"}, status_seen, 2, refused);
+    check_flag({label, ": bist_done"}, status_seen, 5, done);
+    check_flag({label, ": bist_fail"}, status_seen, 6, failed);
+    for (int b = 7; b <= 10; b++)
+      check_flag({label, ": macro fail bit"}, status_seen, b, 1'b0);
+    check_flag({label, ": bist_running"}, status_seen, 11, running);
+  endtask
+
+  task automatic check_count(string label, int count, int expected);
+    if (count != expected) begin
+      $display("ERROR: %s: %0d, expected %0d", label, count, expected);
+      errors++;
+    end
+  endtask
+
+  task automatic run_bist_refused();
+    logic [SPINE_CONFIG_BITS-1:0] bist_word;
+    int bist_length;
+    int starts;
+    int accepts;
+    int rises;
+
+    // every field but bist_start differs from the working configuration
+    bist_word = config_word(bases_b, 13, 2, 1'b1);
+
+    $display("spine_tb: configure in traffic, dwell of three blocks");
+    base_now = bases_a;
+    sample_count = 0;
+    send = 1'b1;
+    ring_update(config_word(bases_a, 12, 3, 1'b0));
+    idle(256 * 8);
+    expect_blocks("before BIST", 3, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b1);
+
+    // a BIST run alone gives the length of every run
+    $display("spine_tb: BIST alone");
+    rises = stop_rises;
+    ring_update(bist_word);
+    wait_bist_start(rises);
+    forget_blocks();
+    wait_bist_end();
+    bist_length = stop_fall - stop_rise;
+    ring_capture(seen);
+    check_bist_status("after BIST alone", seen, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
+    idle(256 * 6);
+    expect_blocks("after BIST alone", 3, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b1);
+
+    // a second BIST update in mid-run is refused, and the run keeps its length and results
+    $display("spine_tb: BIST update while BIST runs");
+    partition_fail = 4'b0100;
+    starts = bist_starts;
+    accepts = accepts_seen;
+    rises = stop_rises;
+    ring_update(bist_word);
+    wait_bist_start(rises);
+    forget_blocks();
+    idle(200);
+    ring_update(bist_word);
+    idle(4);
+    ring_capture(seen);
+    check_bist_status("refused in BIST", seen, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
+    ring_capture(seen);
+    check_bist_status("read again in BIST", seen, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
+    wait_bist_end();
+    check_count("bist_start strobes with the refused update", bist_starts - starts, 1);
+    check_count("config_accept strobes with the refused update", accepts_seen - accepts, 0);
+    check_count("cycles of the BIST run with the refused update", stop_fall - stop_rise, bist_length);
+    ring_capture(seen);
+    check_bist_status("after the refused update", seen, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
+    partition_fail = 4'b0000;
+    idle(256 * 6);
+    expect_blocks("after the refused update", 3, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b1);
+
+    // checked in the last cycle of the run: refused, and no run follows
+    $display("spine_tb: BIST update checked in the last cycle of BIST");
+    starts = bist_starts;
+    rises = stop_rises;
+    ring_update(bist_word);
+    wait_bist_start(rises);
+    rises = stop_rises;
+    update_checked_in(bist_word, stop_rise + bist_length - 1);
+    wait_bist_end();
+    check_count("last cycle of the run", stop_fall - 1, stop_rise + bist_length - 1);
+    idle(200);
+    check_count("bist_start strobes with the update in the last cycle", bist_starts - starts, 1);
+    check_count("BIST runs after the update in the last cycle", stop_rises - rises, 0);
+    ring_capture(seen);
+    check_bist_status("update in the last cycle", seen, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
+    ring_capture(seen);
+    check_bist_status("update in the last cycle, read again", seen, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
+
+    // checked in the first cycle after the run: accepted, and a new run starts
+    $display("spine_tb: BIST update checked in the first cycle after BIST");
+    starts = bist_starts;
+    rises = stop_rises;
+    ring_update(bist_word);
+    wait_bist_start(rises);
+    rises = stop_rises;
+    update_checked_in(bist_word, stop_rise + bist_length);
+    idle(4);
+    check_count("bist_start strobes with the update in the first cycle after", bist_starts - starts, 2);
+    check_count("BIST runs after the update in the first cycle after", stop_rises - rises, 1);
+    ring_capture(seen);
+    check_bist_status("update in the first cycle after", seen, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
+
+    // an update without bist_start in BIST is accepted and applies after it
+    $display("spine_tb: update without bist_start while BIST runs");
+    accepts = accepts_seen;
+    forget_blocks();
+    base_now = bases_b;
+    ring_update(config_word(bases_b, 13, 2, 1'b0));
+    idle(4);
+    ring_capture(seen);
+    check_bist_status("update in BIST", seen, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
+    check_count("config_accept strobes with the update in BIST", accepts_seen - accepts, 1);
+    wait_bist_end();
+    check_count("cycles of the BIST run with the update", stop_fall - stop_rise, bist_length);
+    ring_capture(seen);
+    check_bist_status("after the update in BIST", seen, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
+    idle(256 * 6);
+    expect_blocks("after the update in BIST", 3, 3, 2, kept_of(tone_bin), 4200000, 4800000, 1'b1);
+    send = 1'b0;
+  endtask
+
+  initial begin
+    void'($value$plusargs("test=%s", test));
+    with_controller = test == "bist_refused";
+    $display("spine_tb: reset, test %s", test);
+    idle(10);
+    rst_n <= 1'b1;
+    idle(10);
+
+    case (test)
+      "default": run_default();
+      "bist_refused": run_bist_refused();
+      default: begin
+        $display("ERROR: unknown test %s", test);
+        errors++;
+      end
+    endcase
 
     idle(100);
     $display("spine_tb: %0d blocks, %0d loads, %0d accepts, %0d errors", blocks_seen, loads_seen, accepts_seen, errors);
diff --git a/tests/gen_top_cases.py b/tests/gen_top_cases.py
index d37b205..4e19427 100644
--- a/tests/gen_top_cases.py
+++ b/tests/gen_top_cases.py
@@ -664,6 +664,43 @@ def case_bist_stuck():
     write_case("bist_stuck", Stimulus(9), [config], Expected())
 
 
+def case_bist_refused():
+    # Release 2.0.1. marker 1: BIST starts, and the same BIST update follows
+    # while it runs; samples stop soon after
+    start = 8 * NEW_SAMPLES + 64
+    first = tone_stream(start + 150, BUSY_TONES, 25.0, 101)
+    second = tone_stream(NEW_SAMPLES * 9, BUSY_TONES, 25.0, 102)
+    config = Config(CONSECUTIVE_BASES, 12, 2, MIXED_RATES)
+    config = tune_thresholds(config, [lambda c: fresh_run(c, first), lambda c: fresh_run(c, second)])
+
+    engine = model.Engine(HYPOTHESES, PARTITIONS)
+    config.apply(engine)
+    first_blocks = engine.feed(first)
+    if not engine.start_bist():
+        raise ValueError("bist_refused: the first BIST update was refused")
+    if engine.start_bist():
+        raise ValueError("bist_refused: the BIST update during BIST was taken")
+    engine.end_bist()
+    second_blocks = engine.feed(second)
+    check_bursts(config, first_blocks, "bist_refused")
+    check_bursts(config, second_blocks, "bist_refused")
+
+    stimulus = Stimulus(10)
+    stimulus.samples(first, {start: 1})
+    stimulus.end()
+    stimulus.samples(second)
+    stimulus.end()
+    expected = Expected()
+    required = (start - READOUT_SLOTS) // NEW_SAMPLES + 1
+    last = (start - model.FFT_POINTS) // NEW_SAMPLES
+    expected.add(first_blocks, 0, optional_after=required, last_block=last)
+    expected.add(second_blocks, 1)
+
+    # every other field of the BIST update differs, so a load from it shows
+    bist_update = Config(list(range(9, 25)), 10, 3, QUEUE_RATES, [t // 2 for t in config.thresholds], bist_start=True)
+    write_case("bist_refused", stimulus, [config, bist_update], expected)
+
+
 def case_underrun():
     # overruns at slots 300 and 1000, a gap in mid-block, then a restart;
     # marker 1: status read; 2: status read again
@@ -934,6 +971,7 @@ def main():
     case_bist_idle()
     case_bist_traffic()
     case_bist_stuck()
+    case_bist_refused()
     case_underrun()
     case_drops()
     case_threshold_zero()
