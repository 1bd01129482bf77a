// Top testbench definitions

package top_bench_pkg;

  // ring map
  localparam int HYPOTHESES = 8;
  localparam int SPINE_BITS = 108;
  localparam int SPINE_CONFIG_BITS = 96;
  localparam int PARTITION_BITS = 12 * HYPOTHESES + 57;
  localparam int PARTITION_CONFIG_BITS = 12 * HYPOTHESES + 32;
  localparam int PARTITIONS = 4;
  localparam int RING_BITS = SPINE_BITS + PARTITIONS * PARTITION_BITS;

  typedef logic [RING_BITS-1:0] ring_vector_t;

  // spine status bits
  localparam int CLK_IN_RESET = 96;
  localparam int BUSY = 97;
  localparam int UPDATE_REFUSED = 98;
  localparam int OVERRUN = 99;
  localparam int UNDERRUN = 100;
  localparam int BIST_DONE = 101;
  localparam int BIST_FAIL = 102;
  localparam int SPINE_MACRO_FAIL = 103;
  localparam int BIST_RUNNING = 107;
  localparam int BIST_START = 95;

  // partition status bits, relative to the segment
  localparam int PARTITION_CLK_IN_RESET = 12 * HYPOTHESES + 32;
  localparam int BANK_FAIL = 12 * HYPOTHESES + 33;
  localparam int DROP_COUNT = 12 * HYPOTHESES + 33 + HYPOTHESES;

  localparam string PARTITION_NAMES [PARTITIONS] = '{"nw", "ne", "sw", "se"};

  // ring command wait
  localparam int COMMAND_WAIT = 16;

  localparam int PRINTED_ERRORS = 40;

  int errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= PRINTED_ERRORS || $test$plusargs("verbose"))
      $display("[%0t] ERROR %s", $time, message);
    else if (errors == PRINTED_ERRORS + 1)
      $display("[%0t] ERROR further errors are counted but not printed", $time);
  endfunction

  function automatic int partition_offset(int partition);
    return SPINE_BITS + partition * PARTITION_BITS;
  endfunction

  // name of the field that holds one ring bit
  function automatic string field_name(int position);
    int bit_index;
    string segment;
    if (position < SPINE_BITS) begin
      if (position < 80) return $sformatf("spine.base[%0d]", position / 5);
      if (position < 85) return "spine.power_shift";
      if (position < 95) return "spine.dwell_length";
      case (position)
        BIST_START: return "spine.bist_start";
        CLK_IN_RESET: return "spine.clk_in_reset";
        BUSY: return "spine.busy";
        UPDATE_REFUSED: return "spine.update_refused";
        OVERRUN: return "spine.overrun";
        UNDERRUN: return "spine.underrun";
        BIST_DONE: return "spine.bist_done";
        BIST_FAIL: return "spine.bist_fail";
        BIST_RUNNING: return "spine.bist_running";
        default: return $sformatf("spine.macro_fail[%0d]", position - SPINE_MACRO_FAIL);
      endcase
    end
    bit_index = (position - SPINE_BITS) % PARTITION_BITS;
    segment = PARTITION_NAMES[(position - SPINE_BITS) / PARTITION_BITS];
    if (bit_index < 12 * HYPOTHESES) return $sformatf("%s.rate[%0d]", segment, bit_index / 12);
    if (bit_index < PARTITION_CLK_IN_RESET) return $sformatf("%s.threshold", segment);
    if (bit_index == PARTITION_CLK_IN_RESET) return $sformatf("%s.clk_in_reset", segment);
    if (bit_index < DROP_COUNT) return $sformatf("%s.bank_fail[%0d]", segment, bit_index - BANK_FAIL);
    return $sformatf("%s.drop_count", segment);
  endfunction

  // readable report word
  function automatic string describe_report(logic [43:0] word);
    return $sformatf("{%s h%0d bin %0d sum %0d}", PARTITION_NAMES[word[43:42]], word[41:39], word[38:32], word[31:0]);
  endfunction

endpackage
