// Accumulator bank one cycle slower

// Stands in for accum_bank in the bin latency check's bad-input run. The bank's RTL is read as
// accum_bank_core, and every request reaches it one cycle late, so each update is written one
// cycle later than in the design.
module accum_bank #(
  parameter logic PARITY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             request_valid,
  input  logic [1:0][6:0]  shifted_bin,
  input  logic             same_word,
  input  logic [23:0]      bin_power,
  input  logic             bin_readout,
  input  logic             bin_report,
  input  logic [31:0]      threshold,
  input  logic             threshold_enabled,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [5:0]       bist_address,
  input  logic [1:0]       bist_background,
  output logic             bist_fail,
  input  logic [1:0]       hit_grant,
  output logic [1:0]       hit_full,
  output logic [1:0][5:0]  hit_row,
  output logic [1:0][31:0] hit_sum,
  output logic [1:0]       drop
);

  logic             late_valid;
  logic [1:0][6:0]  late_bin;
  logic             late_same_word;
  logic [23:0]      late_power;
  logic             late_readout;
  logic             late_report;

  // Hold each request one cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      late_valid <= 1'b0;
    else
      late_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    late_bin <= shifted_bin;
    late_same_word <= same_word;
    late_power <= bin_power;
    late_readout <= bin_readout;
    late_report <= bin_report;
  end

  accum_bank_core #(
    .PARITY(PARITY)
  ) u_core (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .request_valid(late_valid),
    .shifted_bin(late_bin),
    .same_word(late_same_word),
    .bin_power(late_power),
    .bin_readout(late_readout),
    .bin_report(late_report),
    .threshold(threshold),
    .threshold_enabled(threshold_enabled),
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

endmodule
