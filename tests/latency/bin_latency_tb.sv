// Bin latency from the FFT output register to the last bank write

package bin_latency_pkg;

  typedef struct {
    realtime at;
    logic first;
    logic valid;
  } fft_event_t;

  typedef struct {
    realtime at;
    string path;
    int index;
    int block;
  } pin_event_t;

  typedef struct {
    realtime at;
    string path;
    int row;
  } write_event_t;

  fft_event_t fft_events [$];
  pin_event_t pin_events [$];
  write_event_t write_events [$];

endpackage

// Probes bound into the design, sampling at the clock edge before its updates
module bin_latency_fft_probe (
  input logic clk,
  input logic out_first,
  input logic out_valid
);

  always @(posedge clk)
    bin_latency_pkg::fft_events.push_back('{$realtime, out_first, out_valid});

endmodule

module bin_latency_pin_probe (
  input logic       clk,
  input logic       bin_valid,
  input logic [6:0] bin_index,
  input logic [9:0] bin_block
);

  always @(posedge clk)
    if (bin_valid === 1'b1)
      bin_latency_pkg::pin_events.push_back('{$realtime, $sformatf("%m"), int'(bin_index), int'(bin_block)});

endmodule

module bin_latency_write_probe (
  input logic       wclk,
  input logic       wen_in,
  input logic [5:0] waddr_in
);

  always @(posedge wclk)
    if (wen_in === 1'b1)
      bin_latency_pkg::write_events.push_back('{$realtime, $sformatf("%m"), int'(waddr_in)});

endmodule

bind fft256 bin_latency_fft_probe u_latency_fft_probe (.clk(clk), .out_first(out_first), .out_valid(out_valid));
bind acq_accum bin_latency_pin_probe u_latency_pin_probe (.clk(clk), .bin_valid(bin_valid), .bin_index(bin_index), .bin_block(bin_block));
bind fakeregfile_64x64 bin_latency_write_probe u_latency_write_probe (.wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in));

module bin_latency_tb;

  import acq_pkg::*;
  import bin_latency_pkg::*;

  localparam real CLK_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int BLOCKS = 4;
  localparam int FREE_LIMIT = 10;
  localparam int FREE_PLANNED = 9;
  localparam int SECOND_LIMIT = 10;
  localparam int PIN_PLANNED = 4;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MAX_REPORTS = 10;
  localparam string PARTITION_NAMES [PARTITIONS] = '{"u_accum_nw", "u_accum_ne", "u_accum_sw", "u_accum_se"};

  // Hypothesis rates, signed with 11 fraction bits. Pair 0 and pair 2 slide apart by one bin a
  // block, so their updates collide in one bank at every even block after 0 and part at every odd
  // one. Pair 1 always merges. Pair 3 parts by an odd number of bins from block 1 on.
  localparam int RATES [HYPOTHESES] = '{0, -2048, 0, 0, 1024, -1024, 2047, -2048};

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic sample_valid = 1'b0;
  logic [23:0] sample_data = '0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic report_valid;
  logic [TOP_REPORT_WIDTH-1:0] report_data;
  logic ring_out;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(RING_PERIOD_NS / 3);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  acq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(1'b1),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Build the ring vector: bases 0 to 15, dwell of 1024 blocks, the rates above, no threshold hit
  function automatic logic [RING_BITS-1:0] ring_vector();
    logic [SPINE_RING_BITS-1:0] spine;
    logic [ACCUM_RING_BITS-1:0] partition;
    logic [RING_BITS-1:0] vector;

    spine = '0;
    for (int c = 0; c < CHANNELS; c++)
      spine[c*BASE_WIDTH +: BASE_WIDTH] = BASE_WIDTH'(c);
    spine[CHANNELS*BASE_WIDTH +: POWER_SHIFT_WIDTH] = POWER_SHIFT_WIDTH'(16);
    spine[CHANNELS*BASE_WIDTH+POWER_SHIFT_WIDTH +: BLOCK_WIDTH] = '1;
    partition = '0;
    for (int h = 0; h < HYPOTHESES; h++)
      partition[h*RATE_WIDTH +: RATE_WIDTH] = RATE_WIDTH'(RATES[h]);
    partition[HYPOTHESES*RATE_WIDTH +: SUM_WIDTH] = '1;
    vector = spine;
    for (int p = 0; p < PARTITIONS; p++)
      vector[SPINE_RING_BITS + p*ACCUM_RING_BITS +: ACCUM_RING_BITS] = partition;
    return vector;
  endfunction

  // Shift the vector in, most significant bit first, then apply it
  task automatic configure();
    logic [RING_BITS-1:0] vector;

    vector = ring_vector();
    for (int bit_index = RING_BITS - 1; bit_index >= 0; bit_index--) begin
      @(negedge ring_clk);
      ring_shift = 1'b1;
      ring_in = vector[bit_index];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (32) @(negedge ring_clk);
  endtask

  // Return floor(n * rate / 2048) modulo the kept bins
  function automatic int shift_of(int block, int rate);
    int product;
    int quotient;

    product = block * rate;
    quotient = product >= 0 ? product / 2048 : -((-product + 2047) / 2048);
    return ((quotient % KEPT_BINS) + KEPT_BINS) % KEPT_BINS;
  endfunction

  function automatic int bit_reverse(int value, int width);
    int result;

    result = 0;
    for (int i = 0; i < width; i++)
      result |= ((value >> i) & 1) << (width - 1 - i);
    return result;
  endfunction

  // Return the partition and bank of a macro from its instance path, or -1
  function automatic void place_of(string path, output int partition, output int bank);
    int start;

    partition = -1;
    bank = -1;
    for (int p = 0; p < PARTITIONS; p++)
      for (int i = 0; i + PARTITION_NAMES[p].len() <= path.len(); i++)
        if (path.substr(i, i + PARTITION_NAMES[p].len() - 1) == PARTITION_NAMES[p]) begin
          partition = p;
          start = i + PARTITION_NAMES[p].len();
        end
    if (partition < 0)
      return;
    for (int i = start; i < path.len(); i++)
      if (path[i] == "[") begin
        bank = path.substr(i + 1, path.len() - 1).atoi();
        return;
      end
  endfunction

  int failures;
  int free_limit;
  int second_limit;
  int kept_channel [32];
  write_event_t writes [PARTITIONS][BANKS][$];
  bit used [PARTITIONS][BANKS][$];

  // Return the cycles from the FFT output register's load to the first unused write of a row, or -1
  function automatic int take_write(int partition, int bank, int row, realtime fft_at);
    for (int i = 0; i < writes[partition][bank].size(); i++) begin
      if (used[partition][bank][i] || writes[partition][bank][i].row != row)
        continue;
      if (writes[partition][bank][i].at <= fft_at)
        continue;
      if (writes[partition][bank][i].at > fft_at + 30 * CLK_PERIOD_NS)
        return -1;
      used[partition][bank][i] = 1'b1;
      return int'((writes[partition][bank][i].at - fft_at) / CLK_PERIOD_NS);
    end
    return -1;
  endfunction

  // Add one measured latency to a count and its range
  task automatic note(input int latency, ref int count, ref int least, ref int most);
    count++;
    least = latency < least ? latency : least;
    most = latency > most ? latency : most;
  endtask

  initial begin
    int position;
    int bins_seen;
    realtime fft_at [$];
    int fft_index [$];
    int free_count;
    int free_min;
    int free_max;
    int second_count;
    int second_min;
    int second_max;
    int pin_min;
    int pin_max;
    int partition;
    int bank;
    int missing;

    failures = 0;
    $display("bin latency: acq_top, bases 0 to 15, %0d blocks", BLOCKS);

    // Take the limits from +free_limit and +second_limit, else the specification's
    if (!$value$plusargs("free_limit=%d", free_limit))
      free_limit = FREE_LIMIT;
    if (!$value$plusargs("second_limit=%d", second_limit))
      second_limit = SECOND_LIMIT;
    if (free_limit != FREE_LIMIT || second_limit != SECOND_LIMIT)
      $display("bin latency: limits of %0d and %0d cycles, specification %0d and %0d", free_limit, second_limit,
               FREE_LIMIT, SECOND_LIMIT);

    // Reset both domains
    repeat (16) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("bin latency: resets released at %.1f ns", $realtime);

    configure();
    $display("bin latency: configuration applied at %.1f ns", $realtime);

    // Stream samples every other cycle until the partitions have seen the last block
    fork
      begin
        forever begin
          @(negedge clk);
          sample_valid = 1'b1;
          sample_data = {12'($urandom_range(4095, 0)), 12'($urandom_range(4095, 0))};
          @(negedge clk);
          sample_valid = 1'b0;
        end
      end
      begin
        bins_seen = 0;
        for (int cycle = 0; cycle < WATCHDOG_CYCLES; cycle++) begin
          @(negedge clk);
          bins_seen = 0;
          foreach (pin_events[i])
            if (pin_events[i].block == BLOCKS - 1)
              bins_seen++;
          if (bins_seen >= PARTITIONS * KEPT_BINS)
            break;
          if (cycle % 2000 == 1999)
            $display("bin latency: %0d cycles of samples, %0d bins at the partition pins", cycle + 1, pin_events.size());
        end
      end
    join_any
    disable fork;
    repeat (40) @(negedge clk);
    sample_valid = 1'b0;
    if (bins_seen < PARTITIONS * KEPT_BINS) begin
      $error("watchdog: block %0d did not reach every partition within %0d cycles (%0d bins seen)", BLOCKS - 1,
             WATCHDOG_CYCLES, pin_events.size());
      failures++;
    end
    $display("bin latency: %0d FFT outputs, %0d partition bins, %0d bank writes recorded",
             fft_events.size(), pin_events.size(), write_events.size());

    // Find the kept bins leaving the FFT, bin 8a+j at position 32 bitrev3(j) + bitrev5(a) and channel c on base c
    foreach (kept_channel[a])
      kept_channel[a] = a < CHANNELS ? a : -1;
    position = -1;
    foreach (fft_events[i]) begin
      if (fft_events[i].first === 1'b1)
        position = 0;
      else if (position >= 0)
        position++;
      if (position >= 0 && position < FFT_POINTS) begin
        int fft_bin;
        fft_bin = bit_reverse(position, 8);
        if (kept_channel[fft_bin >> 3] >= 0) begin
          fft_at.push_back(fft_events[i].at);
          fft_index.push_back(8 * kept_channel[fft_bin >> 3] + (fft_bin & 7));
        end
      end
    end

    // Sort the writes by partition and bank
    foreach (write_events[i]) begin
      place_of(write_events[i].path, partition, bank);
      if (partition < 0)
        continue;
      if (bank < 0 || bank >= BANKS) begin
        $error("no bank number in the macro path %s", write_events[i].path);
        failures++;
        continue;
      end
      writes[partition][bank].push_back(write_events[i]);
      used[partition][bank].push_back(1'b0);
    end

    // Match every bin at a partition's pins to its FFT output, then find its writes
    free_count = 0;
    second_count = 0;
    free_min = 1000;
    free_max = -1;
    second_min = 1000;
    second_max = -1;
    pin_min = 1000;
    pin_max = -1;
    missing = 0;
    foreach (pin_events[i]) begin
      realtime fft_time;
      int latency;
      int found;

      place_of(pin_events[i].path, partition, bank);
      if (partition < 0 || pin_events[i].block >= BLOCKS)
        continue;
      found = -1;
      foreach (fft_at[j])
        if (fft_index[j] == pin_events[i].index && fft_at[j] < pin_events[i].at && fft_at[j] >= pin_events[i].at - 12 * CLK_PERIOD_NS)
          found = j;
      if (found < 0) begin
        if (missing < MAX_REPORTS)
          $error("%s: bin %0d of block %0d at %.1f ns has no FFT output within 12 cycles", PARTITION_NAMES[partition],
                 pin_events[i].index, pin_events[i].block, pin_events[i].at);
        missing++;
        continue;
      end
      fft_time = fft_at[found] - CLK_PERIOD_NS;
      latency = int'((pin_events[i].at - fft_time) / CLK_PERIOD_NS);
      pin_min = latency < pin_min ? latency : pin_min;
      pin_max = latency > pin_max ? latency : pin_max;

      for (int pair = 0; pair < HYPOTHESES / 2; pair++) begin
        int low_bin;
        int high_bin;
        int low_latency;
        int high_latency;

        low_bin = (pin_events[i].index - shift_of(pin_events[i].block, RATES[2*pair]) + KEPT_BINS) % KEPT_BINS;
        high_bin = (pin_events[i].index - shift_of(pin_events[i].block, RATES[2*pair+1]) + KEPT_BINS) % KEPT_BINS;
        low_latency = take_write(partition, 2 * pair + low_bin % 2, low_bin / 2, fft_time);
        high_latency = low_bin == high_bin ? low_latency : take_write(partition, 2 * pair + high_bin % 2, high_bin / 2, fft_time);
        if (low_latency < 0 || high_latency < 0) begin
          if (missing < MAX_REPORTS)
            $error("%s: bin %0d of block %0d, pair %0d: no write of bin %0d or %0d within 30 cycles",
                   PARTITION_NAMES[partition], pin_events[i].index, pin_events[i].block, pair, low_bin, high_bin);
          missing++;
          continue;
        end

        // A pair in one bank on different words collides, and its later write is the queued one
        if (low_bin == high_bin) begin
          note(low_latency, free_count, free_min, free_max);
        end else if (low_bin % 2 == high_bin % 2) begin
          note(low_latency < high_latency ? low_latency : high_latency, free_count, free_min, free_max);
          note(low_latency > high_latency ? low_latency : high_latency, second_count, second_min, second_max);
        end else begin
          note(low_latency, free_count, free_min, free_max);
          note(high_latency, free_count, free_min, free_max);
        end
      end
    end

    // Report
    $display("bin latency: FFT output register to partition input register: %0d to %0d cycles (plan %0d)",
             pin_min, pin_max, PIN_PLANNED);
    $display("bin latency: free bank, %0d updates: %0d to %0d cycles to the write (limit %0d, plan %0d)",
             free_count, free_min, free_max, free_limit, FREE_PLANNED);
    $display("bin latency: second of a colliding pair, %0d updates: %0d to %0d cycles to the write (limit %0d)",
             second_count, second_min, second_max, second_limit);
    if (missing > 0) begin
      $error("%0d bins or writes could not be matched", missing);
      failures++;
    end
    if (free_count == 0 || second_count == 0) begin
      $error("no %s measured", free_count == 0 ? "free-bank update" : "colliding pair");
      failures++;
    end
    if (free_max > free_limit) begin
      $error("a free-bank update took %0d cycles, over %0d", free_max, free_limit);
      failures++;
    end
    if (second_max > second_limit) begin
      $error("the second of a colliding pair took %0d cycles, over %0d", second_max, second_limit);
      failures++;
    end
    if (failures == 0)
      $display("BIN LATENCY PASS: free bank %0d cycles, second of a colliding pair %0d cycles", free_max, second_max);
    else
      $display("BIN LATENCY FAIL: %0d failures", failures);
    $finish;
  end

endmodule
