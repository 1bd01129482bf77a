// Scan shift through every chain

module scan_shift_tb;

`ifdef SCAN_LEVEL_TOP
  localparam int CHAINS = acq_pkg::TOP_SCAN_CHAINS;
  localparam string LEVEL = "acq_top";
`else
  localparam int CHAINS = acq_pkg::ACCUM_SCAN_CHAINS;
  localparam string LEVEL = "acq_accum";
`endif
  localparam real PERIOD_NS = 5.0;
  localparam int SPARE_CYCLES = 48;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic report_valid;
  logic ring_out;

  // Both clocks in phase at the scan shift rate, so that every chain moves once a cycle
  always #(PERIOD_NS / 2) clk = ~clk;
  always @(clk) ring_clk = clk;

`ifdef SCAN_LEVEL_TOP
  logic [43:0] report_data;

  acq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sample_valid(1'b0),
    .sample_data(24'd0),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(1'b1),
    .ring_in(1'b0),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  logic [41:0] report_data;
  logic bist_fail;

  acq_accum dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .bin_valid(1'b0),
    .bin_index(7'd0),
    .bin_block(10'd0),
    .bin_power(24'd0),
    .bin_load(1'b0),
    .config_accept(1'b0),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address(6'd0),
    .bist_background(2'd0),
    .bist_fail(bist_fail),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(1'b1),
    .ring_in(1'b0),
    .ring_out(ring_out),
    .ring_shift(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  string chain_name [CHAINS];
  int chain_in [CHAINS];
  int chain_out [CHAINS];
  int chain_length [CHAINS];
  string chain_clock [CHAINS];
  logic [CHAINS-1:0] pattern [];
  logic [CHAINS-1:0] observed [];
  int chains_read;
  int failures;

  // Read the chain file: name, scan_in port, scan_out port, flops, clock
  task automatic read_chains(input string path);
    int file;
    int line_number;
    string line;
    string name;
    string in_port;
    string out_port;
    string clock;
    int flops;
    int index;
    bit used [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain file '%s'", path);
      failures++;
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%s %s %s %d %s", name, in_port, out_port, flops, clock) != 5) begin
        $error("%s:%0d: expected 'name scan_in scan_out flops clock'", path, line_number);
        failures++;
        continue;
      end
      if (chains_read >= CHAINS) begin
        $error("%s:%0d: more than %0d chains", path, line_number, CHAINS);
        failures++;
        break;
      end
      chain_name[chains_read] = name;
      chain_length[chains_read] = flops;
      chain_clock[chains_read] = clock;
      if ($sscanf(in_port, "scan_in[%d]", index) != 1 || index < 0 || index >= CHAINS || used[index]) begin
        $error("%s:%0d: bad or repeated scan_in port '%s'", path, line_number, in_port);
        failures++;
        index = 0;
      end
      used[index] = 1'b1;
      chain_in[chains_read] = index;
      if ($sscanf(out_port, "scan_out[%d]", index) != 1 || index < 0 || index >= CHAINS) begin
        $error("%s:%0d: bad scan_out port '%s'", path, line_number, out_port);
        failures++;
        index = 0;
      end
      chain_out[chains_read] = index;
      chains_read++;
    end
    $fclose(file);
  endtask

  // Return the delay at which a chain's output repeats its input, true or inverted, or -1
  function automatic int find_delay(int chain, int delay, output bit inverted);
    bit same;
    bit complement;

    same = 1'b1;
    complement = 1'b1;
    for (int cycle = 0; cycle + delay < observed.size(); cycle++) begin
      if (observed[cycle + delay][chain_out[chain]] !== pattern[cycle][chain_in[chain]])
        same = 1'b0;
      if (observed[cycle + delay][chain_out[chain]] !== ~pattern[cycle][chain_in[chain]])
        complement = 1'b0;
    end
    inverted = complement;
    return same || complement;
  endfunction

  initial begin
    string path;
    int longest;
    int cycles;
    int measured;
    bit inverted;

    failures = 0;
    chains_read = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain file: give +chains=FILE");
      failures++;
    end else begin
      $display("scan shift: %s, chains from %s", LEVEL, path);
      read_chains(path);
    end
    if (failures == 0 && chains_read != CHAINS) begin
      $error("%0d chains listed, the %s has %0d scan_in ports", chains_read, LEVEL, CHAINS);
      failures++;
    end

    // Shift a random pattern into every chain at once
    longest = 0;
    for (int chain = 0; chain < chains_read; chain++)
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    cycles = longest + SPARE_CYCLES;
    pattern = new[cycles];
    observed = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++)
      for (int chain = 0; chain < CHAINS; chain++)
        pattern[cycle][chain] = $urandom_range(1, 0);
    scan_en = 1'b1;
    $display("scan shift: %0d chains, longest %0d flops, shifting %0d cycles at %.1f ns", chains_read, longest, cycles, PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    // Check that each pattern comes out after exactly the chain length
    for (int chain = 0; chain < chains_read; chain++) begin
      measured = -1;
      if (find_delay(chain, chain_length[chain], inverted)) begin
        measured = chain_length[chain];
      end else begin
        for (int delay = 1; delay < cycles - 8; delay++)
          if (find_delay(chain, delay, inverted)) begin
            measured = delay;
            break;
          end
      end
      if (measured == chain_length[chain]) begin
        $display("chain %s (scan_in[%0d] to scan_out[%0d], %s): %0d flops, out after %0d cycles%s: PASS",
                 chain_name[chain], chain_in[chain], chain_out[chain], chain_clock[chain], chain_length[chain], measured,
                 inverted ? ", inverted" : "");
      end else begin
        $error("chain %s (scan_in[%0d] to scan_out[%0d]): %0d flops listed, %s", chain_name[chain], chain_in[chain],
               chain_out[chain], chain_length[chain],
               measured < 0 ? "the pattern never came out" : $sformatf("out after %0d cycles", measured));
        failures++;
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS: %s, %0d chains", LEVEL, chains_read);
    else
      $display("SCAN SHIFT FAIL: %s, %0d failures", LEVEL, failures);
    $finish;
  end

endmodule
