// Rotator by a power of W8 or W16

module rotator_constant #(
  parameter int WIDTH = 15,
  parameter int STAGE = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [2*WIDTH-1:0] in_data,
  input  logic               in_first,
  input  logic               in_valid,
  output logic [2*WIDTH-1:0] out_data,
  output logic               out_first,
  output logic               out_valid
);

  // rounded coefficients of 22.5, 45 and 67.5 degrees at 14 fraction bits
  localparam int PRODUCT_WIDTH = WIDTH + 16;
  localparam logic signed [PRODUCT_WIDTH-1:0] COSINE_1 = 15137;
  localparam logic signed [PRODUCT_WIDTH-1:0] COSINE_2 = 11585;
  localparam logic signed [PRODUCT_WIDTH-1:0] COSINE_3 = 6270;

  logic [7:0]                      next_position;
  logic [7:0]                      position;
  logic [2:0]                      exponent;
  logic [2:0]                      exponent_q;
  logic signed [WIDTH-1:0]         real_in;
  logic signed [WIDTH-1:0]         imag_in;
  logic signed [WIDTH-1:0]         real_q;
  logic signed [WIDTH-1:0]         imag_q;
  logic signed [WIDTH:0]           sum_q;
  logic signed [WIDTH:0]           difference_q;
  logic signed [PRODUCT_WIDTH-1:0] real_shifted;
  logic signed [PRODUCT_WIDTH-1:0] imag_shifted;
  logic signed [PRODUCT_WIDTH-1:0] real_by_1;
  logic signed [PRODUCT_WIDTH-1:0] real_by_3;
  logic signed [PRODUCT_WIDTH-1:0] imag_by_1;
  logic signed [PRODUCT_WIDTH-1:0] imag_by_3;
  logic signed [PRODUCT_WIDTH-1:0] sum_by_2;
  logic signed [PRODUCT_WIDTH-1:0] difference_by_2;
  logic signed [PRODUCT_WIDTH-1:0] real_first;
  logic signed [PRODUCT_WIDTH-1:0] real_second;
  logic signed [PRODUCT_WIDTH-1:0] imag_first;
  logic signed [PRODUCT_WIDTH-1:0] imag_second;
  logic                            real_negate;
  logic                            imag_negate;
  logic signed [PRODUCT_WIDTH-1:0] real_first_q;
  logic signed [PRODUCT_WIDTH-1:0] real_second_q;
  logic signed [PRODUCT_WIDTH-1:0] imag_first_q;
  logic signed [PRODUCT_WIDTH-1:0] imag_second_q;
  logic                            real_negate_q;
  logic                            imag_negate_q;
  logic signed [PRODUCT_WIDTH-1:0] real_total;
  logic signed [PRODUCT_WIDTH-1:0] imag_total;
  logic [1:0]                      first_delay;
  logic [1:0]                      valid_delay;

  // track the stream position from the first marker
  assign position = in_first ? 8'd0 : next_position;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_position <= 8'd0;
    else
      next_position <= position + 8'd1;
  end

  // find the exponent in sixteenths of a turn
  always_comb begin
    case (STAGE)
      2: exponent = position[5] ? {position[6], position[7], 1'b0} : 3'd0;
      3: exponent = position[4] ? {position[5], position[6], position[7]} : 3'd0;
      6: exponent = position[1] ? {position[2], position[3], 1'b0} : 3'd0;
      default: exponent = position[0] ? {position[1], position[2], position[3]} : 3'd0;
    endcase
  end

  // register the point with its sum and difference
  assign real_in = in_data[2*WIDTH-1:WIDTH];
  assign imag_in = in_data[WIDTH-1:0];

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
    real_q <= real_in;
    imag_q <= imag_in;
    sum_q <= (WIDTH+1)'(real_in) + (WIDTH+1)'(imag_in);
    difference_q <= (WIDTH+1)'(imag_in) - (WIDTH+1)'(real_in);
  end

  // multiply by the constants
  assign real_shifted = PRODUCT_WIDTH'(real_q) <<< 14;
  assign imag_shifted = PRODUCT_WIDTH'(imag_q) <<< 14;
  assign real_by_1 = PRODUCT_WIDTH'(real_q) * COSINE_1;
  assign real_by_3 = PRODUCT_WIDTH'(real_q) * COSINE_3;
  assign imag_by_1 = PRODUCT_WIDTH'(imag_q) * COSINE_1;
  assign imag_by_3 = PRODUCT_WIDTH'(imag_q) * COSINE_3;
  assign sum_by_2 = PRODUCT_WIDTH'(sum_q) * COSINE_2;
  assign difference_by_2 = PRODUCT_WIDTH'(difference_q) * COSINE_2;

  // pick the terms of x C + y S and y C - x S
  // Every second term of the imaginary part is subtracted, so only the first
  // terms carry a sign flag.
  always_comb begin
    real_second = '0;
    imag_second = '0;
    real_negate = 1'b0;
    imag_negate = 1'b0;
    case (exponent_q)
      3'd0: begin
        real_first = real_shifted;
        imag_first = imag_shifted;
      end
      3'd1: begin
        real_first = real_by_1;
        real_second = imag_by_3;
        imag_first = imag_by_1;
        imag_second = real_by_3;
      end
      3'd2: begin
        real_first = sum_by_2;
        imag_first = difference_by_2;
      end
      3'd3: begin
        real_first = real_by_3;
        real_second = imag_by_1;
        imag_first = imag_by_3;
        imag_second = real_by_1;
      end
      3'd4: begin
        real_first = imag_shifted;
        imag_first = real_shifted;
        imag_negate = 1'b1;
      end
      3'd5: begin
        real_first = real_by_3;
        real_second = imag_by_1;
        real_negate = 1'b1;
        imag_first = imag_by_3;
        imag_second = real_by_1;
        imag_negate = 1'b1;
      end
      3'd6: begin
        real_first = difference_by_2;
        imag_first = sum_by_2;
        imag_negate = 1'b1;
      end
      default: begin
        real_first = real_by_1;
        real_second = imag_by_3;
        real_negate = 1'b1;
        imag_first = imag_by_1;
        imag_second = real_by_3;
        imag_negate = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    real_first_q <= real_first;
    real_second_q <= real_second;
    imag_first_q <= imag_first;
    imag_second_q <= imag_second;
    real_negate_q <= real_negate;
    imag_negate_q <= imag_negate;
  end

  // add, negating by complement and carry, and round
  assign real_total = (real_negate_q ? ~real_first_q : real_first_q) + real_second_q
                      + PRODUCT_WIDTH'(8192) + PRODUCT_WIDTH'(real_negate_q);
  assign imag_total = (imag_negate_q ? ~imag_first_q : imag_first_q) + ~imag_second_q
                      + PRODUCT_WIDTH'(8193) + PRODUCT_WIDTH'(imag_negate_q);

  always_ff @(posedge clk) begin
    out_data <= {WIDTH'(real_total >>> 14), WIDTH'(imag_total >>> 14)};
  end

  // delay the markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_delay <= '0;
      valid_delay <= '0;
      out_first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      first_delay <= {first_delay[0], in_first};
      valid_delay <= {valid_delay[0], in_valid};
      out_first <= first_delay[1];
      out_valid <= valid_delay[1];
    end
  end

endmodule
