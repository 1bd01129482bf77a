// Accumulation partition

module acq_accum
  import acq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         ring_clk,
  input  logic                         ring_rst_n,

  // bin bus
  input  logic                         bin_valid,
  input  logic [INDEX_WIDTH-1:0]       bin_index,
  input  logic [BLOCK_WIDTH-1:0]       bin_block,
  input  logic [POWER_WIDTH-1:0]       bin_power,
  input  logic                         bin_load,
  input  logic                         config_accept,

  // memory BIST
  input  logic                         bist_enable,
  input  logic                         bist_write,
  input  logic                         bist_read,
  input  logic [BIST_ADDRESS_WIDTH-1:0] bist_address,
  input  logic [1:0]                   bist_background,
  output logic                         bist_fail,

  // reports
  output logic                         report_valid,
  output logic [PART_REPORT_WIDTH-1:0] report_data,
  input  logic                         report_ready,

  // ring
  input  logic                         ring_in,
  output logic                         ring_out,
  input  logic                         ring_shift,
  input  logic                         ring_capture,
  input  logic                         ring_update,

  // scan
  input  logic                         scan_en,
  input  logic [ACCUM_SCAN_CHAINS-1:0] scan_in,
  output logic [ACCUM_SCAN_CHAINS-1:0] scan_out
);

  // The bank of hypothesis h and bin k is {h[2:1], k[0]}, so the hypothesis
  // count must be even.
  localparam int PAIRS = HYPOTHESES / 2;
  localparam int HIT_REGISTERS = 2 * BANKS;

  // pin registers
  logic                          bin_valid_pin;
  logic [INDEX_WIDTH-1:0]        bin_index_pin;
  logic [BLOCK_WIDTH-1:0]        bin_block_pin;
  logic [POWER_WIDTH-1:0]        bin_power_pin;
  logic                          bin_load_pin;
  logic                          config_accept_pin;
  logic                          bist_enable_pin;
  logic                          bist_write_pin;
  logic                          bist_read_pin;
  logic [BIST_ADDRESS_WIDTH-1:0] bist_address_pin;
  logic [1:0]                    bist_background_pin;
  logic                          report_ready_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid_pin <= 1'b0;
      bin_load_pin <= 1'b0;
      config_accept_pin <= 1'b0;
      bist_enable_pin <= 1'b0;
      bist_write_pin <= 1'b0;
      bist_read_pin <= 1'b0;
      report_ready_pin <= 1'b0;
    end else begin
      bin_valid_pin <= bin_valid;
      bin_load_pin <= bin_load;
      config_accept_pin <= config_accept;
      bist_enable_pin <= bist_enable;
      bist_write_pin <= bist_write;
      bist_read_pin <= bist_read;
      report_ready_pin <= report_ready;
    end
  end

  always_ff @(posedge clk) begin
    bin_index_pin <= bin_index;
    bin_block_pin <= bin_block;
    bin_power_pin <= bin_power;
    bist_address_pin <= bist_address;
    bist_background_pin <= bist_background;
  end

  // ring segment and configuration
  logic [ACCUM_CONFIG_BITS-1:0]          shadow;
  logic                                  capture_pulse;
  logic                                  unused_update_pulse;
  logic [ACCUM_STATUS_BITS-1:1]          status;
  logic [BANKS-1:0]                      bank_fail;
  logic [DROP_COUNT_WIDTH-1:0]           drop_count;
  logic [HYPOTHESES-1:0][RATE_WIDTH-1:0] rate;
  logic [SUM_WIDTH-1:0]                  threshold;
  logic                                  threshold_enabled;

  assign status = {drop_count, bank_fail};

  ring_segment #(
    .CONFIG_BITS(ACCUM_CONFIG_BITS),
    .STATUS_BITS(ACCUM_STATUS_BITS)
  ) u_ring_segment (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .shadow(shadow),
    .clk(clk),
    .rst_n(rst_n),
    .update_pulse(unused_update_pulse),
    .status(status),
    .capture_pulse(capture_pulse)
  );

  accum_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .shadow(shadow),
    .accept(config_accept_pin),
    .load(bin_valid_pin && bin_load_pin),
    .rate(rate),
    .threshold(threshold),
    .threshold_enabled(threshold_enabled)
  );

  // shifted addresses
  logic [HYPOTHESES-1:0][INDEX_WIDTH-1:0] shifted_bin;
  logic [PAIRS-1:0]                       same_word;
  logic                                   readout;
  logic                                   report;

  slide_unit u_slide (
    .clk(clk),
    .rst_n(rst_n),
    .bin_valid(bin_valid_pin),
    .bin_index(bin_index_pin),
    .bin_block(bin_block_pin),
    .bin_load(bin_load_pin),
    .bist_enable(bist_enable_pin),
    .rate(rate),
    .shifted_bin(shifted_bin),
    .same_word(same_word),
    .readout(readout),
    .report(report)
  );

`ifndef SYNTHESIS
  // The state before the first reset is arbitrary, as in gate-level runs that start from random values.
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;

  // A readout that reports finds the banks holding the threshold of its own configuration.
  threshold_settled: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    report |-> threshold == u_config.working[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH]
               && threshold_enabled == u_config.working_enabled);
`endif

  // banks, two for each hypothesis pair
  logic [HIT_REGISTERS-1:0]                        hit_grant;
  logic [HIT_REGISTERS-1:0]                        hit_full;
  logic [HIT_REGISTERS-1:0]                        drop;
  logic [HIT_REGISTERS-1:0][PART_REPORT_WIDTH-1:0] hit_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0][ROW_WIDTH-1:0] hit_row;
    logic [1:0][SUM_WIDTH-1:0] hit_sum;

    accum_bank #(
      .PARITY(1'(b % 2))
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request_valid(bin_valid_pin),
      .shifted_bin(shifted_bin[2*(b/2) +: 2]),
      .same_word(same_word[b/2]),
      .bin_power(bin_power_pin),
      .bin_readout(readout),
      .bin_report(report),
      .threshold(threshold),
      .threshold_enabled(threshold_enabled),
      .bist_enable(bist_enable_pin),
      .bist_write(bist_write_pin),
      .bist_read(bist_read_pin),
      .bist_address(bist_address_pin),
      .bist_background(bist_background_pin),
      .bist_fail(bank_fail[b]),
      .hit_grant(hit_grant[2*b +: 2]),
      .hit_full(hit_full[2*b +: 2]),
      .hit_row(hit_row),
      .hit_sum(hit_sum),
      .drop(drop[2*b +: 2])
    );

    // report word {hypothesis, bin, sum}
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign hit_word[2*b+half] = {HYP_WIDTH'(2 * (b / 2) + half), hit_row[half], 1'(b % 2), hit_sum[half]};
    end
  end

  // reports
  logic                         space;
  logic                         granting;
  logic                         granted_valid;
  logic [PART_REPORT_WIDTH-1:0] granted_word;

  hit_arbiter #(
    .REQUESTERS(HIT_REGISTERS),
    .WIDTH(PART_REPORT_WIDTH)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(hit_full),
    .word(hit_word),
    .space(space),
    .grant(hit_grant),
    .granting(granting),
    .granted_valid(granted_valid),
    .granted_word(granted_word)
  );

  report_queue #(
    .WIDTH(PART_REPORT_WIDTH),
    .DEPTH(REPORT_QUEUE_DEPTH)
  ) u_report_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .reserve(granting),
    .space(space),
    .write(granted_valid),
    .write_data(granted_word),
    .ready(report_ready_pin),
    .report_valid(report_valid),
    .report_data(report_data)
  );

  drop_counter #(
    .EVENTS(HIT_REGISTERS),
    .WIDTH(DROP_COUNT_WIDTH)
  ) u_drop_counter (
    .clk(clk),
    .rst_n(rst_n),
    .drop(drop),
    .clear(capture_pulse),
    .count(drop_count)
  );

  // BIST result
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else
      bist_fail <= |bank_fail;
  end

  // Chains are stitched in the layout, so scan_in has no load in RTL.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
