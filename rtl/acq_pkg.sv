// Bhilai-ACQ parameters

package acq_pkg;

  // sizing
  localparam int HYPOTHESES = 8;
  localparam int BANKS = HYPOTHESES;
  localparam int PARTITIONS = 4;

  // samples and transform
  localparam int SAMPLE_WIDTH = 12;
  localparam int FFT_POINTS = 256;
  localparam int FFT_OUT_WIDTH = 20;
  localparam int POWER_WIDTH = 24;
  localparam int POWER_SHIFT_WIDTH = 5;

  // channels and dwell
  localparam int CHANNELS = 16;
  localparam int BASE_WIDTH = 5;
  localparam int KEPT_BINS = 128;
  localparam int INDEX_WIDTH = 7;
  localparam int BLOCK_WIDTH = 10;

  // accumulation
  localparam int RATE_WIDTH = 12;
  localparam int RATE_FRACTION = 11;
  localparam int SUM_WIDTH = 32;
  localparam int ROW_WIDTH = 6;
  localparam int QUEUE_DEPTH = 16;
  localparam int REPORT_QUEUE_DEPTH = 16;
  localparam int DROP_COUNT_WIDTH = 16;

  // report words
  localparam int HYP_WIDTH = 3;
  localparam int PART_REPORT_WIDTH = HYP_WIDTH + INDEX_WIDTH + SUM_WIDTH;
  localparam int TOP_REPORT_WIDTH = 2 + PART_REPORT_WIDTH;

  // memory BIST
  localparam int BIST_ADDRESS_WIDTH = 6;

  // ring segments
  localparam int SPINE_CONFIG_BITS = CHANNELS * BASE_WIDTH + POWER_SHIFT_WIDTH + BLOCK_WIDTH + 1;
  localparam int SPINE_STATUS_BITS = 12;
  localparam int SPINE_RING_BITS = SPINE_CONFIG_BITS + SPINE_STATUS_BITS;
  localparam int ACCUM_CONFIG_BITS = HYPOTHESES * RATE_WIDTH + SUM_WIDTH;
  localparam int ACCUM_STATUS_BITS = 1 + BANKS + DROP_COUNT_WIDTH;
  localparam int ACCUM_RING_BITS = ACCUM_CONFIG_BITS + ACCUM_STATUS_BITS;
  localparam int RING_BITS = SPINE_RING_BITS + PARTITIONS * ACCUM_RING_BITS;

  // scan chains
  localparam int ACCUM_SCAN_CHAINS = 28;
  localparam int SPINE_SCAN_CHAINS = 18;
  localparam int TOP_SCAN_CHAINS = SPINE_SCAN_CHAINS + PARTITIONS * ACCUM_SCAN_CHAINS;

endpackage
