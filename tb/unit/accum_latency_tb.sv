// Partition bin path latency test

module accum_latency_tb;

  import acq_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bin_valid = 1'b0;
  logic [INDEX_WIDTH-1:0] bin_index = '0;
  logic [BLOCK_WIDTH-1:0] bin_block = '0;
  logic [POWER_WIDTH-1:0] bin_power = '0;
  logic bin_load = 1'b0;
  logic config_accept = 1'b0;
  logic bist_fail;
  logic report_valid;
  logic [PART_REPORT_WIDTH-1:0] report_data;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic [ACCUM_SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = !clk;
  always #5 ring_clk = !ring_clk;

  acq_accum dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_block(bin_block),
    .bin_power(bin_power),
    .bin_load(bin_load),
    .config_accept(config_accept),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address('0),
    .bist_background('0),
    .bist_fail(bist_fail),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(1'b1),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // cycle count and macro write log
  int cycle = 0;
  int input_cycle = -1;
  int last_write [BANKS];
  int writes [BANKS];
  int errors = 0;

  // number each edge; a register seen high here was loaded at the edge before
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.bin_valid_pin)
      input_cycle <= cycle;
  end

  // a write enable seen high here is written at this edge
  for (genvar b = 0; b < BANKS; b++) begin : g_watch
    always @(posedge clk) begin
      if (dut.g_bank[b].u_bank.u_ram.write_enable) begin
        last_write[b] <= cycle + 1;
        writes[b] <= writes[b] + 1;
      end
    end
  end

  // outputs and macro enables must be known once both resets have acted
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && $isunknown({report_valid, bist_fail, ring_out, scan_out})) begin
      $display("ERROR unknown control output at cycle %0d", cycle);
      errors++;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_known
    always @(posedge clk) begin
      if (checking && $isunknown({dut.g_bank[b].u_bank.u_ram.read_enable, dut.g_bank[b].u_bank.u_ram.write_enable})) begin
        $display("ERROR unknown macro enable in bank %0d at cycle %0d", b, cycle);
        errors++;
      end
    end
  end

  // shift a segment in, most significant bit first, then update
  task automatic configure(logic [ACCUM_CONFIG_BITS-1:0] config_word);
    logic [ACCUM_RING_BITS-1:0] segment;
    segment = ACCUM_RING_BITS'(config_word);
    @(negedge ring_clk);
    for (int i = ACCUM_RING_BITS - 1; i >= -1; i--) begin
      ring_shift = i >= 0;
      @(negedge ring_clk);
      ring_in = i >= 0 ? segment[i] : 1'b0;
    end
    ring_shift = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);
    config_accept = 1'b1;
    @(negedge clk);
    config_accept = 1'b0;
  endtask

  // one bin, then wait for its writes
  task automatic send_bin(int block, int index, logic load, output int latency, output int bank_writes [BANKS]);
    for (int b = 0; b < BANKS; b++) begin
      writes[b] = 0;
      last_write[b] = -1;
    end
    @(negedge clk);
    bin_valid = 1'b1;
    bin_block = BLOCK_WIDTH'(block);
    bin_index = INDEX_WIDTH'(index);
    bin_power = 24'd10;
    bin_load = load;
    @(negedge clk);
    bin_valid = 1'b0;
    bin_load = 1'b0;
    repeat (20) @(negedge clk);
    latency = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_writes[b] = writes[b];
      if (writes[b] > 0 && last_write[b] - input_cycle > latency)
        latency = last_write[b] - input_cycle;
    end
  endtask

  int latency;
  int bank_writes [BANKS];
  logic [ACCUM_CONFIG_BITS-1:0] config_word;

  initial begin
    repeat (10) @(negedge ring_clk);
    checking = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    // hypothesis 1 slides by 1400/2048 of a bin a block, every other one stays
    config_word = '0;
    config_word[RATE_WIDTH +: RATE_WIDTH] = 12'd1400;
    config_word[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH] = 32'hffff_ffff;
    $display("configure through the ring");
    configure(config_word);

    for (int block = 0; block < 4; block++) begin
      send_bin(block, 8, block == 0, latency, bank_writes);
      $display("block %0d: writes per bank %p, input register to last write %0d cycles (bin path cycle %0d)",
               block, bank_writes, latency, latency + 4);
      if (block < 3 && (latency != 5 || bank_writes[0] != 1)) begin
        $display("ERROR free bank latency %0d, bank 0 writes %0d", latency, bank_writes[0]);
        errors++;
      end
      if (block == 3 && (latency != 6 || bank_writes[0] != 2 || bank_writes[2] != 1)) begin
        $display("ERROR colliding pair latency %0d, bank 0 writes %0d", latency, bank_writes[0]);
        errors++;
      end
    end
    $display("colliding pair: last write %0d cycles after the input register, cycle %0d of the bin path",
             latency, latency + 4);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
