// Memory BIST on the final netlists

`timescale 1ns/1ps

module bist_netlist_tb;
  import top_bench_pkg::*;
  import macro_march_pkg::*;

  // spine status words, bits 107:96 of the ring
  localparam logic [11:0] STATUS_BIST_DONE = 12'h020;
  localparam logic [11:0] STATUS_BIST_FAIL = 12'h040;

  // The ring clock runs at 10.014 ns (99.86 MHz) and starts 3.307 ns after clk, so its edges
  // walk across the clk cycle and the two clocks never hold one phase.
  localparam real CLK_HALF_NS = 0.5;
  localparam real RING_HALF_NS = 5.007;
  localparam real RING_PHASE_NS = 3.307;
  localparam real WATCHDOG_NS = 150000.0;
  localparam int DRAIN_CYCLES = 1500;
  localparam int DONE_POLLS = 4;
  localparam int POLL_CYCLES = 200;
  localparam int BANKS = 8;
  localparam int SPINE_MACROS = 4;
  localparam int MACROS = PARTITIONS * BANKS + SPINE_MACROS;

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic port_clk;
  logic port_ring_clk;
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

  real clk_latency_ns;
  real ring_clk_latency_ns;
  string stuck;
  string expect_fail;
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

  // Drive and sample the ports on copies of the clocks delayed by the mean clock arrival at the
  // port registers, which is where the port budgets count from. Without delays both are zero.
  top_sample_source u_samples (
    .clk(port_clk),
    .sample_valid(sample_valid),
    .sample_data(sample_data)
  );

  top_ring_driver u_ring (
    .ring_clk(port_ring_clk),
    .ring_out(ring_out),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update)
  );

  top_report_scoreboard u_reports (
    .clk(port_clk),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready)
  );

  // follow every register file model
  bind fakeregfile_64x64 macro_march_probe #(.ROWS(64), .WIDTH(64), .ADDRESS_WIDTH(6)) u_march_probe (.*);
  bind fakeregfile_32x46 macro_march_probe #(.ROWS(32), .WIDTH(46), .ADDRESS_WIDTH(5)) u_march_probe (.*);

  // clocks
  initial begin
    clk_latency_ns = 0.0;
    ring_clk_latency_ns = 0.0;
    void'($value$plusargs("clk_latency_ns=%f", clk_latency_ns));
    void'($value$plusargs("ring_clk_latency_ns=%f", ring_clk_latency_ns));
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always @(clk) begin
    if (clk_latency_ns == 0.0)
      port_clk = clk;
    else
      port_clk <= #(clk_latency_ns) clk;
  end

  always @(ring_clk) begin
    if (ring_clk_latency_ns == 0.0)
      port_ring_clk = ring_clk;
    else
      port_ring_clk <= #(ring_clk_latency_ns) ring_clk;
  end

  // stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    error($sformatf("watchdog: test %s still running at %0t", test, $time));
    finish();
  end

  function automatic void finish();
    $display("[%0t] test %s: %0d reports received, %0d errors", $time, test, u_reports.received, errors);
    if (errors == 0) begin
      $display("BIST NETLIST PASS: test %s, %0d register files", test, MACROS);
    end else begin
      $display("BIST NETLIST FAIL: test %s, %0d errors", test, errors);
      $error("BIST netlist run failed");
    end
    $finish;
  endfunction

  // take each segment's configuration from a vector, with the given spine status and every
  // partition status bit clear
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

  function automatic void check_ring(string what, ring_vector_t got, ring_vector_t expected);
    string last;
    int mismatches;
    last = "";
    mismatches = 0;
    for (int i = RING_BITS - 1; i >= 0; i--) begin
      if (got[i] !== expected[i]) begin
        if (field_name(i) != last)
          error($sformatf("%s: %s reads %b at bit %0d, expected %b", what, field_name(i), got[i], i, expected[i]));
        last = field_name(i);
        mismatches++;
      end
    end
    if (mismatches == 0)
      $display("[%0t] %s: ring readback as expected", $time, what);
  endfunction

  // list the fail bits that are set
  function automatic string fail_bits(ring_vector_t status);
    string text;
    string name;
    text = "";
    for (int i = 0; i < RING_BITS; i++) begin
      name = field_name(i);
      if ((i == BIST_FAIL || contains(name, "macro_fail") || contains(name, "bank_fail")) && status[i] !== 1'b0)
        text = {text, " ", name};
    end
    return text == "" ? " none" : text;
  endfunction

  // Set the fail bits of a list of macros, each PARTITION.BANK or spine.INDEX, in a ring vector.
  function automatic void set_fail_bits(inout ring_vector_t value, input string list);
    string name;
    string unit;
    int index;
    int dot;
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list[i] != ",")
        continue;
      name = list.substr(start, i - 1);
      start = i + 1;
      dot = -1;
      for (int j = 0; j < name.len(); j++)
        if (name[j] == ".")
          dot = j;
      index = (dot > 0) ? name.substr(dot + 1, name.len() - 1).atoi() : -1;
      unit = (dot > 0) ? name.substr(0, dot - 1) : "";
      if (unit == "spine" && index >= 0 && index < SPINE_MACROS) begin
        value[SPINE_MACRO_FAIL + index] = 1'b1;
        continue;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        if (unit == PARTITION_NAMES[p] && index >= 0 && index < BANKS) begin
          value[partition_offset(p) + BANK_FAIL + index] = 1'b1;
          unit = "";
        end
      end
      if (unit != "")
        error($sformatf("'%s' names no register file (PARTITION.BANK or spine.INDEX)", name));
    end
  endfunction

  // sequencing

  task automatic load_case(string name);
    for (int i = 0; i < 16; i++)
      rings[i] = '1;
    u_samples.load($sformatf("tests/cases/top_%s_stimulus.hex", name));
    u_reports.load($sformatf("tests/cases/top_%s_reports.hex", name));
    $readmemh($sformatf("tests/cases/top_%s_ring.hex", name), rings);
    if (rings[0] === '1)
      error($sformatf("no ring vectors for case %s", name));
    $display("[%0t] case %s: %0d expected reports loaded", $time, name, u_reports.count);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (20) @(posedge port_clk);
    #(0.3) rst_n = 1'b1;
    repeat (10) @(posedge port_ring_clk);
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

  task automatic wait_stream_end();
    wait (!playing);
    $display("[%0t] stream segment ends, %0d samples offered", $time, u_samples.offered);
  endtask

  // Read the status over the ring until BIST reports done, as software polls it. Wait 2 us before
  // each read, which covers the drain and the 1.3 us march, because a read alone takes 7.4 us of
  // simulated time.
  task automatic wait_bist_done(input ring_vector_t shift_in, output ring_vector_t status);
    for (int poll = 1; poll <= DONE_POLLS; poll++) begin
      u_ring.idle(POLL_CYCLES);
      u_ring.read(shift_in, status);
      $display("[%0t] status read %0d: bist_running %b, bist_done %b, fail bits%s", $time, poll,
        status[BIST_RUNNING], status[BIST_DONE], fail_bits(status));
      if (status[BIST_DONE] === 1'b1 && status[BIST_RUNNING] === 1'b0)
        return;
    end
    error($sformatf("BIST not done after %0d status reads", DONE_POLLS));
  endtask

  // tests

  // Configure, start BIST over the ring in traffic, and resume the stream afterwards with no new
  // update. The BIST vector carries other configuration fields, so a load from it would show.
  task automatic run_pass();
    ring_vector_t status;
    ring_vector_t unused;
    int received;

    load_case("bist_traffic");
    power_on_reset();
    u_ring.write(rings[0]);
    $display("[%0t] configuration written and updated", $time);
    u_ring.exchange(rings[1], unused);
    $display("[%0t] BIST vector shifted in", $time);
    start_stream();
    wait (u_samples.marker >= 1);
    u_ring.issue(u_ring.UPDATE);
    $display("[%0t] BIST started by ring_update at slot %0d", $time, u_samples.slots);
    wait_stream_end();
    wait_bist_done(rings[1], status);
    check_ring("status after BIST", status, readback(rings[1], STATUS_BIST_DONE));
    u_reports.finish_segment(0);

    // resume with the configuration kept
    received = u_reports.received;
    start_stream();
    wait_stream_end();
    repeat (DRAIN_CYCLES) @(posedge port_clk);
    u_reports.finish_segment(1);
    received = u_reports.received - received;
    $display("[%0t] %0d reports after BIST", $time, received);
    if (received == 0)
      error("no report came out after BIST");
  endtask

  // Start BIST from reset with stuck bits planted, and read back exactly the expected fail bits.
  task automatic run_stuck();
    ring_vector_t status;
    ring_vector_t expected;

    load_case("bist_stuck");
    expected = readback(rings[0], STATUS_BIST_DONE | STATUS_BIST_FAIL);
    set_fail_bits(expected, expect_fail);
    $display("[%0t] stuck bits in %s, expecting exactly the fail bits of %s", $time, stuck, expect_fail);
    power_on_reset();
    u_ring.write(rings[0]);
    $display("[%0t] BIST started by ring_update", $time);
    wait_bist_done(rings[0], status);
    check_ring("status after BIST with stuck bits", status, expected);
  endtask

  // Every register file must have seen one whole March C- in order, which is five writes and
  // five reads of each row in each of the two backgrounds.
  task automatic check_macros();
    string names [$];
    int complete;
    for (int p = 0; p < PARTITIONS; p++)
      for (int b = 0; b < BANKS; b++)
        names.push_back($sformatf("%s.%0d", PARTITION_NAMES[p], b));
    for (int s = 0; s < SPINE_MACROS; s++)
      names.push_back($sformatf("spine.%0d", s));
    foreach (unnamed[i])
      error($sformatf("register file model at %s belongs to no fail bit", unnamed[i]));
    foreach (repeated[i])
      error($sformatf("two register file models are named %s", repeated[i]));
    if (records.size() != MACROS)
      error($sformatf("%0d register file models found, expected %0d", records.size(), MACROS));
    complete = 0;
    $display("  macro  rows  writes  reads  expected  marches  all reads  all writes  path");
    foreach (names[i]) begin
      macro_record record;
      int expected;
      if (!records.exists(names[i])) begin
        error($sformatf("no register file model found for %s", names[i]));
        continue;
      end
      record = records[names[i]];
      expected = 2 * 5 * record.rows;
      $display("%7s %5d %7d %6d %9d %8d %10d %11d  %s", record.name, record.rows, record.complete_writes,
        record.complete_reads, expected, record.marches, record.total_reads, record.total_writes, record.path);
      if (record.marches != 1)
        error($sformatf("%s saw %0d whole marches, expected 1 (furthest run %0d of %0d operations)", record.name,
          record.marches, record.best_progress, record.march_length));
      else if (record.complete_writes != expected || record.complete_reads != expected)
        error($sformatf("%s: march of %0d writes and %0d reads, expected %0d of each", record.name,
          record.complete_writes, record.complete_reads, expected));
      else
        complete++;
    end
    $display("[%0t] %0d of %0d register files saw the whole march", $time, complete, MACROS);
  endtask

  // run one test
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    next_slot = 0;
    playing = 1'b0;
    if (!$value$plusargs("stuck=%s", stuck))
      stuck = "";
    if (!$value$plusargs("expect_fail=%s", expect_fail))
      expect_fail = stuck;
    test = (stuck == "") ? "pass" : "stuck";
    #0;
    $display("[%0t] test %s: clk 1.0 GHz, ring_clk %0.3f ns from %0.3f ns, port clocks %0.3f and %0.3f ns behind",
      $time, test, 2.0 * RING_HALF_NS, RING_PHASE_NS, clk_latency_ns, ring_clk_latency_ns);
    if (stuck == "")
      run_pass();
    else
      run_stuck();
    check_macros();
    finish();
  end

endmodule
