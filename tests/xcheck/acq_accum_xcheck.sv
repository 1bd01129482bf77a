// Partition reset X check

module acq_accum_xcheck;

  import acq_pkg::*;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int RESET_RING_CYCLES = 16;
  localparam int CHECK_CYCLES = 500;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic                          bist_fail;
  logic                          report_valid;
  logic [PART_REPORT_WIDTH-1:0]  report_data;
  logic                          ring_out;
  logic [ACCUM_SCAN_CHAINS-1:0]  scan_out;

  // The ring clock starts a third of a period late, so that its edges never meet the main clock's.
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(RING_PERIOD_NS / 3);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // Every input other than the resets is held at a defined, idle value
  acq_accum dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bin_valid(1'b0),
    .bin_index('0),
    .bin_block('0),
    .bin_power('0),
    .bin_load(1'b0),
    .config_accept(1'b0),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address('0),
    .bist_background('0),
    .bist_fail(bist_fail),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int unknowns;
  int checked;

  // Count an unknown output, and describe the first few
  task automatic check_known(input string name, input logic [127:0] value, input int cycle);
    checked++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS)
        $error("cycle %0d after reset: %s is unknown (%h)", cycle, name, value);
    end
  endtask

  initial begin
    unknowns = 0;
    checked = 0;
    $display("xcheck: acq_accum, both resets asserted for %0d ring clock cycles", RESET_RING_CYCLES);

    // Release both resets away from their clock edges
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released at %.1f ns, checking %0d cycles", $realtime, CHECK_CYCLES);

    // Check every output once a cycle, between clock edges
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_known("report_valid", report_valid, cycle);
      check_known("bist_fail", bist_fail, cycle);
      check_known("ring_out", ring_out, cycle);
      check_known("scan_out", scan_out, cycle);
      if (report_valid === 1'b1)
        check_known("report_data", report_data, cycle);
      if (cycle % 100 == 0)
        $display("xcheck: %0d cycles, %0d unknown outputs so far", cycle, unknowns);
    end

    if (unknowns == 0)
      $display("XCHECK PASS: acq_accum, %0d output checks in %0d cycles after reset, none unknown", checked, CHECK_CYCLES);
    else
      $display("XCHECK FAIL: acq_accum, %0d of %0d output checks unknown", unknowns, checked);
    $finish;
  end

endmodule
