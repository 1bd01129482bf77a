// 256-point radix-2^4 single-path delay feedback FFT

module fft256 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [23:0] in_data,
  input  logic        in_first,
  input  logic        in_valid,
  output logic [39:0] out_data,
  output logic        out_first,
  output logic        out_valid,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [5:0]  bist_address,
  input  logic [1:0]  bist_background,
  output logic [2:0]  bist_fail
);

  // points after each stage and rotator, {I, Q}, 13 + s bits per part
  logic [27:0] stage_1_data;
  logic [27:0] rotator_1_data;
  logic [29:0] stage_2_data;
  logic [29:0] rotator_2_data;
  logic [31:0] stage_3_data;
  logic [31:0] rotator_3_data;
  logic [33:0] stage_4_data;
  logic [33:0] rotator_4_data;
  logic [35:0] stage_5_data;
  logic [35:0] rotator_5_data;
  logic [37:0] stage_6_data;
  logic [37:0] rotator_6_data;
  logic [39:0] stage_7_data;
  logic [39:0] rotator_7_data;

  // markers after each stage and rotator
  logic [7:1] stage_first;
  logic [7:1] stage_valid;
  logic [7:1] rotator_first;
  logic [7:1] rotator_valid;

  // delay line ports of each stage
  logic [27:0] delay_1_in;
  logic [27:0] delay_1_out;
  logic [29:0] delay_2_in;
  logic [29:0] delay_2_out;
  logic [31:0] delay_3_in;
  logic [31:0] delay_3_out;
  logic [33:0] delay_4_in;
  logic [33:0] delay_4_out;
  logic [35:0] delay_5_in;
  logic [35:0] delay_5_out;
  logic [37:0] delay_6_in;
  logic [37:0] delay_6_out;
  logic [39:0] delay_7_in;
  logic [39:0] delay_7_out;
  logic [41:0] delay_8_in;
  logic [41:0] delay_8_out;

  // stage 1, span 128, delay line in two-point words
  fft_stage #(.INPUT_WIDTH(12), .OUTPUT_WIDTH(14), .RESULT_WIDTH(14), .SPAN(128)) u_stage_1 (
    .clk(clk), .rst_n(rst_n),
    .in_data(in_data), .in_first(in_first), .in_valid(in_valid),
    .out_data(stage_1_data), .out_first(stage_first[1]), .out_valid(stage_valid[1]),
    .delay_in(delay_1_in), .delay_out(delay_1_out)
  );

  delay_line_ram #(.WIDTH(28), .DEPTH(128)) u_delay_1 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_data(delay_1_in), .out_data(delay_1_out),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_background(bist_background),
    .bist_fail(bist_fail[2])
  );

  rotator_trivial #(.WIDTH(14), .STAGE(1)) u_rotator_1 (
    .clk(clk), .rst_n(rst_n),
    .in_data(stage_1_data), .in_first(stage_first[1]), .in_valid(stage_valid[1]),
    .out_data(rotator_1_data), .out_first(rotator_first[1]), .out_valid(rotator_valid[1])
  );

  // stage 2, span 64
  fft_stage #(.INPUT_WIDTH(14), .OUTPUT_WIDTH(15), .RESULT_WIDTH(15), .SPAN(64)) u_stage_2 (
    .clk(clk), .rst_n(rst_n),
    .in_data(rotator_1_data), .in_first(rotator_first[1]), .in_valid(rotator_valid[1]),
    .out_data(stage_2_data), .out_first(stage_first[2]), .out_valid(stage_valid[2]),
    .delay_in(delay_2_in), .delay_out(delay_2_out)
  );

  delay_line_ram #(.WIDTH(30), .DEPTH(64)) u_delay_2 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_data(delay_2_in), .out_data(delay_2_out),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_background(bist_background),
    .bist_fail(bist_fail[1])
  );

  rotator_constant #(.WIDTH(15), .STAGE(2)) u_rotator_2 (
    .clk(clk), .rst_n(rst_n),
    .in_data(stage_2_data), .in_first(stage_first[2]), .in_valid(stage_valid[2]),
    .out_data(rotator_2_data), .out_first(rotator_first[2]), .out_valid(rotator_valid[2])
  );

  // stage 3, span 32
  fft_stage #(.INPUT_WIDTH(15), .OUTPUT_WIDTH(16), .RESULT_WIDTH(16), .SPAN(32)) u_stage_3 (
    .clk(clk), .rst_n(rst_n),
    .in_data(rotator_2_data), .in_first(rotator_first[2]), .in_valid(rotator_valid[2]),
    .out_data(stage_3_data), .out_first(stage_first[3]), .out_valid(stage_valid[3]),
    .delay_in(delay_3_in), .delay_out(delay_3_out)
  );

  delay_line_ram #(.WIDTH(32), .DEPTH(32)) u_delay_3 (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .in_data(delay_3_in), .out_data(delay_3_out),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_background(bist_background),
    .bist_fail(bist_fail[0])
  );

  rotator_constant #(.WIDTH(16), .STAGE(3)) u_rotator_3 (
    .clk(clk), .rst_n(rst_n),
    .in_data(stage_3_data), .in_first(stage_first[3]), .in_valid(stage_valid[3]),
    .out_data(rotator_3_data), .out_first(rotator_first[3]), .out_valid(rotator_valid[3])
  );

  // stage 4, span 16
  fft_stage #(.INPUT_WIDTH(16), .OUTPUT_WIDTH(17), .RESULT_WIDTH(17), .SPAN(16)) u_stage_4 (
    .clk(clk), .rst_n(rst_n),
    .in_data(rotator_3_data), .in_first(rotator_first[3]), .in_valid(rotator_valid[3]),
    .out_data(stage_4_data), .out_first(stage_first[4]), .out_valid(stage_valid[4]),
    .delay_in(delay_4_in), .delay_out(delay_4_out)
  );

  delay_line #(.WIDTH(34), .DEPTH(16)) u_delay_4 (
    .clk(clk), .in_data(delay_4_in), .out_data(delay_4_out)
  );

  rotator_general #(.WIDTH(17)) u_rotator_4 (
    .clk(clk), .rst_n(rst_n),
    .in_data(stage_4_data), .in_first(stage_first[4]), .in_valid(stage_valid[4]),
    .out_data(rotator_4_data), .out_first(rotator_first[4]), .out_valid(rotator_valid[4])
  );

  // stage 5, span 8
  fft_stage #(.INPUT_WIDTH(17), .OUTPUT_WIDTH(18), .RESULT_WIDTH(18), .SPAN(8)) u_stage_5 (
    .clk(clk), .rst_n(rst_n),
    .in_data(rotator_4_data), .in_first(rotator_first[4]), .in_valid(rotator_valid[4]),
    .out_data(stage_5_data), .out_first(stage_first[5]), .out_valid(stage_valid[5]),
    .delay_in(delay_5_in), .delay_out(delay_5_out)
  );

  delay_line #(.WIDTH(36), .DEPTH(8)) u_delay_5 (
    .clk(clk), .in_data(delay_5_in), .out_data(delay_5_out)
  );

  rotator_trivial #(.WIDTH(18), .STAGE(5)) u_rotator_5 (
    .clk(clk), .rst_n(rst_n),
    .in_data(stage_5_data), .in_first(stage_first[5]), .in_valid(stage_valid[5]),
    .out_data(rotator_5_data), .out_first(rotator_first[5]), .out_valid(rotator_valid[5])
  );

  // stage 6, span 4
  fft_stage #(.INPUT_WIDTH(18), .OUTPUT_WIDTH(19), .RESULT_WIDTH(19), .SPAN(4)) u_stage_6 (
    .clk(clk), .rst_n(rst_n),
    .in_data(rotator_5_data), .in_first(rotator_first[5]), .in_valid(rotator_valid[5]),
    .out_data(stage_6_data), .out_first(stage_first[6]), .out_valid(stage_valid[6]),
    .delay_in(delay_6_in), .delay_out(delay_6_out)
  );

  delay_line #(.WIDTH(38), .DEPTH(4)) u_delay_6 (
    .clk(clk), .in_data(delay_6_in), .out_data(delay_6_out)
  );

  rotator_constant #(.WIDTH(19), .STAGE(6)) u_rotator_6 (
    .clk(clk), .rst_n(rst_n),
    .in_data(stage_6_data), .in_first(stage_first[6]), .in_valid(stage_valid[6]),
    .out_data(rotator_6_data), .out_first(rotator_first[6]), .out_valid(rotator_valid[6])
  );

  // stage 7, span 2
  fft_stage #(.INPUT_WIDTH(19), .OUTPUT_WIDTH(20), .RESULT_WIDTH(20), .SPAN(2)) u_stage_7 (
    .clk(clk), .rst_n(rst_n),
    .in_data(rotator_6_data), .in_first(rotator_first[6]), .in_valid(rotator_valid[6]),
    .out_data(stage_7_data), .out_first(stage_first[7]), .out_valid(stage_valid[7]),
    .delay_in(delay_7_in), .delay_out(delay_7_out)
  );

  delay_line #(.WIDTH(40), .DEPTH(2)) u_delay_7 (
    .clk(clk), .in_data(delay_7_in), .out_data(delay_7_out)
  );

  rotator_constant #(.WIDTH(20), .STAGE(7)) u_rotator_7 (
    .clk(clk), .rst_n(rst_n),
    .in_data(stage_7_data), .in_first(stage_first[7]), .in_valid(stage_valid[7]),
    .out_data(rotator_7_data), .out_first(rotator_first[7]), .out_valid(rotator_valid[7])
  );

  // stage 8, span 1, saturated to 20 bits into the output register
  fft_stage #(.INPUT_WIDTH(20), .OUTPUT_WIDTH(21), .RESULT_WIDTH(20), .SPAN(1)) u_stage_8 (
    .clk(clk), .rst_n(rst_n),
    .in_data(rotator_7_data), .in_first(rotator_first[7]), .in_valid(rotator_valid[7]),
    .out_data(out_data), .out_first(out_first), .out_valid(out_valid),
    .delay_in(delay_8_in), .delay_out(delay_8_out)
  );

  delay_line #(.WIDTH(42), .DEPTH(1)) u_delay_8 (
    .clk(clk), .in_data(delay_8_in), .out_data(delay_8_out)
  );

endmodule
