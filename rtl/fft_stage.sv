// Radix-2 butterfly stage with delay feedback

module fft_stage #(
  parameter int INPUT_WIDTH = 12,
  parameter int OUTPUT_WIDTH = 14,
  parameter int RESULT_WIDTH = 14,
  parameter int SPAN = 128
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2*INPUT_WIDTH-1:0]  in_data,
  input  logic                      in_first,
  input  logic                      in_valid,
  output logic [2*RESULT_WIDTH-1:0] out_data,
  output logic                      out_first,
  output logic                      out_valid,
  output logic [2*OUTPUT_WIDTH-1:0] delay_in,
  input  logic [2*OUTPUT_WIDTH-1:0] delay_out
);

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam logic signed [OUTPUT_WIDTH-1:0] RESULT_HIGH = OUTPUT_WIDTH'((1 << (RESULT_WIDTH - 1)) - 1);
  localparam logic signed [OUTPUT_WIDTH-1:0] RESULT_LOW = -OUTPUT_WIDTH'(1 << (RESULT_WIDTH - 1));

  logic [7:0]                     next_position;
  logic [7:0]                     position;
  logic                           combine;
  logic                           armed;
  logic                           block_valid;
  logic signed [OUTPUT_WIDTH-1:0] real_new;
  logic signed [OUTPUT_WIDTH-1:0] imag_new;
  logic signed [OUTPUT_WIDTH-1:0] real_old;
  logic signed [OUTPUT_WIDTH-1:0] imag_old;
  logic signed [OUTPUT_WIDTH-1:0] real_result;
  logic signed [OUTPUT_WIDTH-1:0] imag_result;

  // track the stream position from the first marker
  assign position = in_first ? 8'd0 : next_position;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_position <= 8'd0;
    else
      next_position <= position + 8'd1;
  end

  // combine in the second half of each group
  assign combine = position[SPAN_BIT];

  assign real_new = OUTPUT_WIDTH'($signed(in_data[2*INPUT_WIDTH-1:INPUT_WIDTH]));
  assign imag_new = OUTPUT_WIDTH'($signed(in_data[INPUT_WIDTH-1:0]));
  assign real_old = delay_out[2*OUTPUT_WIDTH-1:OUTPUT_WIDTH];
  assign imag_old = delay_out[OUTPUT_WIDTH-1:0];

  // store the difference or the new point
  always_comb begin
    if (combine) begin
      delay_in = {real_old - real_new, imag_old - imag_new};
      real_result = real_old + real_new;
      imag_result = imag_old + imag_new;
    end else begin
      delay_in = {real_new, imag_new};
      real_result = real_old;
      imag_result = imag_old;
    end
  end

  // register the result, saturated where the output is narrower
  if (RESULT_WIDTH < OUTPUT_WIDTH) begin : g_saturate
    always_ff @(posedge clk) begin
      if (real_result > RESULT_HIGH)
        out_data[2*RESULT_WIDTH-1:RESULT_WIDTH] <= RESULT_WIDTH'(RESULT_HIGH);
      else if (real_result < RESULT_LOW)
        out_data[2*RESULT_WIDTH-1:RESULT_WIDTH] <= RESULT_WIDTH'(RESULT_LOW);
      else
        out_data[2*RESULT_WIDTH-1:RESULT_WIDTH] <= RESULT_WIDTH'(real_result);

      if (imag_result > RESULT_HIGH)
        out_data[RESULT_WIDTH-1:0] <= RESULT_WIDTH'(RESULT_HIGH);
      else if (imag_result < RESULT_LOW)
        out_data[RESULT_WIDTH-1:0] <= RESULT_WIDTH'(RESULT_LOW);
      else
        out_data[RESULT_WIDTH-1:0] <= RESULT_WIDTH'(imag_result);
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      out_data <= {real_result, imag_result};
    end
  end

  // mark the first output point SPAN cycles after the first input point
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      block_valid <= 1'b0;
      out_first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_first) begin
        armed <= 1'b1;
        block_valid <= in_valid;
      end else if (position == 8'(SPAN)) begin
        armed <= 1'b0;
      end
      out_first <= armed && position == 8'(SPAN);
      out_valid <= block_valid;
    end
  end

endmodule
