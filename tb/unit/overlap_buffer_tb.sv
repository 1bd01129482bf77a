// Sample input and overlap buffer testbench

`timescale 1ns/1ps

module overlap_buffer_tb;

  import acq_pkg::*;

  localparam int MAX_EPOCHS = 16;
  localparam int MAX_SAMPLES = 4096;
  localparam int FIRST_OFFSET = 262;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [23:0] sample_data = '0;
  logic        running = 1'b0;
  logic        word_valid;
  logic [47:0] word_data;
  logic        overrun;
  logic        underrun;
  logic        clear;
  logic [23:0] out_data;
  logic        out_first;
  logic        out_valid;
  logic        out_drop;
  logic        bist_fail;

  int cycle = 0;
  int errors = 0;
  int blocks_sent = 0;
  int blocks_dropped = 0;
  int drops_at_first = 0;
  int drops_later = 0;
  int overruns = 0;
  int cuts [] = '{256, 257, 258, 259, 333, 382, 383, 384, 385};
  int underruns = 0;

  // one epoch per run of samples between restarts
  int epoch_count = 0;
  int epoch_start [MAX_EPOCHS];
  int epoch_samples [MAX_EPOCHS];
  int epoch_complete [MAX_EPOCHS];
  int epoch_seen [MAX_EPOCHS];

  // block under check
  bit  block_open = 1'b0;
  int  block_time;
  int  block_epoch;
  int  block_number;
  bit  block_valid;
  bit  block_data_ok;
  int  block_bad_point;

  always #0.5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  assign clear = !running || underrun;

  sample_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .running(running),
    .word_valid(word_valid),
    .word_data(word_data),
    .overrun(overrun),
    .underrun(underrun)
  );

  overlap_buffer dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear(clear),
    .word_valid(word_valid),
    .word_data(word_data),
    .out_data(out_data),
    .out_first(out_first),
    .out_valid(out_valid),
    .out_drop(out_drop),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address(6'd0),
    .bist_background(2'd0),
    .bist_fail(bist_fail)
  );

  function automatic logic [23:0] sample_value(int epoch, int index);
    logic [11:0] i_part;
    logic [11:0] q_part;
    i_part = 12'(index);
    q_part = 12'(epoch * 37) ^ 12'(index * 5);
    return {i_part, q_part};
  endfunction

  // close the block under check
  task automatic close_block();
    bit complete;
    complete = (128 * block_number + 255) < epoch_samples[block_epoch];
    if (complete) begin
      if (!block_valid) begin
        $display("ERROR: complete block %0d of epoch %0d at cycle %0d dropped", block_number, block_epoch, block_time);
        errors++;
      end
      if (!block_data_ok) begin
        $display("ERROR: block %0d of epoch %0d has wrong data from point %0d", block_number, block_epoch, block_bad_point);
        errors++;
      end
      epoch_seen[block_epoch]++;
    end else if (block_valid) begin
      $display("ERROR: incomplete block %0d of epoch %0d at cycle %0d not dropped", block_number, block_epoch, block_time);
      errors++;
    end
    if (block_valid)
      blocks_sent++;
    else
      blocks_dropped++;
    block_open = 1'b0;
  endtask

  // check the stream at the middle of each cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (overrun)
        overruns++;
      if (underrun)
        underruns++;
      if (out_drop) begin
        if (!block_open) begin
          $display("ERROR: drop at cycle %0d with no block open", cycle);
          errors++;
        end
        if (block_valid)
          drops_later++;
        block_valid = 1'b0;
      end
      if (block_open && !out_first && cycle - block_time == 300)
        close_block();
      if (out_first) begin
        int found;
        found = 0;
        if (block_open && cycle - block_time < 256) begin
          $display("ERROR: first point at cycle %0d inside a block", cycle);
          errors++;
        end
        if (block_open)
          close_block();
        for (int e = 0; e < epoch_count; e++) begin
          int offset;
          offset = cycle - epoch_start[e] - FIRST_OFFSET;
          if (offset >= 0 && offset % 256 == 0 && 128 * (offset / 256) < epoch_samples[e]) begin
            block_epoch = e;
            block_number = offset / 256;
            found = 1;
          end
        end
        if (found == 0) begin
          $display("ERROR: first point at cycle %0d off the schedule", cycle);
          errors++;
        end else begin
          block_open = 1'b1;
          block_time = cycle;
          block_valid = out_valid;
          if (!out_valid)
            drops_at_first++;
          block_data_ok = 1'b1;
        end
      end
      if (block_open && cycle - block_time < 256) begin
        int index;
        index = 128 * block_number + cycle - block_time;
        if (index < epoch_samples[block_epoch] && out_data !== sample_value(block_epoch, index)) begin
          if (block_data_ok)
            block_bad_point = cycle - block_time;
          block_data_ok = 1'b0;
        end
      end
    end
  end

  // send a run of samples every other cycle, with one extra sample at overrun_at
  task automatic send_samples(int count, int overrun_at);
    int e;
    e = epoch_count;
    epoch_count++;
    epoch_samples[e] = 0;
    epoch_seen[e] = 0;
    epoch_complete[e] = count < 256 ? 0 : (count - 256) / 128 + 1;
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      if (i == 0)
        epoch_start[e] = cycle;
      sample_valid <= 1'b1;
      sample_data <= sample_value(e, i);
      epoch_samples[e] = i + 1;
      @(posedge clk);
      sample_valid <= i == overrun_at;
      sample_data <= 24'hbad000;
    end
    @(posedge clk);
    sample_valid <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    $display("overlap_buffer_tb: reset");
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    running <= 1'b1;
    idle(5);

    // steady stream
    $display("overlap_buffer_tb: steady stream of 6 blocks");
    send_samples(128 * 7, -1);
    idle(600);

    // a late sample at each critical place of block 1
    foreach (cuts[k]) begin
      $display("overlap_buffer_tb: underrun at sample %0d", cuts[k]);
      send_samples(cuts[k], -1);
      idle(3 + k % 3);
    end
    idle(600);

    // restart right after the late sample
    $display("overlap_buffer_tb: next sample one cycle late");
    send_samples(300, -1);
    send_samples(128 * 4, -1);
    idle(600);

    // extra samples between the expected ones
    $display("overlap_buffer_tb: overrun");
    send_samples(128 * 4, 300);
    idle(600);

    // engine stop in mid-block
    $display("overlap_buffer_tb: engine stop in mid-block");
    fork
      send_samples(128 * 3 + 50, -1);
      begin
        idle(2 * (128 * 3 + 50) - 40);
        running <= 1'b0;
      end
    join
    epoch_samples[epoch_count - 1] = 128 * 3 + 30;
    epoch_complete[epoch_count - 1] = 2;
    idle(20);
    running <= 1'b1;
    send_samples(128 * 3, -1);
    idle(600);

    // totals
    for (int e = 0; e < epoch_count; e++) begin
      if (epoch_seen[e] != epoch_complete[e]) begin
        $display("ERROR: epoch %0d sent %0d complete blocks, expected %0d", e, epoch_seen[e], epoch_complete[e]);
        errors++;
      end
    end
    if (overruns != 1) begin
      $display("ERROR: %0d overrun pulses, expected 1", overruns);
      errors++;
    end
    if (underruns != 14) begin
      $display("ERROR: %0d underrun pulses, expected 14", underruns);
      errors++;
    end
    $display("overlap_buffer_tb: %0d blocks sent, %0d dropped (%0d at the first point, %0d later)",
             blocks_sent, blocks_dropped, drops_at_first, drops_later);
    $display("overlap_buffer_tb: %0d overruns, %0d underruns, %0d errors", overruns, underruns, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
