// BIST controller testbench

`timescale 1ns/1ps

module bist_controller_tb;

  localparam int RUN_CYCLES = 1341;
  localparam int ENABLE_CYCLES = 1292;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  logic       engine_stop;
  logic       running;
  logic       done;
  logic       fail;
  logic       finished;
  logic       bist_enable;
  logic       bist_write;
  logic       bist_read;
  logic [5:0] bist_address;
  logic [1:0] bist_background;
  logic [3:0] spine_fail;
  logic [3:0] partition_fail;

  bist_controller dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .engine_stop(engine_stop),
    .running(running),
    .done(done),
    .fail(fail),
    .finished(finished),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .spine_fail(spine_fail),
    .partition_fail(partition_fail)
  );

  always #0.5 clk = !clk;

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // bin bus stimulus for the repeaters
  logic        bin_valid = 1'b0;
  logic [6:0]  bin_index = '0;
  logic [9:0]  bin_block = '0;
  logic [23:0] bin_power = '0;
  logic        bin_load = 1'b0;
  logic        config_accept = 1'b0;

  always @(posedge clk) begin
    bin_valid <= 1'($urandom);
    bin_index <= 7'($urandom);
    bin_block <= 10'($urandom);
    bin_power <= 24'($urandom);
    bin_load <= 1'($urandom);
    config_accept <= 1'($urandom);
  end

  // repeaters: west serves partitions 0 and 2, east 1 and 3
  logic [1:0]  pair_bist_enable;
  logic [1:0]  pair_bist_write;
  logic [1:0]  pair_bist_read;
  logic [5:0]  pair_bist_address [2];
  logic [1:0]  pair_bist_background [2];
  logic [1:0]  pair_fail_in [2];
  logic [1:0]  pair_fail_out [2];
  logic [1:0]  pair_bin_valid;
  logic [6:0]  pair_bin_index [2];
  logic [9:0]  pair_bin_block [2];
  logic [23:0] pair_bin_power [2];
  logic [1:0]  pair_bin_load;
  logic [1:0]  pair_config_accept;
  logic [3:0]  model_fail;
  int          corrupt_read [4] = '{0, 0, 0, 0};

  for (genvar r = 0; r < 2; r++) begin : g_pair
    pair_repeater u_repeater (
      .clk(clk),
      .in_bin_valid(bin_valid),
      .in_bin_index(bin_index),
      .in_bin_block(bin_block),
      .in_bin_power(bin_power),
      .in_bin_load(bin_load),
      .in_config_accept(config_accept),
      .out_bin_valid(pair_bin_valid[r]),
      .out_bin_index(pair_bin_index[r]),
      .out_bin_block(pair_bin_block[r]),
      .out_bin_power(pair_bin_power[r]),
      .out_bin_load(pair_bin_load[r]),
      .out_config_accept(pair_config_accept[r]),
      .in_bist_enable(bist_enable),
      .in_bist_write(bist_write),
      .in_bist_read(bist_read),
      .in_bist_address(bist_address),
      .in_bist_background(bist_background),
      .out_bist_enable(pair_bist_enable[r]),
      .out_bist_write(pair_bist_write[r]),
      .out_bist_read(pair_bist_read[r]),
      .out_bist_address(pair_bist_address[r]),
      .out_bist_background(pair_bist_background[r]),
      .in_bist_fail(pair_fail_in[r]),
      .out_bist_fail(pair_fail_out[r])
    );
  end

  assign pair_fail_in[0] = {model_fail[2], model_fail[0]};
  assign pair_fail_in[1] = {model_fail[3], model_fail[1]};
  assign partition_fail = {pair_fail_out[1][1], pair_fail_out[0][1], pair_fail_out[1][0], pair_fail_out[0][0]};

  for (genvar p = 0; p < 4; p++) begin : g_part
    bist_partition_model u_part (
      .clk(clk),
      .rst_n(rst_n),
      .bist_enable(pair_bist_enable[p % 2]),
      .bist_write(pair_bist_write[p % 2]),
      .bist_read(pair_bist_read[p % 2]),
      .bist_address(pair_bist_address[p % 2]),
      .bist_background(pair_bist_background[p % 2]),
      .corrupt_read(corrupt_read[p]),
      .bist_fail(model_fail[p])
    );
  end

  // spine macros: overlap, 128 and 64 delay lines, 32 delay line
  logic [3:0]  spine_read_enable;
  logic [3:0]  spine_write_enable;
  logic [3:0]  spine_read_last = '0;
  logic [5:0]  spine_read_address [3];
  logic [5:0]  spine_write_address [3];
  logic [63:0] spine_write_data [3];
  logic [63:0] spine_read_data [3];
  logic [63:0] spine_read_data_q [3];
  logic [4:0]  spine_read_address32;
  logic [4:0]  spine_write_address32;
  logic [45:0] spine_write_data32;
  logic [45:0] spine_read_data32;
  logic [45:0] spine_read_data32_q;

  for (genvar m = 0; m < 3; m++) begin : g_spine
    bist_collar u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .bist_enable(bist_enable),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_background(bist_background),
      .func_read_enable(1'b0),
      .func_read_address(6'd0),
      .func_write_enable(1'b0),
      .func_write_address(6'd1),
      .func_write_data(64'd0),
      .read_enable(spine_read_enable[m]),
      .read_address(spine_read_address[m]),
      .write_enable(spine_write_enable[m]),
      .write_address(spine_write_address[m]),
      .write_data(spine_write_data[m]),
      .read_data_q(spine_read_data_q[m]),
      .fail(spine_fail[m])
    );

    ram_64x64 u_spine_ram (
      .clk(clk),
      .scan_en(1'b0),
      .read_enable(spine_read_enable[m]),
      .read_address(spine_read_address[m]),
      .read_data(spine_read_data[m]),
      .write_enable(spine_write_enable[m]),
      .write_address(spine_write_address[m]),
      .write_data(spine_write_data[m])
    );

    always_ff @(posedge clk) begin
      spine_read_last[m] <= spine_read_enable[m];
      if (spine_read_last[m])
        spine_read_data_q[m] <= spine_read_data[m];
    end
  end

  bist_collar #(
    .DATA_WIDTH(46),
    .ADDRESS_WIDTH(5)
  ) u_collar32 (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .func_read_enable(1'b0),
    .func_read_address(5'd0),
    .func_write_enable(1'b0),
    .func_write_address(5'd1),
    .func_write_data(46'd0),
    .read_enable(spine_read_enable[3]),
    .read_address(spine_read_address32),
    .write_enable(spine_write_enable[3]),
    .write_address(spine_write_address32),
    .write_data(spine_write_data32),
    .read_data_q(spine_read_data32_q),
    .fail(spine_fail[3])
  );

  ram_32x46 u_spine_ram32 (
    .clk(clk),
    .scan_en(1'b0),
    .read_enable(spine_read_enable[3]),
    .read_address(spine_read_address32),
    .read_data(spine_read_data32),
    .write_enable(spine_write_enable[3]),
    .write_address(spine_write_address32),
    .write_data(spine_write_data32)
  );

  always_ff @(posedge clk) begin
    spine_read_last[3] <= spine_read_enable[3];
    if (spine_read_last[3])
      spine_read_data32_q <= spine_read_data32;
  end

  // count cycles and events
  int cycle = 0;
  int start_cycle = -1;
  int finish_cycle = -1;
  int finished_count = 0;
  int stop_cycles = 0;
  int enable_cycles = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start && !running)
      start_cycle <= cycle;
    if (finished) begin
      finish_cycle <= cycle;
      finished_count <= finished_count + 1;
    end
    if (engine_stop)
      stop_cycles <= stop_cycles + 1;
    if (bist_enable)
      enable_cycles <= enable_cycles + 1;
    if (rst_n && engine_stop !== running) begin
      $display("ERROR running differs from engine_stop at %0t", $time);
      errors++;
    end
    if (rst_n && cycle > 12 && $isunknown({engine_stop, running, done, fail, finished, bist_enable, bist_write, bist_read,
                                           bist_address, bist_background, pair_bist_enable, pair_bist_write, pair_bist_read,
                                           partition_fail, spine_fail})) begin
      $display("ERROR unknown control value at %0t", $time);
      errors++;
    end
    if (rst_n && !bist_enable && (bist_write || bist_read)) begin
      $display("ERROR operation without bist_enable at %0t", $time);
      errors++;
    end
  end

  // every operation must follow March C-, solid then checkerboard
  logic [9:0] reference [$];
  int operations = 0;

  initial begin
    for (int checkerboard = 0; checkerboard < 2; checkerboard++) begin
      for (int row = 0; row < 64; row++)
        reference.push_back({2'b10, 6'(row), 1'(checkerboard), 1'b0});
      for (int row = 0; row < 64; row++) begin
        reference.push_back({2'b01, 6'(row), 1'(checkerboard), 1'b0});
        reference.push_back({2'b10, 6'(row), 1'(checkerboard), 1'b1});
      end
      for (int row = 0; row < 64; row++) begin
        reference.push_back({2'b01, 6'(row), 1'(checkerboard), 1'b1});
        reference.push_back({2'b10, 6'(row), 1'(checkerboard), 1'b0});
      end
      for (int row = 63; row >= 0; row--) begin
        reference.push_back({2'b01, 6'(row), 1'(checkerboard), 1'b0});
        reference.push_back({2'b10, 6'(row), 1'(checkerboard), 1'b1});
      end
      for (int row = 63; row >= 0; row--) begin
        reference.push_back({2'b01, 6'(row), 1'(checkerboard), 1'b1});
        reference.push_back({2'b10, 6'(row), 1'(checkerboard), 1'b0});
      end
      for (int row = 0; row < 64; row++)
        reference.push_back({2'b01, 6'(row), 1'(checkerboard), 1'b0});
    end
  end

  always @(posedge clk) begin
    if (start && !running)
      operations <= 0;
    if (rst_n && (bist_write || bist_read)) begin
      if ({bist_write, bist_read, bist_address, bist_background} !== reference[operations % 1280]) begin
        $display("ERROR operation %0d: got %b, expected %b at %0t", operations,
                 {bist_write, bist_read, bist_address, bist_background}, reference[operations % 1280], $time);
        errors++;
      end
      operations <= operations + 1;
    end
  end

  // the repeaters delay the bin bus by one cycle
  logic [44:0] bus_last;

  always @(posedge clk) begin
    bus_last <= {bin_valid, bin_index, bin_block, bin_power, bin_load, config_accept};
    if (cycle > 2) begin
      for (int r = 0; r < 2; r++) begin
        if ({pair_bin_valid[r], pair_bin_index[r], pair_bin_block[r], pair_bin_power[r], pair_bin_load[r], pair_config_accept[r]} !== bus_last) begin
          $display("ERROR repeater %0d bin bus at %0t", r, $time);
          errors++;
        end
      end
    end
  end

  // count every macro port clock
  int read_clocks [8];
  int write_clocks [8];

  initial begin
    for (int m = 0; m < 8; m++) begin
      read_clocks[m] = 0;
      write_clocks[m] = 0;
    end
  end

  always @(posedge g_part[0].u_part.g_macro[0].u_ram.read_clk) read_clocks[0]++;
  always @(posedge g_part[0].u_part.g_macro[0].u_ram.write_clk) write_clocks[0]++;
  always @(posedge g_part[3].u_part.g_macro[1].u_ram.read_clk) read_clocks[1]++;
  always @(posedge g_part[3].u_part.g_macro[1].u_ram.write_clk) write_clocks[1]++;
  always @(posedge g_spine[0].u_spine_ram.read_clk) read_clocks[2]++;
  always @(posedge g_spine[0].u_spine_ram.write_clk) write_clocks[2]++;
  always @(posedge u_spine_ram32.read_clk) read_clocks[3]++;
  always @(posedge u_spine_ram32.write_clk) write_clocks[3]++;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %0d, expected %0d at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_finished(input int limit);
    int waited;
    waited = 0;
    while (!finished && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
  endtask

  // run BIST once and check its length and its port clocks
  task automatic full_run(input string label, input logic expect_fail, input logic start_now);
    int reads [4];
    int writes [4];
    int stops;
    int enables;
    for (int m = 0; m < 4; m++) begin
      reads[m] = read_clocks[m];
      writes[m] = write_clocks[m];
    end
    stops = stop_cycles;
    enables = enable_cycles;
    if (start_now) begin
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
    end else begin
      pulse_start();
    end
    check({label, ": done cleared by start"}, 64'(done), 0);
    check({label, ": fail cleared by start"}, 64'(fail), 0);
    repeat (500) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_finished(3000);
    check({label, ": cycles from start to finished"}, 64'(finish_cycle - start_cycle), RUN_CYCLES);
    check({label, ": engine_stop cycles"}, 64'(stop_cycles - stops), RUN_CYCLES - 1);
    check({label, ": bist_enable cycles"}, 64'(enable_cycles - enables), ENABLE_CYCLES);
    check({label, ": done"}, 64'(done), 1);
    check({label, ": fail"}, 64'(fail), 64'(expect_fail));
    for (int m = 0; m < 3; m++) begin
      check({label, ": 64x64 read clocks"}, 64'(read_clocks[m] - reads[m]), 640);
      check({label, ": 64x64 write clocks"}, 64'(write_clocks[m] - writes[m]), 640);
    end
    check({label, ": 32x46 read clocks"}, 64'(read_clocks[3] - reads[3]), 320);
    check({label, ": 32x46 write clocks"}, 64'(write_clocks[3] - writes[3]), 320);
    $display("%s: %0d cycles from start to finished, done %0b, fail %0b, spine fail %b, partition fail %b",
             label, finish_cycle - start_cycle, done, fail, spine_fail, partition_fail);
  endtask

  string stuck_macro = "";
  int corrupt_partition = -1;
  logic expect_stuck;
  int finished_before;
  int reads_before;

  initial begin
    void'($value$plusargs("stuck_macro=%s", stuck_macro));
    void'($value$plusargs("corrupt_last=%d", corrupt_partition));
    expect_stuck = stuck_macro != "";
    $display("bist_controller_tb: stuck macro '%s', last read corrupted in partition %0d", stuck_macro, corrupt_partition);
    if (corrupt_partition >= 0)
      corrupt_read[corrupt_partition] = 640;

    // start in the first cycle after rst_n
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    full_run("first run", expect_stuck || corrupt_partition >= 0, 1'b1);

    // results stay until the next start
    repeat (200) @(negedge clk);
    check("done holds", 64'(done), 1);
    check("fail holds", 64'(fail), 64'(expect_stuck || corrupt_partition >= 0));
    for (int p = 0; p < 4; p++)
      corrupt_read[p] = 0;
    full_run("second run", expect_stuck, 1'b0);

    // rst_n in the middle of a run
    $display("step: rst_n during a run");
    finished_before = finished_count;
    pulse_start();
    repeat (700) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    check("engine_stop in reset", 64'(engine_stop), 0);
    check("bist_enable in reset", 64'(bist_enable), 0);
    check("done in reset", 64'(done), 0);
    check("fail in reset", 64'(fail), 0);
    repeat (8) @(negedge clk);
    reads_before = read_clocks[0] + write_clocks[0] + read_clocks[2] + write_clocks[2];
    rst_n = 1'b1;
    repeat (1500) @(negedge clk);
    check("no finished after a reset run", 64'(finished_count - finished_before), 0);
    check("no macro clock after a reset run", 64'(read_clocks[0] + write_clocks[0] + read_clocks[2] + write_clocks[2] - reads_before), 0);
    check("engine idle after reset", 64'({engine_stop, running, bist_enable}), 0);
    full_run("run after reset", expect_stuck, 1'b0);

    repeat (10) @(negedge clk);
    $display("bist_controller_tb: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
