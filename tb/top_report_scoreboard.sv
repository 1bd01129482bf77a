// Report port receiver and scoreboard

module top_report_scoreboard
  import top_bench_pkg::*;
(
  input  logic        clk,
  input  logic        report_valid,
  input  logic [43:0] report_data,
  output logic        report_ready
);

  // Each expected word: [43:0] report, [59:44] readout group, [60] optional,
  // [63:61] segment. Groups count readouts in time order. Within one
  // partition every report of a group comes before any of a later group,
  // while the order inside a group and across partitions is free. Clear
  // keep_order when hits wait in their registers across readouts, because
  // the arbiter may then pass a later hit first.
  localparam int DEPTH = 1 << 14;
  localparam logic [63:0] END_WORD = '1;

  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_STRETCH} ready_mode_t;

  logic [63:0] expected [DEPTH];
  bit taken [DEPTH];
  bit closed [DEPTH];

  // entries of each report word, chained in file order
  int first_entry [longint];
  int next_entry [DEPTH];
  int count = 0;
  int received = 0;
  int received_from [PARTITIONS] = '{default: 0};
  int stalls = 0;
  longint cycle = 0;
  longint first_cycle [int];

  ready_mode_t ready_mode;
  bit checking;
  bit verbose;
  bit keep_order;
  bit in_reset;
  bit holding;
  logic [43:0] held_data;

  initial begin
    report_ready = 1'b1;
    ready_mode = READY_HIGH;
    checking = 1'b0;
    keep_order = 1'b1;
    verbose = $test$plusargs("verbose");
    in_reset = 1'b0;
    holding = 1'b0;
    held_data = '0;
  end

  function automatic int group_of(int entry);
    return int'(expected[entry][59:44]);
  endfunction

  function automatic bit optional(int entry);
    return expected[entry][60];
  endfunction

  function automatic int segment_of(int entry);
    return int'(expected[entry][63:61]);
  endfunction

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++) begin
      expected[i] = END_WORD;
      taken[i] = 1'b0;
      closed[i] = 1'b0;
    end
    $readmemh(path, expected);
    count = 0;
    while (count < DEPTH && expected[count] != END_WORD)
      count++;
    if (count == DEPTH)
      error($sformatf("%s fills all %0d entries of the scoreboard", path, DEPTH));

    // index the entries by report word
    first_entry.delete();
    for (int i = count - 1; i >= 0; i--) begin
      next_entry[i] = first_entry.exists(longint'(expected[i][43:0])) ? first_entry[longint'(expected[i][43:0])] : -1;
      first_entry[longint'(expected[i][43:0])] = i;
    end
  endtask

  // match one transferred report
  function automatic void take(logic [43:0] word);
    int partition;
    int found;
    int group;
    partition = int'(word[43:42]);
    found = first_entry.exists(longint'(word)) ? first_entry[longint'(word)] : -1;
    while (found >= 0 && (taken[found] || closed[found]))
      found = next_entry[found];
    if (found < 0) begin
      error($sformatf("unexpected report %s at cycle %0d", describe_report(word), cycle));
      return;
    end
    taken[found] = 1'b1;
    received++;
    received_from[partition]++;
    group = group_of(found);
    if (verbose)
      $display("[%0t] report %s of readout %0d", $time, describe_report(word), group);
    if (!first_cycle.exists(group))
      first_cycle[group] = cycle;

    // close the earlier readouts of this partition
    for (int i = 0; i < count && keep_order; i++) begin
      if (!taken[i] && !closed[i] && int'(expected[i][43:42]) == partition && group_of(i) < group) begin
        if (!optional(i))
          error($sformatf("report %s of readout %0d missing before readout %0d", describe_report(expected[i][43:0]), group_of(i), group));
        closed[i] = 1'b1;
      end
    end
  endfunction

  // check that every required report up to a segment arrived
  function automatic void finish_segment(int segment);
    int required;
    int seen;
    required = 0;
    seen = 0;
    for (int i = 0; i < count; i++) begin
      if (segment_of(i) <= segment && !closed[i]) begin
        if (!optional(i))
          required++;
        if (taken[i])
          seen++;
        else if (!optional(i))
          error($sformatf("report %s of readout %0d never arrived", describe_report(expected[i][43:0]), group_of(i)));
        closed[i] = 1'b1;
      end
    end
    $display("[%0t] segment %0d: %0d reports matched, %0d required", $time, segment, seen, required);
  endfunction

  function automatic int hits(int partition, int segment);
    int total;
    total = 0;
    for (int i = 0; i < count; i++)
      if (int'(expected[i][43:42]) == partition && segment_of(i) == segment)
        total++;
    return total;
  endfunction

  // cycles between the first reports of two readouts
  function automatic real readout_spacing(int first_group, int last_group);
    if (!first_cycle.exists(first_group) || !first_cycle.exists(last_group))
      return -1.0;
    return real'(first_cycle[last_group] - first_cycle[first_group]);
  endfunction

  // Drive report_ready. The long stretches hold it low for 900 of every
  // 1,200 cycles, which covers one readout of a four-block dwell but never
  // two, so the partition queues do not overflow.
  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: report_ready <= 1'b1;
      READY_LOW: report_ready <= 1'b0;
      READY_RANDOM: report_ready <= 1'($urandom_range(1, 0));
      READY_STRETCH: report_ready <= (cycle % 1200 < 900) ? 1'b0 : 1'($urandom_range(1, 0));
    endcase
  end

  // take reports and check that a waiting one holds
  always @(posedge clk) begin
    cycle++;
    if (checking && !in_reset) begin
      if (holding) begin
        if (!report_valid)
          error($sformatf("report_valid fell while %s was not taken", describe_report(held_data)));
        else if (report_data != held_data)
          error($sformatf("report_data changed from %s to %s before it was taken", describe_report(held_data), describe_report(report_data)));
      end
      holding = report_valid && !report_ready;
      held_data = report_data;
      if (report_valid && !report_ready)
        stalls++;
      if (report_valid && report_ready)
        take(report_data);
    end else begin
      holding = 1'b0;
    end
  end

endmodule
