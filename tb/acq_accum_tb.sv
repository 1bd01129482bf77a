// Accumulation partition testbench

`timescale 1ns/1ps

module acq_accum_tb;

  import acq_pkg::*;

  localparam int SEGMENT_BITS = ACCUM_RING_BITS;
  localparam int CONFIG_BITS = ACCUM_CONFIG_BITS;
  localparam int THRESHOLD_LSB = HYPOTHESES * RATE_WIDTH;
  localparam int RESET_FLAG_BIT = CONFIG_BITS;
  localparam int FAIL_LSB = CONFIG_BITS + 1;
  localparam int DROP_LSB = CONFIG_BITS + 1 + BANKS;
  localparam longint unsigned SUM_MAX = 64'hFFFF_FFFF;
  localparam longint unsigned POWER_MAX = 64'hFF_FFFF;
  localparam int DROP_MAX = 65535;

  // clocks
  real period_ns = 1.0;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // offset the ring clock from every clk edge
  initial begin
    #(0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic bin_valid = 1'b0;
  logic [INDEX_WIDTH-1:0] bin_index = '0;
  logic [BLOCK_WIDTH-1:0] bin_block = '0;
  logic [POWER_WIDTH-1:0] bin_power = '0;
  logic bin_load = 1'b0;
  logic config_accept = 1'b0;
  logic bist_enable = 1'b0;
  logic bist_write = 1'b0;
  logic bist_read = 1'b0;
  logic [BIST_ADDRESS_WIDTH-1:0] bist_address = '0;
  logic [1:0] bist_background = '0;
  logic bist_fail;
  logic report_valid;
  logic [PART_REPORT_WIDTH-1:0] report_data;
  logic report_ready = 1'b1;
  logic ring_in = 1'b0;
  logic ring_out;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic [ACCUM_SCAN_CHAINS-1:0] scan_in = '0;
  logic [ACCUM_SCAN_CHAINS-1:0] scan_out;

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
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_fail(bist_fail),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // result bookkeeping
  string test_name = "banks";
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("[%0t] ERROR: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // stimulus random numbers, independent of the simulator's own generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // bit reversal of positions
  function automatic int bitrev3(int value);
    return ((value & 1) << 2) | (value & 2) | ((value >> 2) & 1);
  endfunction

  function automatic int bitrev5(int value);
    int result = 0;
    for (int i = 0; i < 5; i++)
      result |= ((value >> i) & 1) << (4 - i);
    return result;
  endfunction

  // channel bases and the kept index at each position of a block
  int bases [CHANNELS];
  int order_index [FFT_POINTS];
  int position_of [KEPT_BINS];

  function automatic void set_bases();
    for (int position = 0; position < FFT_POINTS; position++)
      order_index[position] = -1;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int j = 0; j < 8; j++) begin
        int position = 32 * bitrev3(j) + bitrev5(bases[c]);
        if (order_index[position] != -1)
          fail($sformatf("bench: base %0d used twice", bases[c]));
        order_index[position] = 8 * c + j;
        position_of[8 * c + j] = position;
      end
    end
  endfunction

  function automatic void set_distinct_bases(int first_fixed);
    bit used [32];
    for (int c = 0; c < first_fixed; c++)
      used[bases[c]] = 1'b1;
    for (int c = first_fixed; c < CHANNELS; c++) begin
      int candidate;
      do candidate = random_below(32); while (used[candidate]);
      used[candidate] = 1'b1;
      bases[c] = candidate;
    end
    set_bases();
  endfunction

  // rates and threshold packed as in the partition's segment
  logic [RATE_WIDTH-1:0] cfg_rate [HYPOTHESES];
  logic [SUM_WIDTH-1:0] cfg_threshold;

  function automatic logic [CONFIG_BITS-1:0] config_vector();
    logic [CONFIG_BITS-1:0] vector;
    for (int h = 0; h < HYPOTHESES; h++)
      vector[RATE_WIDTH*h +: RATE_WIDTH] = cfg_rate[h];
    vector[THRESHOLD_LSB +: SUM_WIDTH] = cfg_threshold;
    return vector;
  endfunction

  function automatic void set_rates(int r0, int r1, int r2, int r3, int r4, int r5, int r6, int r7);
    cfg_rate[0] = RATE_WIDTH'(r0);
    cfg_rate[1] = RATE_WIDTH'(r1);
    cfg_rate[2] = RATE_WIDTH'(r2);
    cfg_rate[3] = RATE_WIDTH'(r3);
    cfg_rate[4] = RATE_WIDTH'(r4);
    cfg_rate[5] = RATE_WIDTH'(r5);
    cfg_rate[6] = RATE_WIDTH'(r6);
    cfg_rate[7] = RATE_WIDTH'(r7);
  endfunction

  function automatic int shift_of(int block, logic [RATE_WIDTH-1:0] rate);
    int product;
    product = block * int'($signed(rate));
    return product >>> RATE_FRACTION;
  endfunction

  // reference model of the interface's slide, saturating sum, readout and threshold, fed from the sampled pins
  longint unsigned accumulator [KEPT_BINS][HYPOTHESES];
  bit accumulator_known [KEPT_BINS][HYPOTHESES];
  logic [CONFIG_BITS-1:0] shadow_model = '0;
  logic [CONFIG_BITS-1:0] pending_model = '0;
  logic [CONFIG_BITS-1:0] working_model = '0;
  bit dwell_seen = 1'b0;
  bit readout_enabled = 1'b0;

  typedef struct {
    int hypothesis;
    int bin;
    longint unsigned sum;
    longint cycle;
    bit guaranteed;
  } hit_t;

  hit_t expected [$];
  longint register_last [BANKS][2];
  longint last_crowded = -100000;
  int hits_total = 0;
  int hits_guaranteed = 0;
  int hits_received = 0;
  int hits_missing = 0;
  int unknown_reads = 0;
  int quiet_sums = 0;
  int saturated_hits = 0;
  int unit_hits = 0;

  // stimulus coverage, counted at the pins
  int merge_count [BANKS];
  int collision_count [BANKS];
  longint word_last_cycle [BANKS][64];
  int word_last_block [BANKS][64];
  int word_last_halves [BANKS][64];
  int block_serial = 0;
  int near_block_boundary = 0;
  int near_dwell_boundary = 0;
  int near_other_half = 0;
  int double_hits = 0;
  int accept_with_load = 0;

  function automatic void count_word(int bank, int row, int halves, int block);
    if (cycle - word_last_cycle[bank][row] <= 3) begin
      if (word_last_block[bank][row] != block_serial) begin
        if (block == 0)
          near_dwell_boundary++;
        else
          near_block_boundary++;
      end
      if ((halves & word_last_halves[bank][row]) == 0)
        near_other_half++;
    end
    word_last_cycle[bank][row] = cycle;
    word_last_block[bank][row] = block_serial;
    word_last_halves[bank][row] = halves;
  endfunction

  function automatic void count_requests(int k, int block);
    for (int pair = 0; pair < HYPOTHESES / 2; pair++) begin
      int even;
      int odd;
      even = (k - shift_of(block, working_model[RATE_WIDTH*(2*pair) +: RATE_WIDTH])) & (KEPT_BINS - 1);
      odd = (k - shift_of(block, working_model[RATE_WIDTH*(2*pair+1) +: RATE_WIDTH])) & (KEPT_BINS - 1);
      if (even == odd) begin
        merge_count[2 * pair + (even & 1)]++;
        count_word(2 * pair + (even & 1), even >> 1, 3, block);
      end else begin
        if ((even & 1) == (odd & 1))
          collision_count[2 * pair + (even & 1)]++;
        count_word(2 * pair + (even & 1), even >> 1, 1, block);
        count_word(2 * pair + (odd & 1), odd >> 1, 2, block);
      end
    end
  endfunction

  function automatic void require_count(string what, int count);
    note($sformatf("%s: %0d", what, count));
    if (count == 0)
      fail($sformatf("stimulus never reached %s", what));
  endfunction

  function automatic void require_banks();
    for (int b = 0; b < BANKS; b++) begin
      note($sformatf("bank %0d: %0d merges, %0d collisions", b, merge_count[b], collision_count[b]));
      if (merge_count[b] == 0 || collision_count[b] == 0)
        fail($sformatf("bank %0d lacks a merge or a collision", b));
    end
  endfunction

  function automatic void forget_state();
    for (int k = 0; k < KEPT_BINS; k++)
      for (int h = 0; h < HYPOTHESES; h++)
        accumulator_known[k][h] = 1'b0;
    dwell_seen = 1'b0;
    readout_enabled = 1'b0;
  endfunction

  function automatic void clear_accounting();
    expected.delete();
    hits_total = 0;
    hits_guaranteed = 0;
    hits_received = 0;
    hits_missing = 0;
    for (int b = 0; b < BANKS; b++) begin
      register_last[b][0] = -100000;
      register_last[b][1] = -100000;
    end
  endfunction

  function automatic void model_reset();
    forget_state();
    pending_model = '0;
    working_model = '0;
    clear_accounting();
  endfunction

  function automatic void model_bin(int k, int block, longint unsigned power, bit load, bit first);
    hit_t burst [$];
    logic [SUM_WIDTH-1:0] threshold;
    if (load)
      working_model = pending_model;

    // report a readout only when the whole previous dwell was seen
    if (first && block == 0) begin
      readout_enabled = dwell_seen && !load;
      dwell_seen = 1'b1;
    end
    if (first)
      block_serial++;
    count_requests(k, block);
    threshold = working_model[THRESHOLD_LSB +: SUM_WIDTH];
    for (int h = 0; h < HYPOTHESES; h++) begin
      int shifted;
      shifted = (k - shift_of(block, working_model[RATE_WIDTH*h +: RATE_WIDTH])) & (KEPT_BINS - 1);
      if (block == 0) begin
        if (readout_enabled) begin
          // threshold 0 keeps the partition quiet, as of release 1.1
          if (!accumulator_known[shifted][h])
            unknown_reads++;
          else if (threshold == '0)
            quiet_sums++;
          else if (accumulator[shifted][h] >= longint'(threshold)) begin
            hit_t hit;
            hit.hypothesis = h;
            hit.bin = shifted;
            hit.sum = accumulator[shifted][h];
            hit.cycle = cycle;
            hit.guaranteed = 1'b0;
            burst.push_back(hit);
            if (hit.sum == SUM_MAX)
              saturated_hits++;
            if (hit.sum == 1)
              unit_hits++;
          end
        end
        accumulator[shifted][h] = power;
        accumulator_known[shifted][h] = 1'b1;
      end else begin
        longint unsigned total;
        total = accumulator[shifted][h] + power;
        accumulator[shifted][h] = (total > SUM_MAX) ? SUM_MAX : total;
      end
    end

    for (int a = 0; a < burst.size(); a++)
      for (int b = a + 1; b < burst.size(); b++)
        if ((burst[a].hypothesis >> 1) == (burst[b].hypothesis >> 1))
          double_hits++;

    // a hit is certain to be reported when its register has been free for long and the queue has room
    foreach (burst[i]) begin
      int bank;
      int half;
      bank = (burst[i].hypothesis >> 1) * 2 + (burst[i].bin & 1);
      half = burst[i].hypothesis & 1;
      burst[i].guaranteed = (cycle - register_last[bank][half] >= 40) && (cycle - last_crowded >= 40)
                            && (expected.size() + burst.size() <= REPORT_QUEUE_DEPTH);
      register_last[bank][half] = cycle;
    end
    foreach (burst[i]) begin
      expected.push_back(burst[i]);
      hits_total++;
      if (burst[i].guaranteed)
        hits_guaranteed++;
    end
  endfunction

  // bin bus driver: one word per cycle from a queue, idle when it is empty
  typedef struct packed {
    logic valid;
    logic [INDEX_WIDTH-1:0] index;
    logic [BLOCK_WIDTH-1:0] block;
    logic [POWER_WIDTH-1:0] power;
    logic load;
    logic first;
    logic accept;
  } bus_word_t;

  bus_word_t bus_queue [$];
  logic block_first = 1'b0;
  bit accept_request = 1'b0;
  longint last_bin_cycle = 0;

  always @(negedge clk) begin
    bus_word_t word;
    if (bus_queue.size() > 0)
      word = bus_queue.pop_front();
    else
      word = '0;
    bin_valid <= word.valid;
    bin_load <= word.load;
    block_first <= word.first;
    if (word.valid) begin
      bin_index <= word.index;
      bin_block <= word.block;
      bin_power <= word.power;
    end else begin
      bin_index <= INDEX_WIDTH'(random32());
      bin_block <= BLOCK_WIDTH'(random32());
      bin_power <= POWER_WIDTH'(random32());
    end
    config_accept <= accept_request || word.accept;
    accept_request = 1'b0;
  end

  // report_ready modes
  int ready_mode = 0;
  int ready_percent = 50;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  always @(negedge clk) begin
    case (ready_mode)
      READY_HIGH: report_ready <= 1'b1;
      READY_LOW: report_ready <= 1'b0;
      default: report_ready <= (random_below(100) < ready_percent);
    endcase
  end

  // monitor and model at every clock edge, on the values the partition samples
  bit checking = 1'b0;
  logic ready_seen_1 = 1'b0;
  logic ready_seen_2 = 1'b0;
  logic reset_seen_1 = 1'b0;
  logic bist_seen_1 = 1'b0;
  int ready_high_run = 0;
  longint last_report_cycle = 0;
  int words_received = 0;

  function automatic void take_report();
    int hypothesis;
    int bin;
    longint unsigned sum;
    int found;
    hypothesis = int'(report_data[PART_REPORT_WIDTH-1 -: HYP_WIDTH]);
    bin = int'(report_data[SUM_WIDTH +: INDEX_WIDTH]);
    sum = longint'(report_data[SUM_WIDTH-1:0]);
    words_received++;
    last_report_cycle = cycle;
    if (!ready_seen_2)
      fail($sformatf("report word (h %0d, bin %0d) sent although report_ready was low two edges before", hypothesis, bin));
    if (!reset_seen_1)
      fail("report_valid high in the cycle after rst_n was low");
    found = -1;
    foreach (expected[i]) begin
      if (expected[i].hypothesis == hypothesis && expected[i].bin == bin && expected[i].sum == sum) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected report: hypothesis %0d bin %0d sum 0x%08h", hypothesis, bin, sum));
    end else begin
      expected.delete(found);
      hits_received++;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // reports and the stop-and-go rule
    if (checking && report_valid)
      take_report();

    // reset and BIST events
    if (!rst_n) begin
      model_reset();
    end else begin
      if (bist_enable && !bist_seen_1)
        forget_state();
      // take a config_accept in the cycle of bin_load as the earlier event
      if (config_accept)
        pending_model = shadow_model;
      if (config_accept && bin_valid && bin_load)
        accept_with_load++;
      if (bin_valid) begin
        model_bin(int'(bin_index), int'(bin_block), longint'(bin_power), bin_load, block_first);
        last_bin_cycle = cycle;
      end
    end

    // drop hits that can no longer arrive: report_ready has been high long enough to drain everything
    if (expected.size() > 8)
      last_crowded = cycle;
    while (expected.size() > 0 && ready_high_run > 100 && cycle - expected[0].cycle > 200) begin
      if (expected[0].guaranteed)
        fail($sformatf("lost report: hypothesis %0d bin %0d sum 0x%08h (readout at cycle %0d)",
                       expected[0].hypothesis, expected[0].bin, expected[0].sum, expected[0].cycle));
      void'(expected.pop_front());
      hits_missing++;
    end

    ready_high_run = report_ready ? ready_high_run + 1 : 0;
    ready_seen_2 = ready_seen_1;
    ready_seen_1 = report_ready;
    reset_seen_1 = rst_n;
    bist_seen_1 = bist_enable;
  end

  // blocks on the bin bus
  longint unsigned block_power [KEPT_BINS];
  bit block_mask [KEPT_BINS];
  int background_max = 4096;
  int background_percent = 100;
  int tone_bin [$];
  logic [RATE_WIDTH-1:0] tone_rate [$];
  longint unsigned tone_power [$];

  function automatic void make_powers(int block);
    for (int k = 0; k < KEPT_BINS; k++) begin
      block_power[k] = (random_below(100) < background_percent) ? longint'(random_below(background_max)) : 0;
      block_mask[k] = 1'b1;
    end
    foreach (tone_bin[t]) begin
      int k;
      longint unsigned total;
      k = (tone_bin[t] + shift_of(block, tone_rate[t])) & (KEPT_BINS - 1);
      total = block_power[k] + tone_power[t];
      block_power[k] = (total > POWER_MAX) ? POWER_MAX : total;
    end
  endfunction

  task automatic queue_block(int block, bit load, int stop_at);
    bit first;
    first = 1'b1;
    for (int position = 0; position < FFT_POINTS; position++) begin
      bus_word_t word;
      int k;
      word = '0;
      k = order_index[position];
      if (position < stop_at && k >= 0 && block_mask[k]) begin
        word.valid = 1'b1;
        word.index = INDEX_WIDTH'(k);
        word.block = BLOCK_WIDTH'(block);
        word.power = POWER_WIDTH'(block_power[k]);
        word.load = load && first;
        word.first = first;
        first = 1'b0;
      end
      bus_queue.push_back(word);
    end
  endtask

  task automatic send_block(int block, bit load, int stop_at = FFT_POINTS);
    queue_block(block, load, stop_at);
    wait (bus_queue.size() <= 2);
  endtask

  // raise config_accept with the bin_load of the block
  task automatic send_block_accepted(int block);
    int start;
    start = bus_queue.size();
    queue_block(block, 1'b1, FFT_POINTS);
    for (int i = start; i < bus_queue.size(); i++)
      bus_queue[i].accept = bus_queue[i].load;
    wait (bus_queue.size() <= 2);
  endtask

  task automatic send_dwells(int count, int length, bit load_first);
    for (int d = 0; d < count; d++) begin
      for (int n = 0; n < length; n++) begin
        make_powers(n);
        send_block(n, load_first && d == 0 && n == 0);
      end
    end
  endtask

  // readout block only: block 0 of the next dwell
  task automatic send_readout();
    make_powers(0);
    send_block(0, 1'b0);
  endtask

  task automatic bus_idle(int cycles);
    wait (bus_queue.size() == 0);
    repeat (cycles) @(negedge clk);
  endtask

  // ring access at the partition's pins
  logic [SEGMENT_BITS-1:0] ring_read_value;

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // shift a whole segment, most significant bit first, and return the old contents
  task automatic ring_shift_word(input logic [SEGMENT_BITS-1:0] data_in, input bit start_now = 1'b0);
    if (!start_now)
      @(negedge ring_clk);
    ring_shift = 1'b1;
    for (int j = 1; j <= SEGMENT_BITS; j++) begin
      @(negedge ring_clk);
      if (j == SEGMENT_BITS)
        ring_shift = 1'b0;
      ring_in = data_in[SEGMENT_BITS - j];
      ring_read_value[SEGMENT_BITS - j] = ring_out;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
  endtask

  task automatic ring_update_command(bit acted_upon, logic [CONFIG_BITS-1:0] shifted);
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    if (acted_upon)
      shadow_model = shifted;
    ring_wait(16);
  endtask

  task automatic ring_capture_command();
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_wait(16);
  endtask

  // update the shadow and accept it only with the bin_load of the next dwell
  task automatic configure_at_load(string label, int length);
    logic [CONFIG_BITS-1:0] vector;
    vector = config_vector();
    ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, vector});
    ring_update_command(1'b1, vector);
    note($sformatf("configuration %s in the shadow, accepted with the next bin_load: threshold 0x%08h", label,
                   cfg_threshold));
    make_powers(0);
    send_block_accepted(0);
    for (int n = 1; n < length; n++) begin
      make_powers(n);
      send_block(n, 1'b0);
    end
  endtask

  // Update the shadow while dwells of the current configuration go on, and
  // accept it with the bin_load of the dwell that follows them.
  task automatic configure_in_traffic(string label, int length);
    logic [CONFIG_BITS-1:0] vector;
    bit updated;
    int dwells;
    vector = config_vector();
    updated = 1'b0;
    dwells = 0;
    fork
      begin
        ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, vector});
        ring_update_command(1'b1, vector);
        updated = 1'b1;
      end
      while (!updated) begin
        send_dwells(1, length, 1'b0);
        dwells++;
      end
    join
    note($sformatf("configuration %s in the shadow after %0d dwells of traffic, accepted with the next bin_load: threshold 0x%08h",
                   label, dwells, cfg_threshold));
    make_powers(0);
    send_block_accepted(0);
    for (int n = 1; n < length; n++) begin
      make_powers(n);
      send_block(n, 1'b0);
    end
  endtask

  task automatic configure(string label);
    logic [CONFIG_BITS-1:0] vector;
    vector = config_vector();
    ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, vector});
    ring_update_command(1'b1, vector);
    accept_request = 1'b1;
    @(negedge clk);
    @(negedge clk);
    note($sformatf("configuration %s accepted: threshold 0x%08h", label, cfg_threshold));
  endtask

  // read the segment and check it against the expected status and shadow
  task automatic read_status(string label, int drop_expected, logic [BANKS-1:0] fail_expected, bit in_reset);
    int drop_count;
    ring_capture_command();
    ring_shift_word('0);
    drop_count = int'(ring_read_value[DROP_LSB +: DROP_COUNT_WIDTH]);
    if (ring_read_value[CONFIG_BITS-1:0] !== shadow_model)
      fail($sformatf("%s: shadow configuration %h, expected %h", label, ring_read_value[CONFIG_BITS-1:0], shadow_model));
    if (ring_read_value[RESET_FLAG_BIT] !== in_reset)
      fail($sformatf("%s: clk_in_reset %b, expected %b", label, ring_read_value[RESET_FLAG_BIT], in_reset));
    if (ring_read_value[FAIL_LSB +: BANKS] !== fail_expected)
      fail($sformatf("%s: bank fail bits %b, expected %b", label, ring_read_value[FAIL_LSB +: BANKS], fail_expected));
    if (drop_count != drop_expected)
      fail($sformatf("%s: drop_count %0d, expected %0d", label, drop_count, drop_expected));
    note($sformatf("%s: status read, drop_count %0d, fail %b, clk_in_reset %b", label, drop_count,
                   ring_read_value[FAIL_LSB +: BANKS], ring_read_value[RESET_FLAG_BIT]));
  endtask

  // wait until traffic and reports have settled, then account for every hit
  // A quiet checkpoint expects no hit at all, and needs readout sums that
  // threshold 0 kept quiet. With every_hit set, every hit must be reported.
  task automatic checkpoint(string label, bit quiet = 1'b0, bit every_hit = 1'b0);
    int dropped;
    ready_mode = READY_HIGH;
    wait (bus_queue.size() == 0);
    do @(negedge clk); while (cycle - last_bin_cycle < 300 || cycle - last_report_cycle < 100 || ready_high_run < 250);
    while (expected.size() > 0) begin
      if (expected[0].guaranteed)
        fail($sformatf("%s: lost report: hypothesis %0d bin %0d sum 0x%08h", label, expected[0].hypothesis,
                       expected[0].bin, expected[0].sum));
      void'(expected.pop_front());
      hits_missing++;
    end
    if (unknown_reads > 0)
      fail($sformatf("%s: bench stimulus read %0d accumulators of unknown value", label, unknown_reads));
    unknown_reads = 0;
    dropped = (hits_missing > DROP_MAX) ? DROP_MAX : hits_missing;
    note($sformatf("%s: %0d hits, %0d certain, %0d reported, %0d missing", label, hits_total, hits_guaranteed,
                   hits_received, hits_missing));
    if (quiet) begin
      note($sformatf("%s: %0d readout sums kept quiet by threshold 0", label, quiet_sums));
      if (hits_total != 0 || quiet_sums == 0)
        fail($sformatf("%s: the stimulus does not give a quiet readout", label));
    end else if (hits_total == 0) begin
      fail($sformatf("%s: no hit expected, so nothing was checked", label));
    end
    if (every_hit && hits_received != hits_total)
      fail($sformatf("%s: %0d of %0d hits reported", label, hits_received, hits_total));
    quiet_sums = 0;
    read_status(label, dropped, '0, 1'b0);
    clear_accounting();
  endtask

  // memory BIST from the pins: March C- with solid and checkerboard backgrounds
  task automatic bist_operation(bit write, bit read, int address, logic [1:0] background);
    @(negedge clk);
    bist_write = write;
    bist_read = read;
    bist_address = BIST_ADDRESS_WIDTH'(address);
    bist_background = background;
  endtask

  task automatic march(bit checkerboard, bit wrong_read);
    logic [1:0] zero;
    logic [1:0] one;
    zero = {checkerboard, 1'b0};
    one = {checkerboard, 1'b1};
    for (int a = 0; a < 64; a++)
      bist_operation(1, 0, a, zero);
    for (int a = 0; a < 64; a++) begin
      bist_operation(0, 1, a, wrong_read ? one : zero);
      bist_operation(1, 0, a, one);
    end
    for (int a = 0; a < 64; a++) begin
      bist_operation(0, 1, a, one);
      bist_operation(1, 0, a, zero);
    end
    for (int a = 63; a >= 0; a--) begin
      bist_operation(0, 1, a, zero);
      bist_operation(1, 0, a, one);
    end
    for (int a = 63; a >= 0; a--) begin
      bist_operation(0, 1, a, one);
      bist_operation(1, 0, a, zero);
    end
    for (int a = 0; a < 64; a++)
      bist_operation(0, 1, a, zero);
    bist_operation(0, 0, 0, zero);
  endtask

  // Print the first march's start and end, the window of the power run under BIST
  bit march_timed = 1'b0;

  task automatic run_bist(string label, bit wrong_read, bit fail_expected);
    bus_idle(64);
    note($sformatf("%s: BIST starts", label));
    @(negedge clk);
    bist_enable = 1'b1;
    repeat (8) @(negedge clk);
    if (!march_timed)
      $display("FIGURE bist_start_ns %0d", $time);
    march(1'b0, wrong_read);
    march(1'b1, 1'b0);
    if (!march_timed) begin
      $display("FIGURE bist_end_ns %0d", $time);
      march_timed = 1'b1;
    end
    repeat (16) @(negedge clk);
    if (bist_fail !== fail_expected)
      fail($sformatf("%s: bist_fail %b, expected %b", label, bist_fail, fail_expected));
    @(negedge clk);
    bist_enable = 1'b0;
    repeat (8) @(negedge clk);
    note($sformatf("%s: BIST done, bist_fail %b", label, bist_fail));
  endtask

  // resets
  task automatic clk_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(10);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(10);
    checking = 1'b1;
  endtask

  // tones that follow a rate, so that one accumulator of that rate collects them
  task automatic clear_tones();
    tone_bin.delete();
    tone_rate.delete();
    tone_power.delete();
  endtask

  task automatic add_tone(int k, int rate, longint unsigned power);
    tone_bin.push_back(k);
    tone_rate.push_back(RATE_WIDTH'(rate));
    tone_power.push_back(power);
  endtask

  // kept index at the first kept position from the one given
  function automatic int index_at(int position);
    for (int i = 0; i < FFT_POINTS; i++)
      if (order_index[(position + i) % FFT_POINTS] >= 0)
        return order_index[(position + i) % FFT_POINTS];
    return 0;
  endfunction

  // merges and collisions in every bank, up to the full queue depth
  task automatic test_banks();
    for (int c = 0; c < CHANNELS; c++)
      bases[c] = 2 * c;
    for (int c = CHANNELS - 1; c > 0; c--) begin
      int other;
      int swap;
      other = random_below(c + 1);
      swap = bases[c];
      bases[c] = bases[other];
      bases[other] = swap;
    end
    set_bases();
    note("even bases: each bank takes up to 16 queued updates");
    set_rates(300, 300, 0, 2047, -2048, 0, 1024, -1024);
    cfg_threshold = 32'd3_000_000;
    background_max = 4096;
    clear_tones();
    add_tone(index_at(5), 300, 600_000);
    add_tone(index_at(70), 2047, 600_000);
    add_tone(index_at(135), -2048, 600_000);
    add_tone(index_at(200), -1024, 600_000);
    add_tone(index_at(230), 0, 600_000);
    configure("even bases");
    send_dwells(3, 6, 1'b1);
    send_readout();
    checkpoint("even bases");

    set_distinct_bases(0);
    note("random bases and random rates, dense hits");
    for (int h = 0; h < HYPOTHESES; h++)
      cfg_rate[h] = RATE_WIDTH'(random32());
    cfg_rate[5] = cfg_rate[4];
    cfg_threshold = 32'd40_000;
    background_max = 8192;
    clear_tones();
    configure("random rates");
    send_dwells(3, 8, 1'b1);
    send_readout();
    checkpoint("random rates");

    note("sparse powers, every nonzero sum is reported");
    set_rates(0, 2047, 1024, 1024, -2048, -683, 5, -5);
    cfg_threshold = 32'd1;
    background_percent = 2;
    background_max = 1 << 20;
    configure("sparse");
    send_dwells(3, 4, 1'b1);
    send_readout();
    checkpoint("sparse");
    background_percent = 100;
    require_banks();
  endtask

  // forwarding across block and dwell boundaries
  task automatic test_boundary();
    // positions 253, 254, 255 end a block and 0, 1, 2 start the next
    bases[0] = 23;
    bases[1] = 15;
    bases[2] = 31;
    bases[3] = 0;
    bases[4] = 16;
    bases[5] = 8;
    set_distinct_bases(6);
    note("kept bins 7, 15, 23 end each block and 24, 32, 40 start it");
    set_rates(2047, 2047, 2047, 1024, -1, -1, -2048, 1024);
    cfg_threshold = 32'd6_000_000;
    background_max = 4096;
    clear_tones();
    add_tone(7, 0, 1_000_000);
    add_tone(15, 0, 1_000_000);
    add_tone(23, 0, 4_000_000);
    add_tone(24, 0, 4_000_000);
    add_tone(32, 0, 1_000_000);
    add_tone(40, 0, 1_000_000);
    configure("boundary");
    send_dwells(3, 5, 1'b1);
    send_readout();
    checkpoint("dwell length 5");

    note("dwell length 2");
    send_dwells(3, 2, 1'b1);
    send_readout();
    checkpoint("dwell length 2");

    note("sparse powers at the boundary bins");
    set_rates(2047, 0, -1, 2047, -2048, -1, 1024, 2047);
    cfg_threshold = 32'd1;
    background_percent = 0;
    clear_tones();
    add_tone(7, 0, 1000);
    add_tone(23, 0, 30_000);
    add_tone(24, 0, 500_000);
    add_tone(40, 0, 7);
    configure("sparse boundary");
    send_dwells(3, 3, 1'b1);
    send_readout();
    checkpoint("sparse boundary");
    background_percent = 100;
    require_count("updates of one word within 3 cycles across a block boundary", near_block_boundary);
    require_count("updates of one word within 3 cycles across a dwell boundary", near_dwell_boundary);
  endtask

  // one hypothesis reads a word while the other half of it is written
  task automatic test_halfword();
    for (int c = 0; c < CHANNELS; c++)
      bases[c] = c;
    set_bases();
    note("bases 0 to 15, rates 0 and 0.5 in pair 0: at block 128 the shifts are 0 and 64");
    set_rates(0, 1024, 1024, 0, -1024, 1024, 0, -2048);
    cfg_threshold = 32'd268_435_456;
    background_max = 4096;
    clear_tones();
    add_tone(8 * 1 + 0, 0, 4_000_000);
    add_tone(8 * 1 + 0, 1024, 4_000_000);
    add_tone(8 * 3 + 2, 0, 4_000_000);
    add_tone(8 * 3 + 2, 1024, 4_000_000);
    add_tone(8 * 10 + 5, 0, 4_000_000);
    add_tone(8 * 10 + 5, 1024, 4_000_000);
    add_tone(8 * 6 + 7, 1024, 4_000_000);
    configure("half word");
    send_dwells(2, 130, 1'b1);
    send_readout();
    checkpoint("half word");
    require_count("updates of the other half of a word within 3 cycles", near_other_half);
  endtask

  // hit bursts, back-pressure and the drop counter
  task automatic test_reports();
    set_distinct_bases(0);
    note("equal rates in each pair, tones above threshold in all eight hypotheses");
    set_rates(0, 0, 0, 0, 0, 0, 0, 0);
    cfg_threshold = 32'd2_000_000;
    background_max = 4096;
    clear_tones();
    add_tone(index_at(3), 0, 1_000_000);
    add_tone(index_at(99), 0, 1_000_000);
    add_tone(index_at(190), 0, 1_000_000);
    configure("all eight");
    send_dwells(2, 4, 1'b1);
    send_readout();
    checkpoint("two hits a cycle");
    require_count("hits in both halves of a bank from one bin", double_hits);

    note("report_ready low across a readout of 16 hits");
    clear_tones();
    add_tone(index_at(20), 0, 1_000_000);
    add_tone(index_at(150), 0, 1_000_000);
    send_dwells(1, 4, 1'b0);
    ready_mode = READY_LOW;
    send_readout();
    bus_idle(600);
    note($sformatf("%0d hits waiting with report_ready low", expected.size()));
    ready_mode = READY_HIGH;
    checkpoint("ready low, 16 hits");

    note("report_ready low while the queue overflows");
    clear_tones();
    cfg_threshold = 32'd2_000;
    configure("overflow");
    send_dwells(2, 4, 1'b1);
    ready_mode = READY_LOW;
    send_readout();
    bus_idle(300);
    ready_mode = READY_HIGH;
    checkpoint("overflow");

    note("report_ready at random");
    set_rates(100, 100, -300, 700, 2047, -2048, 0, 0);
    cfg_threshold = 32'd12_000;
    configure("random ready");
    send_dwells(1, 4, 1'b1);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_dwells(3, 4, 1'b0);
    send_readout();
    checkpoint("random ready");

    note("drop counter saturates at 65535");
    cfg_threshold = 32'd1;
    configure("every nonzero sum a hit");
    ready_mode = READY_LOW;
    send_dwells(70, 1, 1'b1);
    ready_mode = READY_HIGH;
    checkpoint("saturation");
    note("a second read finds the counter cleared");
    read_status("cleared", 0, '0, 1'b0);
  endtask

  // dwell length 1: every block reads out the one before
  task automatic test_dwell_one();
    set_distinct_bases(0);
    for (int h = 0; h < HYPOTHESES; h++)
      cfg_rate[h] = RATE_WIDTH'(random32());
    cfg_threshold = 32'd1_000_000;
    background_max = 65536;
    configure("dwell 1");
    for (int n = 0; n < 14; n++) begin
      bit load;
      load = (n == 0);
      if (n == 8) begin
        note("new threshold loaded in mid-run");
        cfg_threshold = 32'd1_500_000;
        configure("dwell 1, second threshold");
        load = 1'b1;
      end
      make_powers(0);
      for (int i = 0; i < 3; i++)
        block_power[index_at(16 + 80 * i + 2 * random_below(8))] = 2_000_000 + random_below(1000);
      send_block(0, load);
    end
    send_readout();
    checkpoint("dwell length 1");
  endtask

  // dwell length 1,024 with saturating sums
  task automatic test_dwell_max();
    int k_full;
    int k_exact;
    int k_over;
    int k_under;
    set_distinct_bases(0);
    set_rates(0, 0, 2047, -2048, 1, -1, 1365, -683);
    cfg_threshold = 32'h8000_0000;
    configure("dwell 1024");
    k_full = index_at(8);
    k_exact = index_at(72);
    k_over = index_at(136);
    k_under = index_at(200);
    note("full-scale power for 1,024 blocks; exact sums at the 32-bit limit");
    for (int n = 0; n < 1024; n++) begin
      for (int k = 0; k < KEPT_BINS; k++) begin
        block_power[k] = longint'(random_below(64));
        block_mask[k] = 1'b1;
      end
      block_power[k_full] = POWER_MAX;
      block_power[k_exact] = (n < 256) ? POWER_MAX : (n == 256) ? 255 : 0;
      block_power[k_over] = (n < 256) ? POWER_MAX : (n == 256) ? 256 : 0;
      block_power[k_under] = (n < 255) ? POWER_MAX : 0;
      send_block(n, n == 0);
      if (n % 256 == 255)
        note($sformatf("block %0d sent", n));
    end
    for (int k = 0; k < KEPT_BINS; k++)
      block_power[k] = 0;
    send_block(0, 1'b0);
    checkpoint("dwell length 1024");
  endtask

  // ring update, capture and a refused update
  task automatic test_ring();
    logic [SEGMENT_BITS-1:0] pattern;
    set_distinct_bases(0);
    note("shift through the segment");
    pattern = {random32(), random32(), random32(), random32(), random32()};
    ring_shift_word(pattern);
    ring_shift_word('0);
    if (ring_read_value !== pattern)
      fail($sformatf("segment shifted out %h, expected %h", ring_read_value, pattern));

    set_rates(0, 0, 512, 512, -512, -512, 2047, 0);
    cfg_threshold = 32'd12_000;
    background_max = 4096;
    clear_tones();
    add_tone(index_at(10), 0, 500_000);
    add_tone(index_at(120), 512, 500_000);
    configure("A");
    read_status("after update A", 0, '0, 1'b0);

    note("hits with drops while report_ready is low, then read and clear the drop counter");
    send_dwells(2, 4, 1'b1);
    ready_mode = READY_LOW;
    send_readout();
    bus_idle(100);
    checkpoint("configuration A");
    read_status("cleared", 0, '0, 1'b0);

    note("refused update: the shadow changes, pending does not");
    set_rates(2047, -2048, 0, 0, 0, 0, 0, 0);
    cfg_threshold = 32'd10;
    begin
      logic [CONFIG_BITS-1:0] refused;
      refused = config_vector();
      ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, refused});
      ring_update_command(1'b1, refused);
    end
    read_status("after refused update", 0, '0, 1'b0);
    send_dwells(2, 4, 1'b1);
    send_readout();
    checkpoint("after refused update");

    note("accepted update after the refused one");
    cfg_threshold = 32'd1_500_000;
    set_rates(0, 0, 512, 512, -512, -512, 2047, 0);
    configure("C");
    send_dwells(2, 4, 1'b1);
    send_readout();
    checkpoint("configuration C");

    // Place the four-block sums within 4,096 of the threshold, so that a
    // wrong threshold bit 12 or the old pending rates change the readout.
    note("config_accept with bin_load: threshold 0x0010_0000 (bit 12 low) and new rates apply at once");
    set_rates(1024, -2048, 1500, -1500, 700, -700, 300, -300);
    cfg_threshold = 32'h0010_0000;
    background_max = 16;
    clear_tones();
    add_tone(index_at(20), 1024, 262_400);
    add_tone(index_at(100), -2048, 262_400);
    add_tone(index_at(180), 1024, 261_900);
    configure_at_load("D", 4);
    send_readout();
    checkpoint("configuration D accepted with bin_load");

    note("config_accept with bin_load again: threshold 0x0020_1000 (bit 12 high), rates of pair 0 swapped");
    set_rates(-2048, 1024, 300, -300, 1500, -1500, 700, -700);
    cfg_threshold = 32'h0020_1000;
    clear_tones();
    add_tone(index_at(40), 1024, 525_400);
    add_tone(index_at(140), -2048, 525_400);
    add_tone(index_at(220), -2048, 525_000);
    configure_at_load("E", 4);
    send_readout();
    checkpoint("configuration E accepted with bin_load");
    background_max = 4096;
    require_count("config_accept in the cycle of bin_load", accept_with_load);
  endtask

  // BIST over the pins, in mid-traffic and with a fault
  task automatic test_bist();
    string stuck_name;
    int stuck_bank;
    logic [BANKS-1:0] fail_bits;
    set_distinct_bases(0);
    if ($value$plusargs("stuck_macro=%s", stuck_name)) begin
      if (!$value$plusargs("stuck_bank=%d", stuck_bank)) begin
        fail("+stuck_macro given without +stuck_bank");
        stuck_bank = 0;
      end
      fail_bits = '0;
      fail_bits[stuck_bank] = 1'b1;
      note($sformatf("stuck bit in %s, bank %0d must fail alone", stuck_name, stuck_bank));
      run_bist("stuck bit", 1'b0, 1'b1);
      read_status("stuck bit", 0, fail_bits, 1'b0);
      run_bist("stuck bit again", 1'b0, 1'b1);
      read_status("stuck bit again", 0, fail_bits, 1'b0);
      clk_reset(10);
      ring_wait(12);
      read_status("after rst_n", 0, '0, 1'b0);
      return;
    end

    note("traffic with dwell length 1, cut by BIST in mid-block");
    for (int h = 0; h < HYPOTHESES; h++)
      cfg_rate[h] = RATE_WIDTH'(random32());
    cfg_threshold = 32'd1_000_000;
    background_max = 65536;
    clear_tones();
    configure("dwell 1");
    for (int n = 0; n < 4; n++) begin
      make_powers(0);
      block_power[index_at(40)] = 3_000_000;
      block_power[index_at(170)] = 3_000_000;
      send_block(0, n == 0);
    end
    make_powers(0);
    send_block(0, 1'b0, 100);
    run_bist("clean", 1'b0, 1'b0);
    read_status("clean BIST", 0, '0, 1'b0);

    note("restart without bin_load: the first readout holds BIST patterns and must be suppressed");
    for (int n = 0; n < 4; n++) begin
      make_powers(0);
      block_power[index_at(40)] = 3_000_000;
      block_power[index_at(170)] = 3_000_000;
      send_block(0, 1'b0);
    end
    send_readout();
    checkpoint("after BIST");

    note("a march that reads the wrong polarity fails every bank");
    run_bist("wrong read", 1'b1, 1'b1);
    read_status("wrong read", 0, '1, 1'b0);
    note("a good march clears the fail bits when bist_enable rises");
    run_bist("good again", 1'b0, 1'b0);
    read_status("good again", 0, '0, 1'b0);

    note("restart with bin_load after BIST, dwell length 3");
    cfg_threshold = 32'd4_000_000;
    configure("dwell 3");
    clear_tones();
    add_tone(index_at(30), int'($signed(cfg_rate[2])), 2_000_000);
    add_tone(index_at(160), int'($signed(cfg_rate[7])), 2_000_000);
    send_dwells(3, 3, 1'b1);
    send_readout();
    checkpoint("dwell 3 after BIST");

    note("rst_n clears the fail bits");
    run_bist("wrong read", 1'b1, 1'b1);
    clk_reset(10);
    ring_wait(12);
    if (bist_fail !== 1'b0)
      fail("bist_fail still high after rst_n");
    read_status("after rst_n", 0, '0, 1'b0);
  endtask

  // rst_n alone in mid-traffic, and the first cycle after it
  task automatic test_reset();
    logic [SEGMENT_BITS-1:0] pattern;
    set_distinct_bases(0);
    set_rates(0, 0, 700, 700, -2048, 2047, 1024, -1024);
    cfg_threshold = 32'd3_000_000;
    background_max = 4096;
    clear_tones();
    add_tone(index_at(12), 0, 1_000_000);
    add_tone(index_at(140), 700, 1_000_000);
    configure("A");
    send_dwells(2, 4, 1'b1);

    note("rst_n for 10 cycles in mid-block, bins keep coming");
    fork
      begin
        make_powers(0);
        send_block(0, 1'b0);
        make_powers(1);
        send_block(1, 1'b0);
      end
      begin
        repeat (90) @(negedge clk);
        clk_reset(10);
      end
    join
    bus_idle(50);
    note("config_accept in the first cycle after rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (9) @(negedge clk);
    #(0.01);
    accept_request = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    send_dwells(3, 4, 1'b1);
    send_readout();
    checkpoint("after config_accept in the first cycle");

    note("long rst_n: ring commands during it, config_accept ignored");
    pattern = {random32(), random32(), random32(), random32(), random32()};
    ring_shift_word(pattern);
    @(negedge clk);
    rst_n = 1'b0;
    ring_wait(8);
    accept_request = 1'b1;
    begin
      logic [CONFIG_BITS-1:0] ignored;
      ignored = {random32(), random32(), random32(), random32()};
      ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, ignored});
      if (ring_read_value !== pattern)
        fail($sformatf("segment across rst_n shifted out %h, expected %h", ring_read_value, pattern));
      ring_update_command(1'b0, ignored);
    end
    read_status("capture during rst_n", 0, '0, 1'b1);

    note("a bin in the first cycle after rst_n, with the cleared configuration");
    @(negedge clk);
    #(0.01);
    begin
      bus_word_t word;
      word = '0;
      word.valid = 1'b1;
      word.index = 7'd5;
      word.block = '0;
      word.power = 24'd123_456;
      word.load = 1'b1;
      word.first = 1'b1;
      bus_queue.push_back(word);
    end
    @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < KEPT_BINS; k++) begin
      block_power[k] = 0;
      block_mask[k] = (k == 5);
    end
    repeat (255) @(negedge clk);
    block_power[5] = 654_321;
    send_block(1, 1'b0);
    block_power[5] = 1;
    send_block(0, 1'b0);
    // The cleared configuration has threshold 0, which keeps the readout quiet as of release 1.1
    checkpoint("bin in the first cycle", 1'b1);

    note("a capture just after rst_n rises sees the clk domain in reset");
    ring_wait(10);
    @(negedge clk);
    rst_n = 1'b0;
    ring_wait(12);
    @(negedge clk);
    rst_n = 1'b1;
    read_status("capture right after rst_n", 0, '0, 1'b1);

    note("an update ten ring cycles after rst_n rises is acted upon");
    cfg_threshold = 32'd2_500_000;
    ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, config_vector()});
    @(negedge clk);
    rst_n = 1'b0;
    ring_wait(12);
    @(negedge clk);
    rst_n = 1'b1;
    ring_wait(8);
    ring_update_command(1'b1, config_vector());
    read_status("update ten ring cycles after rst_n", 0, '0, 1'b0);
    accept_request = 1'b1;
    repeat (4) @(negedge clk);
    send_dwells(3, 4, 1'b1);
    send_readout();
    checkpoint("configuration A restored");
  endtask

  // ring_rst_n alone in mid-traffic, and a shift in the first ring cycle after it
  task automatic test_ring_reset();
    logic [SEGMENT_BITS-1:0] pattern;
    set_distinct_bases(0);
    set_rates(0, 0, 300, 300, -700, 1500, 2047, -2048);
    cfg_threshold = 32'd3_000_000;
    background_max = 4096;
    clear_tones();
    add_tone(index_at(33), 0, 1_000_000);
    add_tone(index_at(170), 300, 1_000_000);
    configure("A");
    send_dwells(1, 4, 1'b1);

    note("configuration B accepted into pending, then ring_rst_n in mid-traffic");
    set_rates(2047, 2047, 300, 300, 0, 0, -1024, 1024);
    cfg_threshold = 32'd2_500_000;
    fork
      begin
        send_dwells(1, 4, 1'b0);
        send_readout();
        send_dwells(1, 3, 1'b0);
      end
      begin
        configure("B");
        ring_capture_command();
        @(negedge ring_clk);
        ring_shift = 1'b1;
        ring_in = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        shadow_model = '0;
        repeat (12) begin
          @(negedge ring_clk);
          if (ring_out !== 1'b0)
            fail("ring_out high during ring_rst_n");
        end
        ring_shift = 1'b0;
        note("shift a pattern in from the first ring cycle after ring_rst_n");
        pattern = {random32(), random32(), random32(), random32(), random32()};
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_shift_word(pattern, 1'b1);
        ring_shift_word('0);
        if (ring_read_value !== pattern)
          fail($sformatf("segment after ring_rst_n shifted out %h, expected %h", ring_read_value, pattern));
      end
    join
    clear_tones();
    add_tone(index_at(33), 0, 1_000_000);
    add_tone(index_at(170), 300, 1_000_000);
    add_tone(index_at(230), 2047, 1_000_000);
    send_dwells(1, 1, 1'b0);
    checkpoint("configuration A across ring_rst_n");
    read_status("cleared shadow", 0, '0, 1'b0);

    note("bin_load moves the kept pending configuration B into use");
    send_dwells(3, 4, 1'b1);
    send_readout();
    checkpoint("configuration B after ring_rst_n");
  endtask

  // sustained traffic in the spine's order, then a bin in every cycle
  task automatic test_workload();
    longint start_cycle;
    set_distinct_bases(0);
    set_rates(0, 0, 2047, 2047, -2048, -2048, 1024, 1024);
    cfg_threshold = 32'd8_000_000;
    background_max = 65536;
    clear_tones();
    add_tone(index_at(4), 0, 1_000_000);
    add_tone(index_at(77), 2047, 1_000_000);
    add_tone(index_at(140), -2048, 1_000_000);
    add_tone(index_at(210), 1024, 1_000_000);
    configure("workload");
    start_cycle = cycle;
    send_dwells(4, 16, 1'b1);
    send_readout();
    note($sformatf("64 blocks of 128 kept bins in %0d cycles", cycle - start_cycle));
    checkpoint("spine order");

    note("a bin in every cycle, both parities of each bank in long runs");
    for (int position = 0; position < FFT_POINTS; position++)
      order_index[position] = (position < 64) ? 2 * position : (position < 128) ? 2 * (position - 64) + 1 : -1;
    for (int d = 0; d < 4; d++) begin
      for (int n = 0; n < 16; n++) begin
        make_powers(n);
        queue_block(n, d == 0 && n == 0, FFT_POINTS);
        // drop the idle half, so that blocks follow each other without a gap
        repeat (FFT_POINTS - KEPT_BINS) void'(bus_queue.pop_back());
        wait (bus_queue.size() <= 2);
      end
    end
    make_powers(0);
    queue_block(0, 1'b0, FFT_POINTS);
    wait (bus_queue.size() <= 2);
    checkpoint("bin every cycle");
  endtask

  // Threshold 0 at a dwell boundary in mid-traffic. report_ready stays low
  // from the last active readouts to the first quiet one, so hit registers
  // are still full when the quiet readout comes and no drop may count there.
  task automatic test_threshold_zero();
    set_distinct_bases(0);
    set_rates(0, 0, 300, 300, -700, 1500, 2047, -2048);
    cfg_threshold = 32'd3_000_000;
    background_max = 4096;
    clear_tones();
    add_tone(index_at(12), 0, 1_000_000);
    add_tone(index_at(140), 300, 1_000_000);
    configure("active");
    send_dwells(2, 4, 1'b1);
    send_readout();
    checkpoint("active");

    note("dense hits with report_ready low, then threshold 0 at a dwell boundary");
    cfg_threshold = 32'd2_000;
    configure("dense");
    send_dwells(1, 4, 1'b1);
    ready_mode = READY_LOW;
    cfg_threshold = 32'd0;
    configure_in_traffic("quiet", 4);
    send_dwells(1, 4, 1'b0);
    note($sformatf("%0d hits waiting or dropped with report_ready low", expected.size()));
    ready_mode = READY_HIGH;
    send_readout();
    checkpoint("threshold 0 with full hit registers");

    note("traffic goes on at threshold 0, report_ready high and at random");
    send_dwells(2, 4, 1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_dwells(2, 4, 1'b0);
    send_readout();
    checkpoint("threshold 0", 1'b1);
  endtask

  // saturated sums at threshold 2^32 - 1 are reported, and at threshold 0 not
  task automatic test_saturated();
    int k_full;
    int k_exact;
    int k_under;
    set_distinct_bases(0);
    set_rates(0, 0, 0, 0, 0, 0, 0, 0);
    k_full = index_at(8);
    k_exact = index_at(72);
    k_under = index_at(200);
    for (int pass = 0; pass < 2; pass++) begin
      cfg_threshold = (pass == 0) ? 32'hFFFF_FFFF : 32'd0;
      configure(pass == 0 ? "threshold 2^32 - 1" : "threshold 0");
      note("dwell of 257 blocks: one sum saturates, one reaches 2^32 - 1 exactly, one 2^32 - 2");
      for (int n = 0; n < 257; n++) begin
        for (int k = 0; k < KEPT_BINS; k++) begin
          block_power[k] = longint'(random_below(64));
          block_mask[k] = 1'b1;
        end
        block_power[k_full] = POWER_MAX;
        block_power[k_exact] = (n < 256) ? POWER_MAX : 255;
        block_power[k_under] = (n < 256) ? POWER_MAX : 254;
        send_block(n, n == 0);
      end
      for (int k = 0; k < KEPT_BINS; k++)
        block_power[k] = 0;
      send_block(0, 1'b0);
      if (pass == 0) begin
        require_count("reported sums at 2^32 - 1", saturated_hits);
        checkpoint("threshold 2^32 - 1", 1'b0, 1'b1);
      end else begin
        checkpoint("threshold 0 with saturated sums", 1'b1);
      end
    end
  endtask

  // threshold 1 reports every sum but 0, including sums of exactly 1
  task automatic test_threshold_one();
    set_distinct_bases(0);
    set_rates(0, 2047, 1024, 1024, -2048, -683, 5, -5);
    background_percent = 3;
    background_max = 3;
    clear_tones();
    for (int pass = 0; pass < 2; pass++) begin
      cfg_threshold = (pass == 0) ? 32'd1 : 32'd0;
      configure(pass == 0 ? "threshold 1" : "threshold 0");
      for (int d = 0; d < 3; d++) begin
        for (int n = 0; n < 2; n++) begin
          make_powers(n);
          if (n == 0)
            block_power[index_at(40 + 16 * d)] = 1;
          send_block(n, d == 0 && n == 0);
        end
      end
      send_readout();
      if (pass == 0) begin
        require_count("reported sums of exactly 1", unit_hits);
        checkpoint("threshold 1");
      end else begin
        checkpoint("threshold 0 with sparse sums", 1'b1);
      end
    end
    background_percent = 100;
  endtask

  // threshold set back from 0 in mid-traffic; every hit of the first readout after it is reported
  task automatic test_threshold_restore();
    set_distinct_bases(0);
    set_rates(0, 0, 700, 700, -2048, 2047, 1024, -1024);
    cfg_threshold = 32'd0;
    background_max = 4096;
    clear_tones();
    add_tone(index_at(20), 0, 1_000_000);
    add_tone(index_at(150), 700, 1_000_000);
    add_tone(index_at(220), -2048, 1_000_000);
    configure("quiet");
    send_dwells(3, 4, 1'b1);
    send_readout();
    checkpoint("threshold 0", 1'b1);

    note("threshold 3,000,000 at a dwell boundary in mid-traffic");
    send_dwells(1, 4, 1'b0);
    cfg_threshold = 32'd3_000_000;
    configure_in_traffic("restored", 4);
    send_readout();
    checkpoint("first readout after threshold 0", 1'b0, 1'b1);

    note("back to threshold 0 and on to 1,500,000, with report_ready at random");
    cfg_threshold = 32'd0;
    configure_in_traffic("quiet again", 4);
    cfg_threshold = 32'd1_500_000;
    configure_in_traffic("restored again", 4);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    send_dwells(2, 4, 1'b0);
    send_readout();
    checkpoint("second restore");

    // An accept in the middle of a readout changes only pending: the rest of
    // that readout keeps the working threshold, and threshold 0 applies from
    // the next bin_load. The tones lie at positions 20, 150 and 220, so the
    // accept at position 128 falls between their hits.
    note("threshold 0 accepted in the middle of a readout at 1,500,000");
    ready_mode = READY_HIGH;
    send_dwells(1, 4, 1'b0);
    cfg_threshold = 32'd0;
    accept_in_readout("quiet at the next bin_load", FFT_POINTS / 2);
    for (int n = 1; n < 4; n++) begin
      make_powers(n);
      send_block(n, 1'b0);
    end
    make_powers(0);
    send_block(0, 1'b1);
    for (int n = 1; n < 4; n++) begin
      make_powers(n);
      send_block(n, 1'b0);
    end
    send_readout();
    checkpoint("threshold 0 accepted in mid-readout", 1'b0, 1'b1);

    // The banks take a loaded threshold some cycles after bin_load. An
    // accept in those cycles changes only pending, so the dwell keeps the
    // threshold that was loaded.
    note("1,500,000 loaded, then threshold 0 accepted 8 cycles after bin_load");
    cfg_threshold = 32'd1_500_000;
    configure("loaded next");
    cfg_threshold = 32'd0;
    accept_in_readout("quiet after the dwell", 8, 1'b1);
    for (int n = 1; n < 4; n++) begin
      make_powers(n);
      send_block(n, 1'b0);
    end
    send_readout();
    checkpoint("threshold 0 accepted just after bin_load", 1'b0, 1'b1);
  endtask

  // Swap the threshold between T and 0 at bin_load with a dwell of one block.
  // Base 31 puts a tone at the last position of every block, so its readout
  // is in the pipeline when the next block's bin_load arrives one cycle
  // later (base 0) or two cycles later (base 16).
  task automatic test_threshold_swap();
    int k_last;
    set_rates(0, 0, 0, 0, 0, 0, 0, 0);
    background_max = 4096;
    for (int pass = 0; pass < 2; pass++) begin
      bases[0] = 31;
      bases[1] = (pass == 0) ? 0 : 16;
      set_distinct_bases(2);
      k_last = order_index[FFT_POINTS - 1];
      note($sformatf("base %0d first: bin_load %0d cycles after the readout of index %0d", bases[1],
                     position_of[8] + 1, k_last));
      clear_tones();
      add_tone(k_last, 0, 1_000_000);
      cfg_threshold = 32'd600_000;
      configure("threshold T");
      send_dwells(3, 1, 1'b1);
      send_readout();
      checkpoint("threshold T", 1'b0, 1'b1);

      note("swap to threshold 0: the last readout before bin_load still reports");
      cfg_threshold = 32'd0;
      configure_in_traffic("threshold 0", 1);
      checkpoint("T to 0", 1'b0, 1'b1);

      note("swap back to threshold T: the last readout before bin_load is quiet");
      send_dwells(2, 1, 1'b0);
      cfg_threshold = 32'd600_000;
      configure_in_traffic("threshold T again", 1);
      checkpoint("0 to T", 1'b1);

      send_readout();
      checkpoint("first readout at T again", 1'b0, 1'b1);
    end
  endtask

  // Update the shadow, then send a readout block with config_accept at the
  // given position. With load set, the block carries bin_load and the
  // position counts from its bin_load bin.
  task automatic accept_in_readout(string label, int position, bit load = 1'b0);
    logic [CONFIG_BITS-1:0] vector;
    int start;
    vector = config_vector();
    ring_shift_word({{(SEGMENT_BITS-CONFIG_BITS){1'b0}}, vector});
    ring_update_command(1'b1, vector);
    note($sformatf("configuration %s in the shadow, accepted at position %0d of a readout: threshold 0x%08h",
                   label, position, cfg_threshold));
    make_powers(0);
    start = bus_queue.size();
    queue_block(0, load, FFT_POINTS);
    if (load)
      while (!bus_queue[start].load)
        start++;
    bus_queue[start + position].accept = 1'b1;
    wait (bus_queue.size() <= 2);
  endtask

  // watchdog
  initial begin
    real limit_us = 2000.0;
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("[%0t] ERROR: watchdog expired", $time);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ longint'(seed) * 64'h2545_F491_4F6C_DD1D;
    for (int b = 0; b < BANKS; b++) begin
      register_last[b][0] = -100000;
      register_last[b][1] = -100000;
      merge_count[b] = 0;
      collision_count[b] = 0;
      for (int row = 0; row < 64; row++) begin
        word_last_cycle[b][row] = -100000;
        word_last_block[b][row] = 0;
        word_last_halves[b][row] = 0;
      end
    end
    note("start");
    start_up();
    case (test_name)
      "banks": test_banks();
      "boundary": test_boundary();
      "halfword": test_halfword();
      "reports": test_reports();
      "dwell_one": test_dwell_one();
      "dwell_max": test_dwell_max();
      "ring": test_ring();
      "bist": test_bist();
      "reset": test_reset();
      "ring_reset": test_ring_reset();
      "workload": test_workload();
      "threshold_zero": test_threshold_zero();
      "saturated": test_saturated();
      "threshold_one": test_threshold_one();
      "threshold_restore": test_threshold_restore();
      "threshold_swap": test_threshold_swap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "workload")
      $display("FIGURE cycles %0d", cycle);
    note($sformatf("finished at cycle %0d with %0d errors", cycle, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
