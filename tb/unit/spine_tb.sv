// Spine data path and control testbench

`timescale 1ns/1ps

module spine_tb;

  import acq_pkg::*;

  localparam real PI = 3.14159265358979;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        sample_valid = 1'b0;
  logic [23:0] sample_data = '0;

  // ring side, driven as the ring segment would
  logic                         update_pulse = 1'b0;
  logic                         capture_pulse = 1'b0;
  logic [SPINE_CONFIG_BITS-1:0] shadow = '0;
  logic [SPINE_STATUS_BITS-1:1] status;

  // BIST controller side, driven by the bench or, in bist_refused, by the controller
  string test = "default";
  bit with_controller;
  logic bench_stop = 1'b0;
  logic engine_stop;
  logic bist_start;
  logic controller_stop;
  logic bist_running;
  logic bist_done;
  logic bist_fail;
  logic unused_finished;
  logic bist_enable;
  logic bist_write;
  logic bist_read;
  logic [5:0] bist_address;
  logic [1:0] bist_background;
  logic [3:0] partition_fail = 4'd0;

  assign engine_stop = with_controller ? controller_stop : bench_stop;

  // spine nets
  logic        word_valid;
  logic [47:0] word_data;
  logic        overrun;
  logic        underrun;
  logic        running;
  logic        restart;
  logic [23:0] stream_data;
  logic        stream_first;
  logic        stream_valid;
  logic        stream_drop;
  logic [23:0] window_data;
  logic        window_first;
  logic        window_valid;
  logic [39:0] fft_data;
  logic        fft_first;
  logic        fft_valid;
  logic [2:0]  fft_fail;
  logic        overlap_fail;
  logic        block_start;
  logic        in_flight;
  logic        apply;
  logic [79:0] pending_bases;
  logic [9:0]  pending_dwell_last;
  logic [4:0]  power_shift;
  logic        config_accept;
  logic        bin_valid;
  logic [6:0]  bin_index;
  logic [9:0]  bin_block;
  logic        bin_load;
  logic [23:0] bin_power;

  int cycle = 0;
  int errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  sample_input u_sample_input (
    .clk(clk), .rst_n(rst_n),
    .sample_valid(sample_valid), .sample_data(sample_data), .running(running),
    .word_valid(word_valid), .word_data(word_data), .overrun(overrun), .underrun(underrun)
  );

  overlap_buffer u_overlap_buffer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clear(restart),
    .word_valid(word_valid), .word_data(word_data),
    .out_data(stream_data), .out_first(stream_first), .out_valid(stream_valid), .out_drop(stream_drop),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_fail(overlap_fail)
  );

  window u_window (
    .clk(clk), .rst_n(rst_n),
    .in_data(stream_data), .in_first(stream_first), .in_valid(stream_valid),
    .out_data(window_data), .out_first(window_first), .out_valid(window_valid)
  );

  fft256 u_fft (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_data(window_data), .in_first(window_first), .in_valid(window_valid),
    .out_data(fft_data), .out_first(fft_first), .out_valid(fft_valid),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read), .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_fail(fft_fail)
  );

  power u_power (
    .clk(clk), .rst_n(rst_n), .in_data(fft_data), .power_shift(power_shift), .out_power(bin_power)
  );

  channel_select u_channel_select (
    .clk(clk), .rst_n(rst_n), .engine_stop(engine_stop), .start_dwell(restart),
    .stream_first(stream_first), .stream_valid(stream_valid), .stream_drop(stream_drop),
    .fft_first(fft_first), .fft_valid(fft_valid),
    .apply(apply), .pending_bases(pending_bases), .pending_dwell_last(pending_dwell_last),
    .block_start(block_start), .in_flight(in_flight),
    .bin_valid(bin_valid), .bin_index(bin_index), .bin_block(bin_block), .bin_load(bin_load)
  );

  spine_control u_spine_control (
    .clk(clk), .rst_n(rst_n),
    .update_pulse(update_pulse), .capture_pulse(capture_pulse), .shadow(shadow), .status(status),
    .overrun(overrun), .underrun(underrun), .running(running), .restart(restart),
    .block_start(block_start), .in_flight(in_flight), .apply(apply),
    .pending_bases(pending_bases), .pending_dwell_last(pending_dwell_last), .power_shift(power_shift),
    .config_accept(config_accept), .bist_start(bist_start), .engine_stop(engine_stop),
    .bist_running(with_controller ? bist_running : engine_stop),
    .bist_done(with_controller && bist_done), .bist_fail(with_controller && bist_fail),
    .macro_fail({overlap_fail, fft_fail})
  );

  // The controller starts only in bist_refused, so the other run sees the
  // collars idle as before.
  bist_controller u_bist_controller (
    .clk(clk), .rst_n(rst_n), .start(bist_start && with_controller),
    .engine_stop(controller_stop), .running(bist_running), .done(bist_done), .fail(bist_fail),
    .finished(unused_finished),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_background(bist_background),
    .spine_fail({overlap_fail, fft_fail}), .partition_fail(partition_fail)
  );

  // ---------------------------------------------------------------- stimulus

  int tone_bin = 8 * 6 + 3;
  int sample_count = 0;
  bit send = 1'b0;
  int skip_at = -1;

  // complex tone, one sample every other cycle while send is set
  always @(posedge clk) begin
    if (send && cycle % 2 == 0 && sample_count != skip_at) begin
      real angle;
      angle = 2.0 * PI * tone_bin * sample_count / 256.0;
      sample_valid <= 1'b1;
      sample_data <= {12'($rtoi(1500.0 * $cos(angle))), 12'($rtoi(1500.0 * $sin(angle)))};
      sample_count <= sample_count + 1;
    end else begin
      sample_valid <= 1'b0;
      if (send && cycle % 2 == 0)
        sample_count <= sample_count + 1;
    end
  end

  function automatic logic [SPINE_CONFIG_BITS-1:0] config_word(int base_of [16], int shift, int dwell,
                                                               bit bist);
    logic [SPINE_CONFIG_BITS-1:0] word;
    word = '0;
    for (int c = 0; c < 16; c++)
      word[5*c +: 5] = 5'(base_of[c]);
    word[84:80] = 5'(shift);
    word[94:85] = 10'(dwell - 1);
    word[95] = bist;
    return word;
  endfunction

  task automatic ring_update(logic [SPINE_CONFIG_BITS-1:0] word);
    @(negedge clk);
    shadow = word;
    @(negedge clk);
    update_pulse = 1'b1;
    @(negedge clk);
    update_pulse = 1'b0;
  endtask

  // read the status as the snapshot register would, in the cycle of the pulse
  task automatic ring_capture(output logic [SPINE_STATUS_BITS-1:1] seen);
    @(negedge clk);
    capture_pulse = 1'b1;
    #0.1;
    seen = status;
    if (verbose)
      $display("spine_tb: status %b at cycle %0d", status, cycle);
    @(negedge clk);
    capture_pulse = 1'b0;
  endtask

  // ---------------------------------------------------------------- bin bus checks

  int base_now [16];
  int block_bins = 0;
  bit verbose = $test$plusargs("verbose");
  int bist_starts = 0;

  always @(negedge clk)
    if (bist_start)
      bist_starts++;
  int block_id = -1;
  bit block_has_load;
  int peak_index;
  int peak_power;
  bit [127:0] seen_index;
  int blocks_seen = 0;
  int loads_seen = 0;
  int accepts_seen = 0;
  int last_accept_cycle = -1;
  int expected_block = 0;
  int dwell_now = 1;
  int expected_peak = -1;
  int block_power [$];
  int block_numbers [$];
  int block_loads [$];
  int block_peaks [$];

  function automatic int kept_of(int bin);
    for (int c = 0; c < 16; c++)
      if (base_now[c] == bin / 8)
        return 8 * c + bin % 8;
    return -1;
  endfunction

  always @(negedge clk) begin
    if (config_accept) begin
      accepts_seen++;
      last_accept_cycle = cycle;
    end
    if (rst_n && bin_valid) begin
      if (block_bins == 0) begin
        block_id = bin_block;
        block_has_load = bin_load;
        seen_index = '0;
        peak_power = -1;
        if (bin_load) begin
          loads_seen++;
          if (last_accept_cycle < 0 && accepts_seen == 0) begin
            $display("ERROR: bin_load at cycle %0d with no configuration accepted", cycle);
            errors++;
          end
        end
      end else begin
        if (bin_load) begin
          $display("ERROR: bin_load at cycle %0d on bin %0d of a block", cycle, block_bins);
          errors++;
        end
        if (bin_block != 10'(block_id)) begin
          $display("ERROR: bin_block changes inside a block at cycle %0d", cycle);
          errors++;
        end
      end
      if (seen_index[bin_index]) begin
        $display("ERROR: kept index %0d twice in a block at cycle %0d", bin_index, cycle);
        errors++;
      end
      seen_index[bin_index] = 1'b1;
      if (int'(bin_power) > peak_power) begin
        peak_power = int'(bin_power);
        peak_index = bin_index;
      end
      block_bins++;
      if (block_bins == 128) begin
        if (verbose)
          $display("spine_tb: block %0d load %0d peak %0d power %0d at cycle %0d", block_id, block_has_load,
                   peak_index, peak_power, cycle);
        block_numbers.push_back(block_id);
        block_loads.push_back(block_has_load);
        block_peaks.push_back(peak_index);
        block_power.push_back(peak_power);
        blocks_seen++;
        block_bins = 0;
      end
    end
  end

  // a block that stops short of 128 bins is an error
  int quiet = 0;
  always @(negedge clk) begin
    if (bin_valid)
      quiet = 0;
    else
      quiet++;
    if (engine_stop)
      block_bins = 0;
    if (quiet == 200 && block_bins != 0) begin
      $display("ERROR: block cut after %0d bins at cycle %0d", block_bins, cycle);
      errors++;
      block_bins = 0;
    end
  end

  // ---------------------------------------------------------------- helpers

  // Blocks before the one with bin_load keep counting in the old dwell; from
  // that block on they count from 0 in the new dwell, with the new mapping.
  task automatic expect_blocks(string label, int count_min, int old_dwell, int dwell, int peak,
                               int power_low, int power_high, bit expect_load);
    int load_at;
    load_at = -1;
    for (int b = 0; b < block_numbers.size(); b++)
      if (block_loads[b]) begin
        if (load_at >= 0) begin
          $display("ERROR: %s: a second bin_load in block %0d", label, b);
          errors++;
        end
        load_at = b;
      end
    if (expect_load && load_at < 0) begin
      $display("ERROR: %s: no bin_load", label);
      errors++;
    end
    if (!expect_load && load_at >= 0) begin
      $display("ERROR: %s: unexpected bin_load", label);
      errors++;
    end
    if (block_numbers.size() < count_min) begin
      $display("ERROR: %s: %0d blocks on the bus, expected at least %0d", label, block_numbers.size(), count_min);
      errors++;
    end
    for (int b = 1; b < block_numbers.size(); b++) begin
      int number;
      if (load_at >= 0 && b >= load_at)
        number = (b - load_at) % dwell;
      else
        number = (block_numbers[b - 1] + 1) % old_dwell;
      if (block_numbers[b] != number) begin
        $display("ERROR: %s: block %0d numbered %0d, expected %0d", label, b, block_numbers[b], number);
        errors++;
      end
    end
    for (int b = (load_at < 0 ? 0 : load_at); b < block_numbers.size(); b++) begin
      if (block_peaks[b] != peak) begin
        $display("ERROR: %s: block %0d peak at kept index %0d, expected %0d", label, b, block_peaks[b], peak);
        errors++;
      end
      if (block_power[b] < power_low || block_power[b] > power_high) begin
        $display("ERROR: %s: block %0d peak power %0d outside %0d to %0d", label, b, block_power[b],
                 power_low, power_high);
        errors++;
      end
    end
    $display("spine_tb: %s: %0d blocks checked, bin_load in block %0d", label, block_numbers.size(), load_at);
    block_numbers.delete();
    block_loads.delete();
    block_peaks.delete();
    block_power.delete();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic check_flag(string label, logic [SPINE_STATUS_BITS-1:1] seen, int bit_index, bit value);
    if (seen[bit_index] !== value) begin
      $display("ERROR: %s: status bit %0d is %b", label, bit_index + 96, seen[bit_index]);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------- sequence

  int bases_a [16] = '{2, 5, 7, 9, 11, 13, 6, 15, 17, 19, 21, 23, 25, 27, 29, 31};
  int bases_b [16] = '{0, 1, 3, 4, 8, 10, 12, 14, 16, 18, 20, 22, 24, 26, 6, 30};
  int bases_dup [16] = '{0, 1, 3, 4, 8, 10, 12, 14, 16, 18, 20, 22, 24, 26, 30, 30};
  logic [SPINE_STATUS_BITS-1:1] seen;
  int fft_in_cycle;
  int fft_out_cycle;

  always @(negedge clk) begin
    if (window_first)
      fft_in_cycle = cycle;
    if (fft_first)
      fft_out_cycle = cycle;
  end

  // ---------------------------------------------------------------- release 2.0 run

  task automatic run_default();
    // samples before any configuration are ignored
    $display("spine_tb: idle engine ignores samples");
    send = 1'b1;
    idle(1200);
    send = 1'b0;
    if (blocks_seen != 0 || underrun) begin
      $display("ERROR: idle engine produced blocks");
      errors++;
    end

    // first configuration with no block in flight applies at once
    $display("spine_tb: configure with no samples");
    base_now = bases_a;
    ring_update(config_word(bases_a, 12, 3, 1'b0));
    idle(4);
    ring_capture(seen);
    check_flag("applied at once", seen, 1, 1'b0);
    if (accepts_seen != 1) begin
      $display("ERROR: %0d config_accept strobes, expected 1", accepts_seen);
      errors++;
    end

    // steady traffic, dwell of three blocks
    $display("spine_tb: steady traffic");
    sample_count = 0;
    send = 1'b1;
    idle(2 * 128 * 9 + 300);
    expect_blocks("steady", 7, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b1);
    $display("spine_tb: FFT first point latency %0d cycles", 256 + fft_out_cycle - fft_in_cycle);

    // an update with two equal bases is refused
    $display("spine_tb: refused update");
    ring_update(config_word(bases_dup, 0, 5, 1'b0));
    idle(4);
    ring_capture(seen);
    check_flag("refused", seen, 2, 1'b1);
    check_flag("refused busy", seen, 1, 1'b0);
    ring_capture(seen);
    check_flag("refused flag cleared", seen, 2, 1'b0);
    if (accepts_seen != 1) begin
      $display("ERROR: refused update strobed config_accept");
      errors++;
    end
    idle(256 * 3);
    expect_blocks("refused", 3, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b0);

    // a new configuration applies at the next block start with bin_load
    $display("spine_tb: update in traffic");
    ring_update(config_word(bases_b, 13, 2, 1'b0));
    idle(2);
    ring_capture(seen);
    check_flag("update pending", seen, 1, 1'b1);
    base_now = bases_b;
    idle(256 * 4);
    ring_capture(seen);
    check_flag("update applied", seen, 1, 1'b0);
    expect_blocks("update", 3, 3, 2, kept_of(tone_bin), 4200000, 4800000, 1'b1);

    // a late sample drops the block and restarts
    $display("spine_tb: underrun");
    skip_at = sample_count + 40;
    idle(100);
    skip_at = -1;
    idle(256 * 5);
    ring_capture(seen);
    check_flag("underrun", seen, 4, 1'b1);
    check_flag("no overrun", seen, 3, 1'b0);
    expect_blocks("underrun", 3, 2, 2, kept_of(tone_bin), 4200000, 4800000, 1'b1);

    // an early sample is dropped and flagged
    $display("spine_tb: overrun");
    @(posedge clk);
    wait (sample_valid);
    @(posedge clk);
    force sample_valid = 1'b1;
    @(posedge clk);
    release sample_valid;
    idle(256 * 3);
    ring_capture(seen);
    check_flag("overrun", seen, 3, 1'b1);
    check_flag("underrun cleared", seen, 4, 1'b0);
    expect_blocks("overrun", 2, 2, 2, kept_of(tone_bin), 4200000, 4800000, 1'b0);

    // engine stop: bins stay low, then a restart with bin_load
    $display("spine_tb: engine stop");
    ring_update(config_word(bases_a, 0, 7, 1'b1));
    idle(3);
    if (bist_starts != 1) begin
      $display("ERROR: %0d BIST starts, expected 1", bist_starts);
      errors++;
    end
    bench_stop <= 1'b1;
    idle(20);
    block_numbers.delete();
    block_loads.delete();
    block_peaks.delete();
    block_power.delete();
    idle(1300);
    if (block_numbers.size() != 0) begin
      $display("ERROR: blocks on the bus during the stop");
      errors++;
    end
    ring_capture(seen);
    check_flag("busy in BIST", seen, 1, 1'b1);
    bench_stop <= 1'b0;
    idle(256 * 6);
    expect_blocks("after stop", 3, 2, 2, kept_of(tone_bin), 4200000, 4800000, 1'b1);
    send = 1'b0;
  endtask

  // ---------------------------------------------------------------- bist_refused run

  // BIST runs as the spine's engine_stop shows them, each from its first
  // high cycle to its first low cycle
  int stop_rise = -1;
  int stop_fall = -1;
  int stop_rises = 0;
  bit stop_last = 1'b0;

  always @(negedge clk) begin
    if (engine_stop && !stop_last) begin
      stop_rise = cycle;
      stop_rises++;
    end
    if (!engine_stop && stop_last)
      stop_fall = cycle;
    stop_last = engine_stop;
  end

  task automatic wait_bist_start(int rises_before);
    wait (stop_rises > rises_before);
    $display("spine_tb: BIST starts in cycle %0d", stop_rise);
  endtask

  task automatic wait_bist_end();
    wait (stop_fall > stop_rise);
    $display("spine_tb: BIST ends after cycle %0d, %0d cycles", stop_fall - 1, stop_fall - stop_rise);
  endtask

  // Raise update_pulse so that the spine checks the update in the given cycle.
  task automatic update_checked_in(logic [SPINE_CONFIG_BITS-1:0] word, int check_cycle);
    @(negedge clk);
    shadow = word;
    while (cycle < check_cycle - 1)
      @(negedge clk);
    if (cycle != check_cycle - 1) begin
      $display("ERROR: cycle %0d has passed before the update", check_cycle - 1);
      errors++;
    end
    update_pulse = 1'b1;
    @(negedge clk);
    update_pulse = 1'b0;
  endtask

  task automatic forget_blocks();
    block_numbers.delete();
    block_loads.delete();
    block_peaks.delete();
    block_power.delete();
  endtask

  // bit 1 busy, 2 update_refused, 5 bist_done, 6 bist_fail, 10:7 macro fail bits, 11 bist_running
  task automatic check_bist_status(string label, logic [SPINE_STATUS_BITS-1:1] status_seen, bit busy,
                                   bit refused, bit done, bit failed, bit running);
    check_flag({label, ": busy"}, status_seen, 1, busy);
    check_flag({label, ": update_refused"}, status_seen, 2, refused);
    check_flag({label, ": bist_done"}, status_seen, 5, done);
    check_flag({label, ": bist_fail"}, status_seen, 6, failed);
    for (int b = 7; b <= 10; b++)
      check_flag({label, ": macro fail bit"}, status_seen, b, 1'b0);
    check_flag({label, ": bist_running"}, status_seen, 11, running);
  endtask

  task automatic check_count(string label, int count, int expected);
    if (count != expected) begin
      $display("ERROR: %s: %0d, expected %0d", label, count, expected);
      errors++;
    end
  endtask

  task automatic run_bist_refused();
    logic [SPINE_CONFIG_BITS-1:0] bist_word;
    int bist_length;
    int starts;
    int accepts;
    int rises;

    // every field but bist_start differs from the working configuration
    bist_word = config_word(bases_b, 13, 2, 1'b1);

    $display("spine_tb: configure in traffic, dwell of three blocks");
    base_now = bases_a;
    sample_count = 0;
    send = 1'b1;
    ring_update(config_word(bases_a, 12, 3, 1'b0));
    idle(256 * 8);
    expect_blocks("before BIST", 3, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b1);

    // a BIST run alone gives the length of every run
    $display("spine_tb: BIST alone");
    rises = stop_rises;
    ring_update(bist_word);
    wait_bist_start(rises);
    forget_blocks();
    wait_bist_end();
    bist_length = stop_fall - stop_rise;
    ring_capture(seen);
    check_bist_status("after BIST alone", seen, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    idle(256 * 6);
    expect_blocks("after BIST alone", 3, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b1);

    // a second BIST update in mid-run is refused, and the run keeps its length and results
    $display("spine_tb: BIST update while BIST runs");
    partition_fail = 4'b0100;
    starts = bist_starts;
    accepts = accepts_seen;
    rises = stop_rises;
    ring_update(bist_word);
    wait_bist_start(rises);
    forget_blocks();
    idle(200);
    ring_update(bist_word);
    idle(4);
    ring_capture(seen);
    check_bist_status("refused in BIST", seen, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1);
    ring_capture(seen);
    check_bist_status("read again in BIST", seen, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    wait_bist_end();
    check_count("bist_start strobes with the refused update", bist_starts - starts, 1);
    check_count("config_accept strobes with the refused update", accepts_seen - accepts, 0);
    check_count("cycles of the BIST run with the refused update", stop_fall - stop_rise, bist_length);
    ring_capture(seen);
    check_bist_status("after the refused update", seen, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0);
    partition_fail = 4'b0000;
    idle(256 * 6);
    expect_blocks("after the refused update", 3, 3, 3, kept_of(tone_bin), 8500000, 9500000, 1'b1);

    // checked in the last cycle of the run: refused, and no run follows
    $display("spine_tb: BIST update checked in the last cycle of BIST");
    starts = bist_starts;
    rises = stop_rises;
    ring_update(bist_word);
    wait_bist_start(rises);
    rises = stop_rises;
    update_checked_in(bist_word, stop_rise + bist_length - 1);
    wait_bist_end();
    check_count("last cycle of the run", stop_fall - 1, stop_rise + bist_length - 1);
    idle(200);
    check_count("bist_start strobes with the update in the last cycle", bist_starts - starts, 1);
    check_count("BIST runs after the update in the last cycle", stop_rises - rises, 0);
    ring_capture(seen);
    check_bist_status("update in the last cycle", seen, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    ring_capture(seen);
    check_bist_status("update in the last cycle, read again", seen, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);

    // checked in the first cycle after the run: accepted, and a new run starts
    $display("spine_tb: BIST update checked in the first cycle after BIST");
    starts = bist_starts;
    rises = stop_rises;
    ring_update(bist_word);
    wait_bist_start(rises);
    rises = stop_rises;
    update_checked_in(bist_word, stop_rise + bist_length);
    idle(4);
    check_count("bist_start strobes with the update in the first cycle after", bist_starts - starts, 2);
    check_count("BIST runs after the update in the first cycle after", stop_rises - rises, 1);
    ring_capture(seen);
    check_bist_status("update in the first cycle after", seen, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);

    // an update without bist_start in BIST is accepted and applies after it
    $display("spine_tb: update without bist_start while BIST runs");
    accepts = accepts_seen;
    forget_blocks();
    base_now = bases_b;
    ring_update(config_word(bases_b, 13, 2, 1'b0));
    idle(4);
    ring_capture(seen);
    check_bist_status("update in BIST", seen, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    check_count("config_accept strobes with the update in BIST", accepts_seen - accepts, 1);
    wait_bist_end();
    check_count("cycles of the BIST run with the update", stop_fall - stop_rise, bist_length);
    ring_capture(seen);
    check_bist_status("after the update in BIST", seen, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0);
    idle(256 * 6);
    expect_blocks("after the update in BIST", 3, 3, 2, kept_of(tone_bin), 4200000, 4800000, 1'b1);
    send = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    with_controller = test == "bist_refused";
    $display("spine_tb: reset, test %s", test);
    idle(10);
    rst_n <= 1'b1;
    idle(10);

    case (test)
      "default": run_default();
      "bist_refused": run_bist_refused();
      default: begin
        $display("ERROR: unknown test %s", test);
        errors++;
      end
    endcase

    idle(100);
    $display("spine_tb: %0d blocks, %0d loads, %0d accepts, %0d errors", blocks_seen, loads_seen, accepts_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
