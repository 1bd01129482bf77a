// Bhilai-ACQ top level

module acq_top
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic                        sample_valid,
  input  logic [2*SAMPLE_WIDTH-1:0]   sample_data,
  output logic                        report_valid,
  output logic [TOP_REPORT_WIDTH-1:0] report_data,
  input  logic                        report_ready,
  input  logic                        ring_in,
  input  logic                        ring_shift,
  input  logic                        ring_capture,
  input  logic                        ring_update,
  output logic                        ring_out,
  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  localparam int NW = 0;
  localparam int NE = 1;
  localparam int SW = 2;
  localparam int SE = 3;

  // resets
  logic                                  reset_n;
  logic                                  ring_reset_n;

  // ring pins and segments
  logic                                  ring_in_first;
  logic                                  ring_in_second;
  logic                                  ring_shift_q;
  logic                                  ring_capture_q;
  logic                                  ring_update_q;
  logic [PARTITIONS+1:0]                 ring_link;
  logic [SPINE_CONFIG_BITS-1:0]          spine_shadow;
  logic [SPINE_STATUS_BITS-1:1]          spine_status;
  logic                                  update_pulse;
  logic                                  capture_pulse;

  // samples and stream
  logic                                  word_valid;
  logic [4*SAMPLE_WIDTH-1:0]             word_data;
  logic                                  overrun;
  logic                                  underrun;
  logic                                  running;
  logic                                  restart;
  logic [2*SAMPLE_WIDTH-1:0]             stream_data;
  logic                                  stream_first;
  logic                                  stream_valid;
  logic                                  stream_drop;
  logic [2*SAMPLE_WIDTH-1:0]             window_data;
  logic                                  window_first;
  logic                                  window_valid;
  logic [2*FFT_OUT_WIDTH-1:0]            fft_data;
  logic                                  fft_first;
  logic                                  fft_valid;

  // configuration
  logic                                  block_start;
  logic                                  in_flight;
  logic                                  apply;
  logic [CHANNELS*BASE_WIDTH-1:0]        pending_bases;
  logic [BLOCK_WIDTH-1:0]                pending_dwell_last;
  logic [POWER_SHIFT_WIDTH-1:0]          power_shift;

  // bin bus at the launch register
  logic                                  bin_valid;
  logic [INDEX_WIDTH-1:0]                bin_index;
  logic [BLOCK_WIDTH-1:0]                bin_block;
  logic [POWER_WIDTH-1:0]                bin_power;
  logic                                  bin_load;
  logic                                  config_accept;

  // bin bus after each pair repeater, west then east
  logic [1:0]                            pair_bin_valid;
  logic [1:0][INDEX_WIDTH-1:0]           pair_bin_index;
  logic [1:0][BLOCK_WIDTH-1:0]           pair_bin_block;
  logic [1:0][POWER_WIDTH-1:0]           pair_bin_power;
  logic [1:0]                            pair_bin_load;
  logic [1:0]                            pair_config_accept;

  // memory BIST
  logic                                  bist_start;
  logic                                  engine_stop;
  logic                                  bist_running;
  logic                                  bist_done;
  logic                                  bist_fail;
  logic                                  unused_bist_finished;
  logic                                  bist_enable;
  logic                                  bist_write;
  logic                                  bist_read;
  logic [BIST_ADDRESS_WIDTH-1:0]         bist_address;
  logic [1:0]                            bist_background;
  logic [1:0]                            pair_bist_enable;
  logic [1:0]                            pair_bist_write;
  logic [1:0]                            pair_bist_read;
  logic [1:0][BIST_ADDRESS_WIDTH-1:0]    pair_bist_address;
  logic [1:0][1:0]                       pair_bist_background;
  logic                                  overlap_fail;
  logic [2:0]                            fft_fail;
  logic [PARTITIONS-1:0]                 accum_fail;
  logic [PARTITIONS-1:0]                 partition_fail;

  // reports
  logic [PARTITIONS-1:0]                 accum_report_valid;
  logic [PARTITIONS-1:0][PART_REPORT_WIDTH-1:0] accum_report_data;
  logic [PARTITIONS-1:0]                 accum_report_ready;

  // scan chains are stitched in the layout
  logic                                  unused_scan_in;

  // synchronize the resets
  reset_synchronizer u_reset_sync (
    .clk(clk),
    .reset_n_async(rst_n),
    .reset_n(reset_n)
  );

  reset_synchronizer u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n_async(ring_rst_n),
    .reset_n(ring_reset_n)
  );

  // Register ring_in twice and the commands once, so that the spine segment
  // shifts on the same edges as the partitions, which register their pins.
  always_ff @(posedge ring_clk) begin
    ring_in_first <= ring_in;
    ring_in_second <= ring_in_first;
    ring_shift_q <= ring_shift;
    ring_capture_q <= ring_capture;
    ring_update_q <= ring_update;
  end

  assign ring_link[0] = ring_in_second;
  assign ring_out = ring_link[PARTITIONS+1];

  // spine ring segment
  ring_segment #(
    .CONFIG_BITS(SPINE_CONFIG_BITS),
    .STATUS_BITS(SPINE_STATUS_BITS)
  ) u_ring_segment (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_in(ring_link[0]),
    .ring_shift(ring_shift_q),
    .ring_capture(ring_capture_q),
    .ring_update(ring_update_q),
    .ring_out(ring_link[1]),
    .shadow(spine_shadow),
    .clk(clk),
    .rst_n(reset_n),
    .update_pulse(update_pulse),
    .status(spine_status),
    .capture_pulse(capture_pulse)
  );

  // samples
  sample_input u_sample_input (
    .clk(clk),
    .rst_n(reset_n),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .running(running),
    .word_valid(word_valid),
    .word_data(word_data),
    .overrun(overrun),
    .underrun(underrun)
  );

  overlap_buffer u_overlap_buffer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .clear(restart),
    .word_valid(word_valid),
    .word_data(word_data),
    .out_data(stream_data),
    .out_first(stream_first),
    .out_valid(stream_valid),
    .out_drop(stream_drop),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_fail(overlap_fail)
  );

  // window, transform and power
  window u_window (
    .clk(clk),
    .rst_n(reset_n),
    .in_data(stream_data),
    .in_first(stream_first),
    .in_valid(stream_valid),
    .out_data(window_data),
    .out_first(window_first),
    .out_valid(window_valid)
  );

  fft256 u_fft (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_data(window_data),
    .in_first(window_first),
    .in_valid(window_valid),
    .out_data(fft_data),
    .out_first(fft_first),
    .out_valid(fft_valid),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .bist_fail(fft_fail)
  );

  power u_power (
    .clk(clk),
    .rst_n(reset_n),
    .in_data(fft_data),
    .power_shift(power_shift),
    .out_power(bin_power)
  );

  // kept bins onto the bin bus
  channel_select u_channel_select (
    .clk(clk),
    .rst_n(reset_n),
    .engine_stop(engine_stop),
    .start_dwell(restart),
    .stream_first(stream_first),
    .stream_valid(stream_valid),
    .stream_drop(stream_drop),
    .fft_first(fft_first),
    .fft_valid(fft_valid),
    .apply(apply),
    .pending_bases(pending_bases),
    .pending_dwell_last(pending_dwell_last),
    .block_start(block_start),
    .in_flight(in_flight),
    .bin_valid(bin_valid),
    .bin_index(bin_index),
    .bin_block(bin_block),
    .bin_load(bin_load)
  );

  spine_control u_spine_control (
    .clk(clk),
    .rst_n(reset_n),
    .update_pulse(update_pulse),
    .capture_pulse(capture_pulse),
    .shadow(spine_shadow),
    .status(spine_status),
    .overrun(overrun),
    .underrun(underrun),
    .running(running),
    .restart(restart),
    .block_start(block_start),
    .in_flight(in_flight),
    .apply(apply),
    .pending_bases(pending_bases),
    .pending_dwell_last(pending_dwell_last),
    .power_shift(power_shift),
    .config_accept(config_accept),
    .bist_start(bist_start),
    .engine_stop(engine_stop),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .macro_fail({overlap_fail, fft_fail})
  );

  // memory BIST
  bist_controller u_bist_controller (
    .clk(clk),
    .rst_n(reset_n),
    .start(bist_start),
    .engine_stop(engine_stop),
    .running(bist_running),
    .done(bist_done),
    .fail(bist_fail),
    .finished(unused_bist_finished),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .spine_fail({overlap_fail, fft_fail}),
    .partition_fail(partition_fail)
  );

  // repeaters beside the west pair (nw, sw) and the east pair (ne, se)
  pair_repeater u_repeater_west (
    .clk(clk),
    .in_bin_valid(bin_valid),
    .in_bin_index(bin_index),
    .in_bin_block(bin_block),
    .in_bin_power(bin_power),
    .in_bin_load(bin_load),
    .in_config_accept(config_accept),
    .out_bin_valid(pair_bin_valid[0]),
    .out_bin_index(pair_bin_index[0]),
    .out_bin_block(pair_bin_block[0]),
    .out_bin_power(pair_bin_power[0]),
    .out_bin_load(pair_bin_load[0]),
    .out_config_accept(pair_config_accept[0]),
    .in_bist_enable(bist_enable),
    .in_bist_write(bist_write),
    .in_bist_read(bist_read),
    .in_bist_address(bist_address),
    .in_bist_background(bist_background),
    .out_bist_enable(pair_bist_enable[0]),
    .out_bist_write(pair_bist_write[0]),
    .out_bist_read(pair_bist_read[0]),
    .out_bist_address(pair_bist_address[0]),
    .out_bist_background(pair_bist_background[0]),
    .in_bist_fail({accum_fail[SW], accum_fail[NW]}),
    .out_bist_fail({partition_fail[SW], partition_fail[NW]})
  );

  pair_repeater u_repeater_east (
    .clk(clk),
    .in_bin_valid(bin_valid),
    .in_bin_index(bin_index),
    .in_bin_block(bin_block),
    .in_bin_power(bin_power),
    .in_bin_load(bin_load),
    .in_config_accept(config_accept),
    .out_bin_valid(pair_bin_valid[1]),
    .out_bin_index(pair_bin_index[1]),
    .out_bin_block(pair_bin_block[1]),
    .out_bin_power(pair_bin_power[1]),
    .out_bin_load(pair_bin_load[1]),
    .out_config_accept(pair_config_accept[1]),
    .in_bist_enable(bist_enable),
    .in_bist_write(bist_write),
    .in_bist_read(bist_read),
    .in_bist_address(bist_address),
    .in_bist_background(bist_background),
    .out_bist_enable(pair_bist_enable[1]),
    .out_bist_write(pair_bist_write[1]),
    .out_bist_read(pair_bist_read[1]),
    .out_bist_address(pair_bist_address[1]),
    .out_bist_background(pair_bist_background[1]),
    .in_bist_fail({accum_fail[SE], accum_fail[NE]}),
    .out_bist_fail({partition_fail[SE], partition_fail[NE]})
  );

  // reports to the east port
  report_merge u_report_merge (
    .clk(clk),
    .rst_n(reset_n),
    .partition_valid(accum_report_valid),
    .partition_data(accum_report_data),
    .partition_ready(accum_report_ready),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready)
  );

  // accumulation partitions, ring order nw, ne, sw, se
  acq_accum u_accum_nw (
    .clk(clk),
    .rst_n(reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .bin_valid(pair_bin_valid[0]),
    .bin_index(pair_bin_index[0]),
    .bin_block(pair_bin_block[0]),
    .bin_power(pair_bin_power[0]),
    .bin_load(pair_bin_load[0]),
    .config_accept(pair_config_accept[0]),
    .bist_enable(pair_bist_enable[0]),
    .bist_write(pair_bist_write[0]),
    .bist_read(pair_bist_read[0]),
    .bist_address(pair_bist_address[0]),
    .bist_background(pair_bist_background[0]),
    .bist_fail(accum_fail[NW]),
    .report_valid(accum_report_valid[NW]),
    .report_data(accum_report_data[NW]),
    .report_ready(accum_report_ready[NW]),
    .ring_in(ring_link[1]),
    .ring_out(ring_link[2]),
    .ring_shift(ring_shift_q),
    .ring_capture(ring_capture_q),
    .ring_update(ring_update_q),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + NW*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS]),
    .scan_out(scan_out[SPINE_SCAN_CHAINS + NW*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS])
  );

  acq_accum u_accum_ne (
    .clk(clk),
    .rst_n(reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .bin_valid(pair_bin_valid[1]),
    .bin_index(pair_bin_index[1]),
    .bin_block(pair_bin_block[1]),
    .bin_power(pair_bin_power[1]),
    .bin_load(pair_bin_load[1]),
    .config_accept(pair_config_accept[1]),
    .bist_enable(pair_bist_enable[1]),
    .bist_write(pair_bist_write[1]),
    .bist_read(pair_bist_read[1]),
    .bist_address(pair_bist_address[1]),
    .bist_background(pair_bist_background[1]),
    .bist_fail(accum_fail[NE]),
    .report_valid(accum_report_valid[NE]),
    .report_data(accum_report_data[NE]),
    .report_ready(accum_report_ready[NE]),
    .ring_in(ring_link[2]),
    .ring_out(ring_link[3]),
    .ring_shift(ring_shift_q),
    .ring_capture(ring_capture_q),
    .ring_update(ring_update_q),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + NE*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS]),
    .scan_out(scan_out[SPINE_SCAN_CHAINS + NE*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS])
  );

  acq_accum u_accum_sw (
    .clk(clk),
    .rst_n(reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .bin_valid(pair_bin_valid[0]),
    .bin_index(pair_bin_index[0]),
    .bin_block(pair_bin_block[0]),
    .bin_power(pair_bin_power[0]),
    .bin_load(pair_bin_load[0]),
    .config_accept(pair_config_accept[0]),
    .bist_enable(pair_bist_enable[0]),
    .bist_write(pair_bist_write[0]),
    .bist_read(pair_bist_read[0]),
    .bist_address(pair_bist_address[0]),
    .bist_background(pair_bist_background[0]),
    .bist_fail(accum_fail[SW]),
    .report_valid(accum_report_valid[SW]),
    .report_data(accum_report_data[SW]),
    .report_ready(accum_report_ready[SW]),
    .ring_in(ring_link[3]),
    .ring_out(ring_link[4]),
    .ring_shift(ring_shift_q),
    .ring_capture(ring_capture_q),
    .ring_update(ring_update_q),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + SW*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS]),
    .scan_out(scan_out[SPINE_SCAN_CHAINS + SW*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS])
  );

  acq_accum u_accum_se (
    .clk(clk),
    .rst_n(reset_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .bin_valid(pair_bin_valid[1]),
    .bin_index(pair_bin_index[1]),
    .bin_block(pair_bin_block[1]),
    .bin_power(pair_bin_power[1]),
    .bin_load(pair_bin_load[1]),
    .config_accept(pair_config_accept[1]),
    .bist_enable(pair_bist_enable[1]),
    .bist_write(pair_bist_write[1]),
    .bist_read(pair_bist_read[1]),
    .bist_address(pair_bist_address[1]),
    .bist_background(pair_bist_background[1]),
    .bist_fail(accum_fail[SE]),
    .report_valid(accum_report_valid[SE]),
    .report_data(accum_report_data[SE]),
    .report_ready(accum_report_ready[SE]),
    .ring_in(ring_link[4]),
    .ring_out(ring_link[5]),
    .ring_shift(ring_shift_q),
    .ring_capture(ring_capture_q),
    .ring_update(ring_update_q),
    .scan_en(scan_en),
    .scan_in(scan_in[SPINE_SCAN_CHAINS + SE*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS]),
    .scan_out(scan_out[SPINE_SCAN_CHAINS + SE*ACCUM_SCAN_CHAINS +: ACCUM_SCAN_CHAINS])
  );

  // spine chains
  assign unused_scan_in = ^scan_in[SPINE_SCAN_CHAINS-1:0];
  assign scan_out[SPINE_SCAN_CHAINS-1:0] = '0;

endmodule
