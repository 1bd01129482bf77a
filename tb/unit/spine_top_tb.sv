// Top-level smoke testbench of the spine with its partitions

`timescale 1ns/1ps

module spine_top_tb;

  import acq_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam int TONE_BIN = 51;
  localparam int TONE_KEPT = 51;
  localparam int THRESHOLD = 10_000_000;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        ring_clk = 1'b0;
  logic                        ring_rst_n = 1'b0;
  logic                        sample_valid = 1'b0;
  logic [23:0]                 sample_data = '0;
  logic                        report_valid;
  logic [TOP_REPORT_WIDTH-1:0] report_data;
  logic                        report_ready = 1'b1;
  logic                        ring_in = 1'b0;
  logic                        ring_shift = 1'b0;
  logic                        ring_capture = 1'b0;
  logic                        ring_update = 1'b0;
  logic                        ring_out;
  logic [TOP_SCAN_CHAINS-1:0]  scan_out;

  logic [RING_BITS-1:0]        ring_vector;
  logic [RING_BITS-1:0]        ring_read;

  bit stuck = $test$plusargs("stuck_macro");
  int errors = 0;
  int cycle = 0;
  int reports = 0;
  int report_count [PARTITIONS][HYPOTHESES];

  always #0.5 clk = !clk;
  always #5.0 ring_clk = !ring_clk;
  always @(posedge clk) cycle <= cycle + 1;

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
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // complex tone, one sample every other cycle
  bit send = 1'b0;
  int sample_count = 0;

  always @(negedge clk) begin
    if (send && cycle % 2 == 0) begin
      real angle;
      angle = 2.0 * PI * TONE_BIN * sample_count / 256.0;
      sample_valid = 1'b1;
      sample_data = {12'($rtoi(1500.0 * $cos(angle))), 12'($rtoi(1500.0 * $sin(angle)))};
      sample_count++;
    end else begin
      sample_valid = 1'b0;
    end
  end

  // check every report
  always @(negedge clk) begin
    if (rst_n && report_valid && report_ready) begin
      int partition;
      int hypothesis;
      int index;
      longint sum;
      partition = int'(report_data[43:42]);
      hypothesis = int'(report_data[41:39]);
      index = int'(report_data[38:32]);
      sum = longint'(report_data[31:0]);
      reports++;
      if (index != TONE_KEPT || sum < 17_000_000 || sum > 19_000_000) begin
        $display("ERROR: report partition %0d hypothesis %0d bin %0d sum %0d", partition, hypothesis, index, sum);
        errors++;
      end else begin
        report_count[partition][hypothesis]++;
      end
    end
  end

  function automatic logic [RING_BITS-1:0] configuration(bit bist);
    logic [RING_BITS-1:0] vector;
    int bases [16] = '{2, 5, 7, 9, 11, 13, 6, 15, 17, 19, 21, 23, 25, 27, 29, 31};
    vector = '0;
    for (int c = 0; c < 16; c++)
      vector[5*c +: 5] = 5'(bases[c]);
    vector[84:80] = 5'd12;
    vector[94:85] = 10'd1;
    vector[95] = bist;
    for (int p = 0; p < PARTITIONS; p++)
      vector[SPINE_RING_BITS + p*ACCUM_RING_BITS + 12*HYPOTHESES +: 32] = 32'(THRESHOLD);
    return vector;
  endfunction

  // shift a vector in, most significant bit first, and collect what leaves
  task automatic ring_transfer(input logic [RING_BITS-1:0] vector_in, output logic [RING_BITS-1:0] vector_out);
    for (int i = 0; i < RING_BITS + 2; i++) begin
      @(negedge ring_clk);
      ring_shift = i < RING_BITS;
      ring_in = i < RING_BITS ? vector_in[RING_BITS - 1 - i] : 1'b0;
      if (i >= 2)
        vector_out[RING_BITS + 1 - i] = ring_out;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic ring_command(bit update);
    @(negedge ring_clk);
    ring_update = update;
    ring_capture = !update;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_capture = 1'b0;
    repeat (16) @(negedge ring_clk);
  endtask

  task automatic check_status(string label, int bit_index, bit value);
    if (ring_read[bit_index] !== value) begin
      $display("ERROR: %s: spine ring bit %0d is %b", label, bit_index, ring_read[bit_index]);
      errors++;
    end
  endtask

  initial begin
    $display("spine_top_tb: reset");
    repeat (10) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    // configure every segment and start the engine
    $display("spine_top_tb: configure");
    ring_vector = configuration(1'b0);
    ring_transfer(ring_vector, ring_read);
    ring_command(1'b1);
    ring_command(1'b0);
    ring_transfer(ring_vector, ring_read);
    if (ring_read[SPINE_CONFIG_BITS-1:0] !== ring_vector[SPINE_CONFIG_BITS-1:0]) begin
      $display("ERROR: spine shadow reads back wrong");
      errors++;
    end
    for (int p = 0; p < PARTITIONS; p++)
      if (ring_read[SPINE_RING_BITS + p*ACCUM_RING_BITS +: ACCUM_CONFIG_BITS] !==
          ring_vector[SPINE_RING_BITS + p*ACCUM_RING_BITS +: ACCUM_CONFIG_BITS]) begin
        $display("ERROR: partition %0d shadow reads back wrong", p);
        errors++;
      end
    check_status("configured", 96, 1'b0);
    check_status("configured busy", 97, 1'b0);

    // traffic for eight blocks
    $display("spine_top_tb: traffic");
    send = 1'b1;
    repeat (256 * 10) @(posedge clk);
    for (int p = 0; p < PARTITIONS; p++)
      for (int h = 0; h < HYPOTHESES; h++)
        if (report_count[p][h] < 2) begin
          $display("ERROR: partition %0d hypothesis %0d reported %0d times", p, h, report_count[p][h]);
          errors++;
        end
    $display("spine_top_tb: %0d reports", reports);

    // memory BIST in traffic
    $display("spine_top_tb: memory BIST");
    ring_transfer(configuration(1'b1), ring_read);
    ring_command(1'b1);
    repeat (2000) @(posedge clk);
    ring_command(1'b0);
    ring_transfer(ring_vector, ring_read);
    check_status("BIST done", 101, 1'b1);
    check_status("BIST fail", 102, stuck);
    check_status("overlap macro fail", 106, stuck);
    for (int b = 103; b < 106; b++)
      check_status("delay line macro fail", b, 1'b0);
    check_status("BIST running", 107, 1'b0);
    check_status("overrun", 99, 1'b0);
    reports = 0;
    repeat (256 * 10) @(posedge clk);
    $display("spine_top_tb: %0d reports after BIST", reports);
    if (reports == 0) begin
      $display("ERROR: no reports after BIST");
      errors++;
    end

    $display("spine_top_tb: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
