// Report merge testbench

`timescale 1ns/1ps

module report_merge_tb;

  import acq_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [PARTITIONS-1:0]                        partition_valid = '0;
  logic [PARTITIONS-1:0][PART_REPORT_WIDTH-1:0] partition_data = '0;
  logic [PARTITIONS-1:0]                        partition_ready;
  logic                                         report_valid;
  logic [TOP_REPORT_WIDTH-1:0]                  report_data;
  logic                                         report_ready = 1'b0;

  report_merge dut (
    .clk(clk),
    .rst_n(rst_n),
    .partition_valid(partition_valid),
    .partition_data(partition_data),
    .partition_ready(partition_ready),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready)
  );

  always #0.5 clk = !clk;

  // watchdog
  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  int errors = 0;
  int seed = 1;
  int ready_percent = 50;
  logic [PARTITIONS-1:0] sending = '0;
  logic [PARTITIONS-1:0] ready_pin = '0;
  logic [31:0] sequence_number [PARTITIONS];
  logic [PART_REPORT_WIDTH-1:0] expected [PARTITIONS][$];
  int sent [PARTITIONS];
  int received [PARTITIONS];
  int offered_cycles = 0;
  int taken_cycles = 0;
  logic held_valid = 1'b0;
  logic [TOP_REPORT_WIDTH-1:0] held_data;

  // Each partition registers report_ready at its pin and raises valid from its
  // output register only after a cycle with that copy high.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_pin <= '0;
      partition_valid <= '0;
    end else begin
      ready_pin <= partition_ready;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (ready_pin[p] && sending[p]) begin
          logic [PART_REPORT_WIDTH-1:0] word;
          word = {3'($urandom), 7'($urandom), sequence_number[p]};
          partition_valid[p] <= 1'b1;
          partition_data[p] <= word;
          expected[p].push_back(word);
          sequence_number[p] <= sequence_number[p] + 1;
          sent[p]++;
        end else begin
          partition_valid[p] <= 1'b0;
          partition_data[p] <= 'x;
        end
      end
    end
  end

  // the receiver toggles ready at random
  always @(posedge clk) begin
    report_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // check every word against its partition's queue, and that data hold
  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !(report_valid && report_data == held_data)) begin
        $display("ERROR report changed while not taken at %0t", $time);
        errors++;
      end
      held_valid <= report_valid && !report_ready;
      held_data <= report_data;
      if (report_valid)
        offered_cycles++;
      if (report_valid && report_ready) begin
        int p;
        taken_cycles++;
        p = int'(report_data[TOP_REPORT_WIDTH-1 -: 2]);
        if (expected[p].size() == 0) begin
          $display("ERROR unexpected word %h from partition %0d at %0t", report_data, p, $time);
          errors++;
        end else begin
          if (report_data[PART_REPORT_WIDTH-1:0] !== expected[p][0]) begin
            $display("ERROR partition %0d: got %h, expected %h at %0t", p, report_data[PART_REPORT_WIDTH-1:0], expected[p][0], $time);
            errors++;
          end
          void'(expected[p].pop_front());
        end
        received[p]++;
      end
    end else begin
      held_valid <= 1'b0;
    end
  end

  // no output and no ready once the reset has acted
  logic reset_acted = 1'b0;
  logic started = 1'b0;

  always @(posedge clk) reset_acted <= !rst_n;

  always @(negedge clk) begin
    if (!rst_n && reset_acted && (report_valid !== 1'b0 || partition_ready !== '0)) begin
      $display("ERROR port active in reset at %0t", $time);
      errors++;
    end
    if (rst_n && started && $isunknown({report_valid, report_data, partition_ready})) begin
      $display("ERROR unknown value at the ports at %0t", $time);
      errors++;
    end
  end

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size()) != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR words left after draining: %0d %0d %0d %0d", expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size());
      errors++;
    end
  endtask

  int start_count [PARTITIONS];
  int total_before;
  int taken_before;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($urandom(seed));
    for (int p = 0; p < PARTITIONS; p++) begin
      sequence_number[p] = 32'(p) << 24;
      sent[p] = 0;
      received[p] = 0;
    end
    $display("report_merge_tb: seed %0d, report_ready high %0d%% of cycles", seed, ready_percent);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;

    // all four partitions at full rate
    $display("step: four partitions at full rate");
    sending = '1;
    repeat (3000) @(negedge clk);
    sending = '0;
    drain(2000);
    for (int p = 0; p < PARTITIONS; p++)
      $display("partition %0d: %0d sent, %0d received", p, sent[p], received[p]);

    // one partition alone must keep the port busy whenever ready is high
    $display("step: one partition alone");
    taken_before = taken_cycles;
    for (int p = 0; p < PARTITIONS; p++)
      start_count[p] = received[p];
    sending = 4'b0100;
    repeat (2000) @(negedge clk);
    sending = '0;
    drain(2000);
    $display("partition 2 alone: %0d words in 2000 cycles", received[2] - start_count[2]);
    if (received[2] - start_count[2] < (2000 * ready_percent) / 100 - 200) begin
      $display("ERROR partition 2 alone is too slow");
      errors++;
    end

    // fair share with the port always ready
    $display("step: fair share");
    ready_percent = 100;
    repeat (4) @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++)
      start_count[p] = received[p];
    sending = '1;
    repeat (2000) @(negedge clk);
    sending = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (received[p] - start_count[p] < 470) begin
        $display("ERROR partition %0d got %0d of 2000 cycles", p, received[p] - start_count[p]);
        errors++;
      end
    end
    drain(2000);
    void'($value$plusargs("ready_percent=%d", ready_percent));

    // rst_n in mid-traffic, then a word in the first cycle after it
    $display("step: rst_n in mid-traffic");
    sending = '1;
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      expected[p].delete();
      sequence_number[p] = 32'(p) << 24 | 32'h00800000;
    end
    repeat (10) @(negedge clk);
    ready_percent = 100;
    rst_n = 1'b1;
    @(negedge clk);
    if (partition_ready !== '0) begin
      $display("ERROR ready before the FIFOs report it");
      errors++;
    end
    repeat (6) @(negedge clk);
    if (report_valid !== 1'b1) begin
      $display("ERROR no report 7 cycles after rst_n");
      errors++;
    end
    void'($value$plusargs("ready_percent=%d", ready_percent));
    repeat (1000) @(negedge clk);
    sending = '0;
    drain(2000);

    repeat (20) @(negedge clk);
    for (int p = 0; p < PARTITIONS; p++)
      $display("partition %0d: %0d sent, %0d received", p, sent[p], received[p]);
    $display("report_merge_tb: %0d words taken, %0d cycles offered, %0d errors", taken_cycles, offered_cycles, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
