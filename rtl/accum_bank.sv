// Accumulator bank

module accum_bank #(
  parameter logic PARITY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // requests of the hypothesis pair, before the request register
  input  logic             request_valid,
  input  logic [1:0][6:0]  shifted_bin,
  input  logic             same_word,
  input  logic [23:0]      bin_power,
  input  logic             bin_readout,
  input  logic             bin_report,
  input  logic [31:0]      threshold,
  input  logic             threshold_enabled,

  // memory BIST
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [5:0]       bist_address,
  input  logic [1:0]       bist_background,
  output logic             bist_fail,

  // hits, one register per half
  input  logic [1:0]       hit_grant,
  output logic [1:0]       hit_full,
  output logic [1:0][5:0]  hit_row,
  output logic [1:0][31:0] hit_sum,
  output logic [1:0]       drop
);

  typedef struct packed {
    logic [5:0]  row;
    logic [1:0]  mask;
    logic [23:0] power;
    logic        readout;
    logic        report;
  } update_t;

  // request register
  logic [23:0] power;
  logic        readout;
  logic        report;
  logic        first_valid;
  logic [5:0]  first_row;
  logic [1:0]  first_mask;
  logic        second_valid;
  logic [5:0]  second_row;

  // issue
  update_t     first_update;
  update_t     second_update;
  update_t     head;
  update_t     issue;
  logic        queue_empty;
  logic        issue_valid;

  // macro ports behind the collar
  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  // read stage
  logic        read_valid;
  update_t     read_entry;
  logic [63:0] read_data;
  logic        match_add;
  logic        match_sum;
  logic        match_written;

  // add stage
  logic        add_valid;
  logic [5:0]  add_row;
  logic [1:0]  add_mask;
  logic        add_report;
  logic [1:0][23:0] addend;
  logic [1:0]  select_read;
  logic [1:0]  select_sum;
  logic [1:0]  select_written;
  logic [1:0]  select_previous;
  logic [1:0]  keep;
  logic [63:0] new_word;
  logic [1:0]  over;
  logic [1:0]  candidate;

  // words on their way to the macro and just written
  logic        sum_valid;
  logic [5:0]  sum_row;
  logic [63:0] sum_word;
  logic        written_valid;
  logic [5:0]  written_row;
  logic [63:0] written_word;
  logic [63:0] previous_word;

  // Compare in bytes and combine the results as a tree, which keeps the
  // threshold test as shallow as the adder beside it.
  function automatic logic at_or_above(logic [31:0] value, logic [31:0] limit);
    logic [3:0] greater;
    logic [3:0] equal;
    for (int i = 0; i < 4; i++) begin
      greater[i] = value[8*i +: 8] > limit[8*i +: 8];
      equal[i] = value[8*i +: 8] == limit[8*i +: 8];
    end
    return greater[3]
        || (equal[3] && greater[2])
        || (equal[3] && equal[2] && greater[1])
        || (equal[3] && equal[2] && equal[1] && (greater[0] || equal[0]));
  endfunction

  // take the requests of the pair that fall into this bank
  logic low_here;
  logic high_here;

  assign low_here = shifted_bin[0][0] == PARITY;
  assign high_here = shifted_bin[1][0] == PARITY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= request_valid && (low_here || high_here);
      second_valid <= request_valid && low_here && high_here && !same_word;
    end
  end

  always_ff @(posedge clk) begin
    power <= bin_power;
    readout <= bin_readout;
    report <= bin_report;
    first_row <= low_here ? shifted_bin[0][6:1] : shifted_bin[1][6:1];
    first_mask <= {high_here && (!low_here || same_word), low_here};
    second_row <= shifted_bin[1][6:1];
  end

  // issue the queue head, or the first request past an empty queue
  assign first_update = '{row: first_row, mask: first_mask, power: power, readout: readout, report: report};
  assign second_update = '{row: second_row, mask: 2'b10, power: power, readout: readout, report: report};

  assign issue_valid = !queue_empty || first_valid;
  assign issue = queue_empty ? first_update : head;

  // Write every request into the queue and pop one each cycle that issues.
  // A request issued past an empty queue is written and popped at once.
  bank_queue #(
    .WIDTH($bits(update_t)),
    .DEPTH(acq_pkg::QUEUE_DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(first_valid),
    .push_data(first_update),
    .push_behind(second_valid),
    .behind_data(second_update),
    .pop(issue_valid),
    .empty(queue_empty),
    .head(head)
  );

  // macro and its test collar
  bist_collar #(
    .DATA_WIDTH(64),
    .ADDRESS_WIDTH(6)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .func_read_enable(issue_valid),
    .func_read_address(issue.row),
    .func_write_enable(sum_valid),
    .func_write_address(sum_row),
    .func_write_data(sum_word),
    .read_enable(macro_read_enable),
    .read_address(macro_read_address),
    .write_enable(macro_write_enable),
    .write_address(macro_write_address),
    .write_data(macro_write_data),
    .read_data_q(read_data),
    .fail(bist_fail)
  );

  ram_64x64 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(macro_read_enable),
    .read_address(macro_read_address),
    .read_data(macro_read_data),
    .write_enable(macro_write_enable),
    .write_address(macro_write_address),
    .write_data(macro_write_data)
  );

  // register the read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    read_entry <= issue;
  end

  // Load the read data register straight from the macro in every cycle.
  // The macro holds its output between reads, so this also serves the
  // collar after a BIST read, and no enable sits on the read path.
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // Compare with the three older updates still in flight. The oldest of
  // them is written at the edge of this read, when the macro data is void.
  assign match_add = add_valid && add_row == read_entry.row;
  assign match_sum = sum_valid && sum_row == read_entry.row;
  assign match_written = written_valid && written_row == read_entry.row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      add_valid <= 1'b0;
    else
      add_valid <= read_valid;
  end

  // Register the word selects once per half to halve their load, and decide
  // here what each half adds and whether it keeps its old sum.
  always_ff @(posedge clk) begin
    add_row <= read_entry.row;
    add_mask <= read_entry.mask;
    add_report <= read_entry.report;
    for (int half = 0; half < 2; half++) begin
      addend[half] <= read_entry.mask[half] ? read_entry.power : 24'd0;
      select_sum[half] <= match_add;
      select_written[half] <= !match_add && match_sum;
      select_previous[half] <= !match_add && !match_sum && match_written;
      select_read[half] <= !match_add && !match_sum && !match_written;
      keep[half] <= !(read_entry.readout && read_entry.mask[half]);
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [31:0] old_sum;
    logic [32:0] total;

    // take the newest value of the half
    assign old_sum = ({32{select_read[half]}} & read_data[32*half +: 32])
                   | ({32{select_sum[half]}} & sum_word[32*half +: 32])
                   | ({32{select_written[half]}} & written_word[32*half +: 32])
                   | ({32{select_previous[half]}} & previous_word[32*half +: 32]);

    // Add the power into an updated half and saturate. A readout writes the
    // power alone, selected after the adder to keep it off the carry path.
    assign total = {1'b0, old_sum} + {9'd0, addend[half]};
    assign new_word[32*half +: 32] = !keep[half] ? {8'd0, addend[half]} : (total[32] ? 32'hffff_ffff : total[31:0]);

    // test the old sum at a readout
    assign over[half] = at_or_above(old_sum, threshold);
    // Threshold 0 turns the hits off. The flag gates the candidate, which is the
    // hit registers' enable, and stays off the compare, the partition's critical path.
    assign candidate[half] = add_valid && add_report && add_mask[half] && threshold_enabled;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hit_full[half] <= 1'b0;
        drop[half] <= 1'b0;
      end else begin
        if (candidate[half] && !hit_full[half])
          hit_full[half] <= over[half];
        else if (hit_grant[half])
          hit_full[half] <= 1'b0;
        drop[half] <= candidate[half] && hit_full[half] && over[half];
      end
    end

    always_ff @(posedge clk) begin
      if (candidate[half] && !hit_full[half]) begin
        hit_row[half] <= add_row;
        hit_sum[half] <= old_sum;
      end
    end
  end

`ifndef SYNTHESIS
  // Count the reporting readouts in the queue, where a wait of up to
  // QUEUE_DEPTH cycles puts their test well after cycle 8.
  int queued_reports = 0;
  logic reports_ahead;

  always @(posedge clk)
    if (!rst_n)
      queued_reports <= 0;
    else
      queued_reports <= queued_reports + int'(first_valid && report) + int'(second_valid && report)
                        - int'(issue_valid && issue.report);

  assign reports_ahead = ((first_valid || second_valid) && report) || queued_reports != 0
                       || (read_valid && read_entry.report);

  // The state before the first reset is arbitrary, as in gate-level runs that start from random values.
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;

  // Every reporting readout meets at its test the threshold it met at the request register.
  threshold_steady: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    reports_ahead |=> $stable(threshold) && $stable(threshold_enabled));
`endif

  // keep the words on their way to the macro and just written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      sum_valid <= add_valid;
      written_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_row <= add_row;
    sum_word <= new_word;
    written_row <= sum_row;
    written_word <= sum_word;
    previous_word <= written_word;
  end

endmodule
