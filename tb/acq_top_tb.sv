// Bhilai-ACQ top testbench

`timescale 1ns/1ps

module acq_top_tb;
  import top_bench_pkg::*;

  // spine status words, bits 107:96 of the ring
  localparam logic [11:0] STATUS_CLEAR = 12'h000;
  localparam logic [11:0] STATUS_CLK_IN_RESET = 12'h001;
  localparam logic [11:0] STATUS_BUSY = 12'h002;
  localparam logic [11:0] STATUS_UPDATE_REFUSED = 12'h004;
  localparam logic [11:0] STATUS_OVERRUN = 12'h008;
  localparam logic [11:0] STATUS_UNDERRUN = 12'h010;
  localparam logic [11:0] STATUS_BIST_DONE = 12'h020;
  localparam logic [11:0] STATUS_BIST_FAIL = 12'h040;
  localparam logic [11:0] STATUS_BIST_RUNNING = 12'h800;

  localparam real RING_PERIOD_NS = 10.0;
  // where threshold_restore's first update meets the first bin_load (run_threshold_meet)
  localparam int MEET_PHASE = 2;
  localparam int MEET_RING_CYCLES = 52;
  // the partition whose threshold the release 1.1 cases change (u_accum_ne)
  localparam int QUIET_PARTITION = 1;
  localparam real RING_PHASE_NS = 3.3;
  localparam real WATCHDOG_NS = 120000.0;
  localparam int DRAIN_CYCLES = 1500;
  // Ring cycles from the refused update's return to the capture in bist_refused. The capture acts
  // 88 ns after the BIST's end and 82 ns before the end of a run that the refused update would
  // have started again, so that it tells the two apart.
  localparam int REFUSED_CAPTURE_RING_CYCLES = 109;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic sample_valid;
  logic [23:0] sample_data;
  logic report_valid;
  logic [43:0] report_data;
  logic report_ready;
  logic ring_in;
  logic ring_shift;
  logic ring_capture;
  logic ring_update;
  logic ring_out;
  logic scan_en;
  logic [acq_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
  logic [acq_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  real period_ns;
  string test;
  ring_vector_t rings [16];
  int next_slot;
  bit playing;

  acq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  top_sample_source u_samples (
    .clk(clk),
    .sample_valid(sample_valid),
    .sample_data(sample_data)
  );

  top_ring_driver u_ring (
    .ring_clk(ring_clk),
    .ring_out(ring_out),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update)
  );

  top_report_scoreboard u_reports (
    .clk(clk),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready)
  );

  // clocks
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock off the main clock's grid, so that the two never
  // share an edge.
  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    error($sformatf("watchdog: test %s still running at %0t", test, $time));
    finish();
  end

  function automatic void finish();
    $display("[%0t] test %s: %0d reports received, %0d errors", $time, test, u_reports.received, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ring readback expectations

  // take each segment's configuration from a vector, with the given spine
  // status and every partition status bit clear
  function automatic ring_vector_t readback(ring_vector_t configuration, logic [11:0] spine_status);
    ring_vector_t value;
    value = '0;
    value[SPINE_CONFIG_BITS-1:0] = configuration[SPINE_CONFIG_BITS-1:0];
    value[SPINE_BITS-1:SPINE_CONFIG_BITS] = spine_status;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i < PARTITION_CONFIG_BITS; i++)
        value[partition_offset(p) + i] = configuration[partition_offset(p) + i];
    return value;
  endfunction

  function automatic void set_partition_clk_in_reset(inout ring_vector_t value);
    for (int p = 0; p < PARTITIONS; p++)
      value[partition_offset(p) + PARTITION_CLK_IN_RESET] = 1'b1;
  endfunction

  function automatic longint field_value(ring_vector_t value, int position);
    longint result;
    int lsb;
    string name;
    name = field_name(position);
    lsb = position;
    while (lsb > 0 && field_name(lsb - 1) == name)
      lsb--;
    result = 0;
    for (int i = lsb; i < RING_BITS && field_name(i) == name && i - lsb < 63; i++)
      result |= longint'(value[i]) << (i - lsb);
    return result;
  endfunction

  function automatic void check_ring(string what, ring_vector_t got, ring_vector_t expected, ring_vector_t care);
    string last;
    int mismatches;
    last = "";
    mismatches = 0;
    for (int i = RING_BITS - 1; i >= 0; i--) begin
      if (care[i] && got[i] !== expected[i]) begin
        if (field_name(i) != last)
          error($sformatf("%s: %s reads %0d, expected %0d", what, field_name(i), field_value(got, i), field_value(expected, i)));
        last = field_name(i);
        mismatches++;
      end
    end
    if (mismatches == 0)
      $display("[%0t] %s: ring readback as expected", $time, what);
  endfunction

  function automatic int dwell_length(ring_vector_t configuration);
    return int'(configuration[94:85]) + 1;
  endfunction

  // sequencing helpers

  // read the cases from tests/cases, or from the folder that +cases= names
  task automatic load_case(string name);
    string cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    for (int i = 0; i < 16; i++)
      rings[i] = '1;
    u_samples.load($sformatf("%s/top_%s_stimulus.hex", cases, name));
    u_reports.load($sformatf("%s/top_%s_reports.hex", cases, name));
    $readmemh($sformatf("%s/top_%s_ring.hex", cases, name), rings);
    if (rings[0] === '1)
      error($sformatf("no ring vectors for test %s", name));
    $display("[%0t] test %s: %0d expected reports loaded", $time, name, u_reports.count);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(0.3 * period_ns) rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    #1.7 ring_rst_n = 1'b1;
    u_ring.idle(10);
    u_reports.checking = 1'b1;
    $display("[%0t] resets released", $time);
  endtask

  task automatic start_stream();
    playing = 1'b1;
    fork
      begin
        u_samples.play(next_slot);
        playing = 1'b0;
      end
    join_none
    #0;
  endtask

  task automatic stream();
    start_stream();
    wait (!playing);
  endtask

  task automatic wait_marker(int number);
    if (u_samples.marker > number)
      error($sformatf("marker %0d passed before the bench got there; the sequence is late", number));
    wait (u_samples.marker >= number);
    $display("[%0t] marker %0d at slot %0d", $time, number, u_samples.slots);
  endtask

  task automatic wait_stream_end();
    wait (!playing);
    $display("[%0t] stream segment ends, %0d samples offered", $time, u_samples.offered);
  endtask

  task automatic drain(int cycles = DRAIN_CYCLES);
    repeat (cycles) @(posedge clk);
  endtask

  // assert rst_n off the clock edges and watch report_valid
  task automatic pulse_clk_reset(int cycles);
    #(0.37 * period_ns) rst_n = 1'b0;
    u_reports.in_reset = 1'b1;
    $display("[%0t] rst_n asserted", $time);
    repeat (6) @(posedge clk);
    for (int i = 6; i < cycles; i++) begin
      @(negedge clk);
      if (report_valid !== 1'b0)
        error("report_valid high while rst_n is asserted");
    end
  endtask

  // release rst_n between ring edges, so a pin raised now is seen at the
  // first ring edge after the reset ends
  task automatic release_clk_reset_at_ring_edge();
    @(negedge ring_clk);
    rst_n = 1'b1;
    u_reports.in_reset = 1'b0;
    $display("[%0t] rst_n released", $time);
  endtask

  // tests

  task automatic run_workload();
    ring_vector_t status;
    realtime start_ns;
    realtime end_ns;
    int first_group;
    int last_group;
    int blocks;
    real spacing;

    u_ring.write(rings[0]);
    start_ns = $realtime;
    stream();
    end_ns = $realtime;
    drain();
    u_reports.finish_segment(0);
    u_ring.read(rings[0], status);
    check_ring("status after the workload", status, readback(rings[0], STATUS_UNDERRUN), '1);

    // measure the block rate from the first report of each readout
    void'(u_reports.first_cycle.first(first_group));
    void'(u_reports.first_cycle.last(last_group));
    blocks = (last_group - first_group) * dwell_length(rings[0]);
    spacing = u_reports.readout_spacing(first_group, last_group);
    if (blocks <= 0 || spacing < 0.0) begin
      error("too few readouts to measure the block rate");
    end else begin
      $display("[%0t] readouts %0d to %0d: %0.0f cycles for %0d blocks", $time, first_group, last_group, spacing, blocks);
      if (spacing == real'(256 * blocks))
        $display("FIGURE block_cycles 256");
      else
        $display("FIGURE block_cycles %0.2f", spacing / real'(blocks));
    end
    $display("FIGURE workload_start_ns %0.0f", start_ns);
    $display("FIGURE workload_end_ns %0.0f", end_ns);
  endtask

  task automatic run_clk_reset();
    ring_vector_t status;
    ring_vector_t expected;

    // hold reports back at the port in mid-traffic
    u_ring.write(rings[0]);
    start_stream();
    wait_marker(1);
    u_reports.ready_mode = u_reports.READY_LOW;

    // reset the clk domain alone, then capture in the first ring cycle
    wait_marker(2);
    if (report_valid !== 1'b1)
      error("no report was waiting at the port when rst_n was asserted");
    u_reports.finish_segment(0);
    pulse_clk_reset(24);
    release_clk_reset_at_ring_edge();
    u_reports.ready_mode = u_reports.READY_HIGH;
    u_ring.raise(u_ring.CAPTURE);
    u_ring.exchange(rings[1], status);
    expected = readback(rings[0], STATUS_CLK_IN_RESET);
    set_partition_clk_in_reset(expected);
    check_ring("capture right after rst_n", status, expected, '1);

    // Reset again, and update while it is asserted and in the first ring
    // cycle after it. Both updates are ignored, so neither the engine nor the
    // shadows take the new configuration that waits in the ring.
    wait_marker(3);
    fork
      pulse_clk_reset(400);
      begin
        u_ring.idle(12);
        u_ring.raise(u_ring.UPDATE);
      end
    join
    release_clk_reset_at_ring_edge();
    u_ring.raise(u_ring.UPDATE);

    // offer samples to the idle engine
    wait_stream_end();
    drain();
    u_ring.read(rings[1], status);
    check_ring("status after the ignored update", status, readback(rings[0], STATUS_CLEAR), '1);

    // reconfigure with no block in flight
    u_ring.issue(u_ring.UPDATE);
    stream();
    drain();
    u_reports.finish_segment(1);
  endtask

  task automatic run_ring_reset();
    ring_vector_t status;
    ring_vector_t care;
    logic [11:0] final_status;
    bit overrun_seen;
    int ones;

    u_ring.write(rings[0]);
    start_stream();

    // reset the ring in the middle of a shift, with traffic running
    wait_marker(1);
    ones = 0;
    for (int i = 0; i < 60; i++) begin
      u_ring.shift_bit(1'b1);
      ones += int'(ring_out);
    end
    $display("[%0t] %0d ones seen on ring_out before ring_rst_n", $time, ones);
    #1.7 ring_rst_n = 1'b0;
    $display("[%0t] ring_rst_n asserted", $time);
    for (int i = 0; i < 16; i++) begin
      u_ring.shift_bit(1'b1);
      if (i >= 8 && ring_out !== 1'b0)
        error($sformatf("ring_out high in cycle %0d of ring_rst_n", i));
    end
    ring_rst_n = 1'b1;
    u_ring.stop();
    $display("[%0t] ring_rst_n released", $time);

    // A capture in the first ring cycle after the reset may act or be
    // ignored, because the interface leaves it open. The shadows are clear in
    // both cases, so only the overrun flag of the earlier traffic can show.
    u_ring.raise(u_ring.CAPTURE);
    u_ring.exchange(rings[1], status);
    overrun_seen = status[OVERRUN];
    care = '1;
    care[OVERRUN] = 1'b0;
    check_ring("capture right after ring_rst_n", status, '0, care);
    if (overrun_seen)
      $display("[%0t] that capture acted and read the overrun", $time);
    else
      $display("[%0t] that capture showed no overrun", $time);

    wait_stream_end();
    drain();
    u_reports.finish_segment(0);

    // reset the ring right after an update acts
    fork
      u_ring.issue(u_ring.UPDATE);
      begin
        @(negedge ring_clk);
        repeat (3) @(posedge ring_clk);
        #2.1 ring_rst_n = 1'b0;
        $display("[%0t] ring_rst_n asserted right after the update", $time);
      end
    join
    u_ring.idle(10);
    ring_rst_n = 1'b1;
    u_ring.idle(COMMAND_WAIT);
    stream();
    drain();
    u_reports.finish_segment(1);

    // check for no spurious update and exactly one overrun readout
    final_status = STATUS_UNDERRUN | (overrun_seen ? STATUS_CLEAR : STATUS_OVERRUN);
    u_ring.read(rings[1], status);
    check_ring("status after ring_rst_n", status, readback('0, final_status), '1);
  endtask

  task automatic run_update();
    ring_vector_t status;
    ring_vector_t unused;
    ring_vector_t contents;
    ring_vector_t spine_mask;
    int received;

    // refuse an update with two equal bases
    u_ring.write(rings[0]);
    u_ring.exchange(rings[1], unused);
    contents = rings[1];
    start_stream();
    wait_marker(1);
    u_ring.issue(u_ring.UPDATE);

    // Refuse one other duplicate pair at a time. Only the spine segment is
    // shifted in, and the partitions keep the ring's older bits.
    spine_mask = '0;
    spine_mask[SPINE_BITS-1:0] = '1;
    for (int i = 4; i < 16 && rings[i] !== '1; i++) begin
      u_ring.shift_low(rings[i], SPINE_BITS);
      contents = (contents << SPINE_BITS) | (rings[i] & spine_mask);
      u_ring.issue(u_ring.UPDATE);
      $display("[%0t] update with one duplicate pair issued", $time);
    end
    u_ring.read(rings[2], status);
    check_ring("status after the refused updates", status, readback(contents, STATUS_UPDATE_REFUSED), '1);

    // Update as the first report of a readout arrives, so that the new
    // configuration is accepted while that readout is on the bin bus. A
    // partition that applied it before bin_load would change the later bins.
    wait_marker(2);
    received = u_reports.received;
    wait (u_reports.received > received);
    u_ring.raise(u_ring.UPDATE);
    $display("[%0t] update issued within a readout", $time);

    // update in the middle of a block, with the next one in flight
    u_ring.exchange(rings[3], unused);
    wait_marker(3);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] update issued with a block in flight", $time);
    wait_stream_end();
    drain();
    u_reports.finish_segment(0);
    u_ring.read(rings[3], status);
    check_ring("status after the accepted updates", status, readback(rings[3], STATUS_UNDERRUN), '1);
  endtask

  task automatic run_ready();
    ring_vector_t status;

    u_ring.write(rings[0]);
    u_reports.ready_mode = u_reports.READY_RANDOM;
    start_stream();
    wait_marker(1);
    u_reports.ready_mode = u_reports.READY_STRETCH;
    wait_stream_end();
    u_reports.ready_mode = u_reports.READY_RANDOM;
    drain(3 * DRAIN_CYCLES);
    u_reports.finish_segment(0);
    $display("[%0t] %0d cycles with a report offered and not taken", $time, u_reports.stalls);
    if (u_reports.stalls < 1000)
      error("report_ready held back too few reports to test the port");
    u_reports.ready_mode = u_reports.READY_HIGH;
    u_ring.read(rings[0], status);
    check_ring("status after back-pressure", status, readback(rings[0], STATUS_UNDERRUN), '1);
  endtask

  task automatic run_queue();
    ring_vector_t status;
    ring_vector_t unused;
    ring_vector_t expected;
    int received [PARTITIONS];
    int dropped;

    u_ring.write(rings[0]);
    stream();
    drain();
    u_reports.finish_segment(0);
    u_ring.read(rings[1], status);
    check_ring("status after full queues", status, readback(rings[0], STATUS_UNDERRUN), '1);

    // cut a block with BIST, so that the queues resume at other entries
    u_ring.issue(u_ring.UPDATE);
    u_ring.exchange(rings[2], unused);
    start_stream();
    wait_marker(1);
    u_ring.issue(u_ring.UPDATE);
    wait_stream_end();
    drain(2500);
    u_ring.read(rings[3], status);
    check_ring("status after BIST in a block", status, readback(rings[2], STATUS_BIST_DONE), '1);

    // flood the report path, with every nonzero accumulator a hit
    received = u_reports.received_from;
    u_reports.keep_order = 1'b0;
    u_ring.issue(u_ring.UPDATE);
    stream();
    drain();
    u_reports.finish_segment(1);

    // count every hit as reported or dropped
    expected = readback(rings[3], STATUS_UNDERRUN | STATUS_BIST_DONE);
    for (int p = 0; p < PARTITIONS; p++) begin
      received[p] = u_reports.received_from[p] - received[p];
      dropped = u_reports.hits(p, 1) - received[p];
      $display("[%0t] %s: %0d hits, %0d reported, %0d dropped", $time, PARTITION_NAMES[p], u_reports.hits(p, 1), received[p], dropped);
      if (received[p] == 0 || dropped <= 0)
        error($sformatf("%s reported or dropped no hit, so the flood proves nothing", PARTITION_NAMES[p]));
      for (int i = 0; i < 16; i++)
        expected[partition_offset(p) + DROP_COUNT + i] = dropped[i];
    end
    u_ring.read(rings[3], status);
    check_ring("drop counts after the flood", status, expected, '1);
  endtask

  // One pass of March C- (10N) over 64 rows with two backgrounds, at 1 GHz
  localparam int MARCH_NS = 2 * 10 * 64;

  task automatic run_bist_idle();
    ring_vector_t status;

    // run BIST from reset with no samples at all
    // The march starts a few cycles after the ring update, and the figures give the window of the
    // power run under BIST.
    u_ring.write(rings[0]);
    $display("FIGURE bist_start_ns %0d", $time);
    $display("FIGURE bist_end_ns %0d", $time + MARCH_NS);
    u_ring.read(rings[1], status);
    check_ring("status while BIST runs", status, readback(rings[0], STATUS_BUSY | STATUS_BIST_RUNNING), '1);

    // offer samples to an engine that has no configuration
    start_stream();
    u_ring.read(rings[1], status);
    check_ring("status after BIST", status, readback(rings[0], STATUS_BIST_DONE), '1);
    wait_stream_end();

    // configure it
    u_ring.issue(u_ring.UPDATE);
    stream();
    drain();
    u_reports.finish_segment(1);
  endtask

  task automatic run_bist_traffic();
    ring_vector_t status;
    ring_vector_t unused;

    u_ring.write(rings[0]);
    u_ring.exchange(rings[1], unused);
    start_stream();
    wait_marker(1);
    u_ring.issue(u_ring.UPDATE);
    wait_stream_end();
    drain(2500);
    u_ring.read(rings[0], status);
    check_ring("status after BIST in traffic", status, readback(rings[1], STATUS_BIST_DONE), '1);
    u_reports.finish_segment(0);

    // restart the traffic after BIST
    stream();
    drain();
    u_reports.finish_segment(1);
  endtask

  // Release 2.0.1: the same BIST update is raised again while BIST runs. The
  // spine refuses it and the running BIST goes on to its own end, so the
  // capture just after that end reads update_refused beside the results.
  // That capture clears the flag, which the read after the restarted traffic
  // shows with every other status bit.
  task automatic run_bist_refused();
    ring_vector_t status;
    ring_vector_t unused;

    u_ring.write(rings[0]);
    u_ring.exchange(rings[1], unused);
    start_stream();
    wait_marker(1);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] BIST update issued", $time);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] the same BIST update issued while BIST runs", $time);
    u_ring.idle(REFUSED_CAPTURE_RING_CYCLES);
    u_ring.read(rings[1], status);
    check_ring("status at the end of BIST", status, readback(rings[1], STATUS_BIST_DONE | STATUS_UPDATE_REFUSED), '1);
    wait_stream_end();
    u_reports.finish_segment(0);

    // restart the traffic after BIST
    stream();
    drain();
    u_reports.finish_segment(1);
    u_ring.read(rings[1], status);
    check_ring("status after the restarted traffic", status, readback(rings[1], STATUS_BIST_DONE | STATUS_UNDERRUN), '1);
  endtask

  task automatic run_bist_stuck();
    ring_vector_t status;
    ring_vector_t expected;
    string name;
    string unit;
    int macro;
    int dot;

    // name the failing macro as PARTITION.BANK or spine.INDEX, or the same
    // bank of every partition as all.BANK
    if (!$value$plusargs("expect_fail=%s", name))
      name = "";
    dot = -1;
    for (int i = 0; i < name.len(); i++)
      if (name[i] == ".")
        dot = i;
    if (dot < 1) begin
      error($sformatf("+expect_fail=%s does not name a macro as PARTITION.BANK, all.BANK or spine.INDEX", name));
      return;
    end
    unit = name.substr(0, dot - 1);
    macro = name.substr(dot + 1, name.len() - 1).atoi();
    expected = readback(rings[0], STATUS_BIST_DONE | STATUS_BIST_FAIL);
    if (unit == "spine")
      expected[SPINE_MACRO_FAIL + macro] = 1'b1;
    for (int p = 0; p < PARTITIONS; p++)
      if (unit == PARTITION_NAMES[p] || unit == "all")
        expected[partition_offset(p) + BANK_FAIL + macro] = 1'b1;
    if (expected == readback(rings[0], STATUS_BIST_DONE | STATUS_BIST_FAIL))
      error($sformatf("+expect_fail=%s names no macro", name));
    $display("[%0t] expecting exactly the fail bits of %s", $time, name);

    u_ring.write(rings[0]);
    u_ring.idle(250);
    u_ring.read(rings[0], status);
    check_ring("status after BIST with a stuck bit", status, expected, '1);
  endtask

  task automatic run_underrun();
    ring_vector_t status;

    // read the overrun and underrun flags, then read them clear
    u_ring.write(rings[0]);
    start_stream();
    wait_marker(1);
    u_ring.read(rings[0], status);
    check_ring("status after overrun and gap", status, readback(rings[0], STATUS_OVERRUN | STATUS_UNDERRUN), '1);
    wait_marker(2);
    u_ring.read(rings[0], status);
    check_ring("status read again", status, readback(rings[0], STATUS_CLEAR), '1);
    wait_stream_end();
    drain();
    u_reports.finish_segment(0);
  endtask

  task automatic run_drops();
    ring_vector_t status;
    ring_vector_t expected;
    int dropped;

    // hold every report back while the engine runs
    u_ring.write(rings[0]);
    u_reports.keep_order = 1'b0;
    u_reports.ready_mode = u_reports.READY_LOW;
    stream();
    u_reports.ready_mode = u_reports.READY_HIGH;
    drain();
    u_reports.finish_segment(0);

    // count every hit as reported or dropped
    expected = readback(rings[0], STATUS_UNDERRUN);
    for (int p = 0; p < PARTITIONS; p++) begin
      dropped = u_reports.hits(p, 0) - u_reports.received_from[p];
      $display("[%0t] %s: %0d hits, %0d reported, %0d dropped", $time, PARTITION_NAMES[p], u_reports.hits(p, 0), u_reports.received_from[p], dropped);
      if (dropped <= 0)
        error($sformatf("%s dropped no hit, so the test proves nothing", PARTITION_NAMES[p]));
      for (int i = 0; i < 16; i++)
        expected[partition_offset(p) + DROP_COUNT + i] = dropped[i];
    end
    u_ring.read(rings[1], status);
    check_ring("drop counts", status, expected, '1);

    // Drop more than 65,535 hits in every partition with report_ready low.
    // Raise it only once the last bins have passed, so that only hits of the
    // first readout can still be reported.
    u_reports.ready_mode = u_reports.READY_LOW;
    u_ring.issue(u_ring.UPDATE);
    stream();
    drain();
    u_reports.ready_mode = u_reports.READY_HIGH;
    drain();
    u_reports.finish_segment(1);
    expected = readback(rings[1], STATUS_UNDERRUN);
    for (int p = 0; p < PARTITIONS; p++)
      expected[partition_offset(p) + DROP_COUNT +: 16] = '1;
    u_ring.read(rings[1], status);
    check_ring("saturated drop counts", status, expected, '1);
  endtask

  // Threshold 0 keeps a partition quiet (release 1.1). Print each
  // partition's reports against the case, and fail a partition whose
  // threshold is not 0 and that the case gives no report.
  task automatic count_reports(ring_vector_t configuration);
    longint threshold;
    for (int p = 0; p < PARTITIONS; p++) begin
      threshold = field_value(configuration, partition_offset(p) + 12 * HYPOTHESES);
      $display("[%0t] %s: threshold %0d, %0d reports of %0d expected", $time, PARTITION_NAMES[p], threshold,
               u_reports.received_from[p], u_reports.hits(p, 0));
      if (threshold != 0 && u_reports.hits(p, 0) == 0)
        error($sformatf("%s has no report in the case, so its threshold is not tested", PARTITION_NAMES[p]));
    end
  endtask

  // one configuration for the whole stream; every drop count must stay 0
  task automatic run_steady();
    ring_vector_t status;

    u_ring.write(rings[0]);
    stream();
    drain();
    u_reports.finish_segment(0);
    count_reports(rings[0]);
    u_ring.read(rings[0], status);
    check_ring("drop counts after the stream", status, readback(rings[0], STATUS_UNDERRUN), '1);
  endtask

  // The second configuration changes the threshold of u_accum_ne to or from
  // 0. It waits in the ring and is updated at marker 1, in mid-traffic, so a
  // block soon after starts its dwell with bin_load.
  task automatic run_threshold_switch();
    ring_vector_t status;
    ring_vector_t unused;

    u_ring.write(rings[0]);
    u_ring.exchange(rings[1], unused);
    start_stream();
    wait_marker(1);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] update issued in mid-traffic", $time);
    wait_stream_end();
    drain();
    u_reports.finish_segment(0);
    count_reports(rings[1]);
    u_ring.read(rings[1], status);
    check_ring("drop counts after the update", status, readback(rings[1], STATUS_UNDERRUN), '1);
  endtask

  // threshold_zero: the switch in mid-traffic, then segment 1 with
  // report_ready held low. There the bench updates to the first
  // configuration while the engine is idle and to the second at marker 2.
  // u_accum_ne's hits before the update fill its report path, so its hit
  // registers are full at its first quiet readout, where no drop may count.
  // Each partition's drop count must equal its hits less its reports.
  task automatic run_threshold_zero();
    ring_vector_t status;
    ring_vector_t unused;
    ring_vector_t expected;
    int reported [PARTITIONS];
    int dropped;

    run_threshold_switch();
    for (int p = 0; p < PARTITIONS; p++)
      reported[p] = u_reports.received_from[p];
    u_reports.keep_order = 1'b0;
    u_ring.write(rings[0]);
    u_ring.exchange(rings[1], unused);
    u_reports.ready_mode = u_reports.READY_LOW;
    start_stream();
    wait_marker(2);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] update issued with report_ready held low", $time);
    wait_stream_end();
    drain();
    u_reports.ready_mode = u_reports.READY_HIGH;
    drain();
    u_reports.finish_segment(1);
    expected = readback(rings[1], STATUS_UNDERRUN);
    for (int p = 0; p < PARTITIONS; p++) begin
      dropped = u_reports.hits(p, 1) - (u_reports.received_from[p] - reported[p]);
      $display("[%0t] %s, report_ready held: %0d hits, %0d reported, %0d dropped", $time, PARTITION_NAMES[p],
               u_reports.hits(p, 1), u_reports.received_from[p] - reported[p], dropped);
      if (p == QUIET_PARTITION && dropped <= 0)
        error("ne dropped no hit with report_ready held, so its hit registers were not shown full");
      for (int i = 0; i < 16; i++)
        expected[partition_offset(p) + DROP_COUNT + i] = dropped[i];
    end
    u_ring.read(rings[1], status);
    check_ring("drop counts with report_ready held", status, expected, '1);
  endtask

  // The first update of threshold_restore meets the first block's bin_load in
  // u_accum_ne: the spine accepts it just after that block has started, so
  // the partition's config_accept arrives with the block's first bin, and the
  // spine applies it at the next block. The stream starts MEET_PHASE clk
  // cycles after a falling ring_clk edge, and the update is raised
  // MEET_RING_CYCLES ring_clk cycles later. The reports cannot show the
  // meeting: the spine's own bin_load at the second block replaces the
  // working configuration before any readout is reported. Branch coverage of
  // accum_config and the threshold_flag assertion, which a flag that ignores
  // the meeting breaks (tests/mutants/meet.patch), show it.
  task automatic run_threshold_meet();
    ring_vector_t status;
    ring_vector_t unused;

    u_ring.write(rings[0]);
    u_ring.exchange(rings[1], unused);
    @(negedge ring_clk);
    repeat (MEET_PHASE) @(negedge clk);
    start_stream();
    u_ring.idle(MEET_RING_CYCLES);
    u_ring.raise(u_ring.UPDATE);
    $display("[%0t] update raised to meet the first bin_load", $time);
    u_ring.exchange(rings[2], unused);
    wait_marker(1);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] update issued in mid-traffic", $time);
    wait_stream_end();
    drain();
    u_reports.finish_segment(0);
    count_reports(rings[2]);
    u_ring.read(rings[2], status);
    check_ring("drop counts after the updates", status, readback(rings[2], STATUS_UNDERRUN), '1);
  endtask

  // shift_switch: updates between two power shifts at markers 1 to 6, each
  // taken by the block in flight. After the underrun one update applies at
  // once, and the next comes at marker 7 with block 0 of the restart in flight.
  task automatic run_shift_switch();
    ring_vector_t status;
    ring_vector_t unused;
    int update;

    // switch back and forth in mid-traffic
    u_ring.write(rings[0]);
    start_stream();
    for (update = 1; update <= 6; update++) begin
      u_ring.exchange(rings[update % 2], unused);
      wait_marker(update);
      u_ring.issue(u_ring.UPDATE);
      $display("[%0t] update %0d to power_shift %0d issued", $time, update, rings[update % 2][84:80]);
    end
    wait_stream_end();
    drain();
    u_reports.finish_segment(0);

    // update with no block in flight
    u_ring.exchange(rings[1], unused);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] update to power_shift %0d issued with no block in flight", $time, rings[1][84:80]);
    stream();
    drain();
    u_reports.finish_segment(1);

    // update with the first block of the restart in flight
    u_ring.exchange(rings[0], unused);
    start_stream();
    wait_marker(7);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] update to power_shift %0d issued with block 0 in flight", $time, rings[0][84:80]);
    wait_stream_end();
    drain();
    u_reports.finish_segment(2);
    u_ring.read(rings[0], status);
    check_ring("status after the shift updates", status, readback(rings[0], STATUS_UNDERRUN), '1);
  endtask

  // run one test
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_slot = 0;
    playing = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("[%0t] test %s", $time, test);
    if (acq_pkg::HYPOTHESES != HYPOTHESES)
      error($sformatf("the cases are written for %0d hypotheses, the design has %0d", HYPOTHESES, acq_pkg::HYPOTHESES));
    load_case(test);
    power_on_reset();

    case (test)
      "workload": run_workload();
      "clk_reset": run_clk_reset();
      "ring_reset": run_ring_reset();
      "update": run_update();
      "ready": run_ready();
      "queue": run_queue();
      "bist_idle": run_bist_idle();
      "bist_traffic": run_bist_traffic();
      "bist_stuck": run_bist_stuck();
      "bist_refused": run_bist_refused();
      "underrun": run_underrun();
      "underrun_load": run_steady();
      "underrun_update": run_threshold_switch();
      "drops": run_drops();
      "threshold_zero": run_threshold_zero();
      "threshold_restore": run_threshold_meet();
      "saturated": run_steady();
      "threshold_one": run_steady();
      "shift_switch": run_shift_switch();
      default: error($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
