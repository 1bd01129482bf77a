// Accumulator bank unit test

module bank_tb;

  localparam logic PARITY = 1'b1;
  localparam int ROWS = 64;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             request_valid = 1'b0;
  logic [1:0][6:0]  shifted_bin = '0;
  logic             same_word = 1'b0;
  logic [23:0]      power_in = '0;
  logic             readout_in = 1'b0;
  logic             report_in = 1'b0;
  logic [31:0]      threshold = 32'd1000;
  logic             bist_enable = 1'b0;
  logic             bist_write = 1'b0;
  logic             bist_read = 1'b0;
  logic [5:0]       bist_address = '0;
  logic [1:0]       bist_background = '0;
  logic             bist_fail;
  logic [1:0]       hit_grant;
  logic [1:0]       hit_full;
  logic [1:0][5:0]  hit_row;
  logic [1:0][31:0] hit_sum;
  logic [1:0]       drop;

  always #0.5 clk = !clk;

  accum_bank #(.PARITY(PARITY)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .request_valid(request_valid),
    .shifted_bin(shifted_bin),
    .same_word(same_word),
    .bin_power(power_in),
    .bin_readout(readout_in),
    .bin_report(report_in),
    .threshold(threshold),
    .threshold_enabled(threshold != '0),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_fail(bist_fail),
    .hit_grant(hit_grant),
    .hit_full(hit_full),
    .hit_row(hit_row),
    .hit_sum(hit_sum),
    .drop(drop)
  );

  // drain both hit registers at once
  assign hit_grant = hit_full;

  // reference model
  logic [31:0] model [ROWS][2];
  logic [38:0] expected_hits [$];
  logic [38:0] reported_hits [$];
  int          errors = 0;
  int          drops = 0;
  int          cycle = 0;
  int          request_cycle [$];
  int          write_cycles [$];
  int          max_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_ram.write_enable)
      write_cycles.push_back(cycle);
    if (int'(dut.u_queue.count) > max_count)
      max_count = int'(dut.u_queue.count);
    if (dut.u_queue.count > 5'(acq_pkg::QUEUE_DEPTH)) begin
      $display("ERROR queue count %0d above its depth", dut.u_queue.count);
      errors++;
    end
    for (int half = 0; half < 2; half++) begin
      if (hit_full[half])
        reported_hits.push_back({half[0], hit_row[half], hit_sum[half]});
      if (drop[half])
        drops++;
    end
  end

  function automatic logic [31:0] saturate_add(logic [31:0] a, logic [23:0] b);
    logic [32:0] total;
    total = {1'b0, a} + {9'd0, b};
    return total[32] ? 32'hffff_ffff : total[31:0];
  endfunction

  function automatic void model_update(int row, int half, logic [23:0] value, logic is_readout, logic is_report);
    if (is_readout) begin
      if (is_report && model[row][half] >= threshold)
        expected_hits.push_back({half[0], row[5:0], model[row][half]});
      model[row][half] = {8'd0, value};
    end else begin
      model[row][half] = saturate_add(model[row][half], value);
    end
  endfunction

  // one bin for the pair: shifted bins of hypotheses 2p and 2p+1
  task automatic send(int low_bin, int high_bin, logic [23:0] value, logic is_readout = 1'b0, logic is_report = 1'b0);
    request_valid = 1'b1;
    shifted_bin[0] = 7'(low_bin);
    shifted_bin[1] = 7'(high_bin);
    same_word = low_bin == high_bin;
    power_in = value;
    readout_in = is_readout;
    report_in = is_report;
    request_cycle.push_back(cycle);
    if (low_bin % 2 == int'(PARITY))
      model_update(low_bin / 2, 0, value, is_readout, is_report);
    if (high_bin % 2 == int'(PARITY))
      model_update(high_bin / 2, 1, value, is_readout, is_report);
    @(negedge clk);
    request_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // send a bin every cycle without returning to idle
  task automatic stream(int low_bin, int high_bin, logic [23:0] value);
    request_valid = 1'b1;
    shifted_bin[0] = 7'(low_bin);
    shifted_bin[1] = 7'(high_bin);
    same_word = low_bin == high_bin;
    power_in = value;
    readout_in = 1'b0;
    report_in = 1'b0;
    if (low_bin % 2 == int'(PARITY))
      model_update(low_bin / 2, 0, value, 1'b0, 1'b0);
    if (high_bin % 2 == int'(PARITY))
      model_update(high_bin / 2, 1, value, 1'b0, 1'b0);
    @(negedge clk);
    request_valid = 1'b0;
  endtask

  task automatic check_memory(string label);
    int bad = 0;
    idle(30);
    for (int row = 0; row < ROWS; row++) begin
      if (dut.u_ram.u_macro.memory[row] != {model[row][1], model[row][0]}) begin
        if (bad < 4)
          $display("ERROR %s row %0d memory %h model %h", label, row,
                   dut.u_ram.u_macro.memory[row], {model[row][1], model[row][0]});
        bad++;
      end
    end
    errors += bad;
    $display("%s: memory %s", label, bad == 0 ? "matches the model" : "MISMATCH");
  endtask

  task automatic check_hits(string label);
    int bad = 0;
    idle(10);
    if (reported_hits.size() + drops != expected_hits.size()) begin
      $display("ERROR %s %0d hits reported, %0d dropped, %0d expected", label,
               reported_hits.size(), drops, expected_hits.size());
      bad++;
    end
    foreach (reported_hits[i]) begin
      int found = -1;
      foreach (expected_hits[j])
        if (expected_hits[j] == reported_hits[i])
          found = j;
      if (found < 0) begin
        $display("ERROR %s unexpected hit %h", label, reported_hits[i]);
        bad++;
      end else begin
        expected_hits.delete(found);
      end
    end
    errors += bad;
    $display("%s: %0d hits reported, %0d dropped, %s", label, reported_hits.size(), drops,
             bad == 0 ? "as expected" : "MISMATCH");
    reported_hits.delete();
    expected_hits.delete();
    drops = 0;
  endtask

  task automatic clear_timing();
    request_cycle.delete();
    write_cycles.delete();
  endtask

  // bins that fall into this bank or the other one
  function automatic int bin_here(int row);
    return 2 * row + int'(PARITY);
  endfunction

  function automatic int bin_other(int row);
    return 2 * row + 1 - int'(PARITY);
  endfunction

  int low_bin;
  int high_bin;
  int positions [$];

  initial begin
    // load known contents
    for (int row = 0; row < ROWS; row++) begin
      model[row][0] = $urandom_range(0, 1 << 20);
      model[row][1] = $urandom_range(0, 1 << 20);
      dut.u_ram.u_macro.memory[row] = {model[row][1], model[row][0]};
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    $display("free bank: one hypothesis");
    clear_timing();
    send(bin_here(3), bin_other(9), 24'd100);
    idle(10);
    if (write_cycles.size() != 1 || write_cycles[0] - request_cycle[0] != 4) begin
      $display("ERROR free bank write after %0d cycles", write_cycles.size() ? write_cycles[0] - request_cycle[0] : -1);
      errors++;
    end else begin
      $display("free bank: request register to macro write %0d cycles", write_cycles[0] - request_cycle[0]);
    end
    check_memory("free bank");

    $display("merge: both hypotheses reach one word");
    clear_timing();
    send(bin_here(5), bin_here(5), 24'd200);
    idle(10);
    if (write_cycles.size() != 1) begin
      $display("ERROR merge made %0d writes", write_cycles.size());
      errors++;
    end
    check_memory("merge");

    $display("collision: both hypotheses reach one bank, different words");
    clear_timing();
    send(bin_here(7), bin_here(8), 24'd300);
    idle(10);
    if (write_cycles.size() != 2 || write_cycles[1] - request_cycle[0] != 5) begin
      $display("ERROR collision writes %0d, second after %0d", write_cycles.size(),
               write_cycles.size() > 1 ? write_cycles[1] - request_cycle[0] : -1);
      errors++;
    end else begin
      $display("collision: request register to second write %0d cycles", write_cycles[1] - request_cycle[0]);
    end
    check_memory("collision");

    // forwarding: the same word again after 0 to 4 idle cycles
    for (int gap = 0; gap <= 4; gap++) begin
      $display("forwarding at distance %0d", gap + 1);
      send(bin_here(10), bin_here(10), 24'd1000 + 24'(gap));
      idle(gap);
      send(bin_here(10), bin_other(10), 24'd2000 + 24'(gap));
      idle(gap);
      send(bin_other(10), bin_here(10), 24'd3000 + 24'(gap));
      check_memory($sformatf("forwarding at distance %0d", gap + 1));
    end

    // a read meets the write of the other half of its word
    for (int gap = 0; gap <= 3; gap++) begin
      $display("other half written %0d cycles before the read", gap + 1);
      send(bin_here(12), bin_other(12), 24'd11);
      idle(gap);
      send(bin_other(12), bin_here(12), 24'd13);
      check_memory($sformatf("other half at distance %0d", gap + 1));
    end

    // forwarding behind queued updates
    $display("forwarding through the queue");
    send(bin_here(20), bin_here(21), 24'd5);
    send(bin_here(21), bin_here(20), 24'd7);
    send(bin_here(20), bin_here(21), 24'd9);
    check_memory("queued forwarding");

    // queue of 16: collisions on 16 consecutive cycles
    $display("queue of 16");
    @(negedge clk);
    for (int i = 0; i < 16; i++)
      stream(bin_here(i), bin_here(i + 32), 24'(i + 1));
    idle(16);
    for (int i = 0; i < 16; i++)
      stream(bin_here(i + 16), bin_here(i + 40), 24'(i + 1));
    check_memory("queue of 16");
    if (max_count != acq_pkg::QUEUE_DEPTH) begin
      $display("ERROR queue peaked at %0d", max_count);
      errors++;
    end else begin
      $display("queue of 16: peak occupancy %0d", max_count);
    end

    // saturation
    $display("saturation");
    dut.u_ram.u_macro.memory[30] = {32'hffff_fff0, 32'hff00_0000};
    model[30][0] = 32'hff00_0000;
    model[30][1] = 32'hffff_fff0;
    send(bin_here(30), bin_here(30), 24'hff_ffff);
    send(bin_here(30), bin_here(30), 24'hff_ffff);
    send(bin_here(30), bin_here(30), 24'hff_ffff);
    check_memory("saturation");
    if (model[30][1] != 32'hffff_ffff || model[30][0] != 32'hffff_ffff) begin
      $display("ERROR saturation case did not saturate in the model");
      errors++;
    end

    // readout with two hits in one cycle
    $display("readout: two hits in one cycle");
    send(bin_here(40), bin_here(40), 24'd5000);
    send(bin_here(40), bin_here(40), 24'd77, 1'b1, 1'b1);
    check_hits("two hits");
    check_memory("readout");

    // readout without report enable
    $display("readout with reports suppressed");
    send(bin_here(41), bin_here(41), 24'd5000);
    send(bin_here(41), bin_here(41), 24'd78, 1'b1, 1'b0);
    check_hits("suppressed readout");
    check_memory("suppressed readout");

    // readout of colliding words and a full hit register
    $display("readout: hit register full");
    send(bin_here(42), bin_here(43), 24'd6000);
    send(bin_here(44), bin_here(44), 24'd6000);
    send(bin_here(42), bin_here(42), 24'd1, 1'b1, 1'b1);
    send(bin_here(44), bin_here(44), 24'd2, 1'b1, 1'b1);
    send(bin_here(43), bin_here(43), 24'd3, 1'b1, 1'b1);
    check_hits("full register");
    check_memory("full register");

    // random traffic at the densest pattern of the bin bus
    for (int run = 0; run < 4; run++) begin
      int number;
      positions.delete();
      number = 0;
      for (int p = 0; p < 32; p++)
        if ((run == 0 && p < 16) || (run > 0 && number < 16 && $urandom_range(0, 1) == 1)) begin
          positions.push_back(p);
          number++;
        end
      $display("random traffic %0d: %0d bins in every 32 cycles", run, positions.size());
      for (int group = 0; group < 40; group++) begin
        logic is_readout;
        int shift_low;
        int shift_high;
        is_readout = group % 20 == 0;
        shift_low = is_readout ? 0 : $urandom_range(0, 127);
        shift_high = is_readout ? shift_low : (run == 0 ? shift_low + 2 * $urandom_range(1, 3) : $urandom_range(0, 127));
        for (int p = 0; p < 32; p++) begin
          if (p inside {positions}) begin
            int k;
            k = $urandom_range(0, 127);
            low_bin = (k - shift_low) & 127;
            high_bin = (k - shift_high) & 127;
            @(negedge clk);
            request_valid = 1'b1;
            shifted_bin[0] = 7'(low_bin);
            shifted_bin[1] = 7'(high_bin);
            same_word = low_bin == high_bin;
            power_in = 24'($urandom_range(0, 24'hff_ffff));
            readout_in = is_readout;
            report_in = is_readout;
            if (low_bin % 2 == int'(PARITY))
              model_update(low_bin / 2, 0, power_in, is_readout, is_readout);
            if (high_bin % 2 == int'(PARITY))
              model_update(high_bin / 2, 1, power_in, is_readout, is_readout);
          end else begin
            @(negedge clk);
            request_valid = 1'b0;
          end
        end
      end
      @(negedge clk);
      request_valid = 1'b0;
      check_memory($sformatf("random traffic %0d", run));
      check_hits($sformatf("random traffic %0d", run));
      $display("random traffic %0d: peak queue occupancy %0d", run, max_count);
      if (max_count > acq_pkg::QUEUE_DEPTH)
        errors++;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
