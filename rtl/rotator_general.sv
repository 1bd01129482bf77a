// Rotator by a power of W256

module rotator_general #(
  parameter int WIDTH = 17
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

  localparam int PART_WIDTH = WIDTH + 9;
  localparam int PRODUCT_WIDTH = WIDTH + 17;

  logic [7:0]                      next_position;
  logic [7:0]                      position;
  logic signed [15:0]              cosine;
  logic signed [15:0]              sine;
  logic signed [WIDTH-1:0]         real_q;
  logic signed [WIDTH-1:0]         imag_q;
  logic signed [PART_WIDTH-1:0]    real_cosine_high;
  logic signed [PART_WIDTH-1:0]    real_cosine_low;
  logic signed [PART_WIDTH-1:0]    real_sine_high;
  logic signed [PART_WIDTH-1:0]    real_sine_low;
  logic signed [PART_WIDTH-1:0]    imag_cosine_high;
  logic signed [PART_WIDTH-1:0]    imag_cosine_low;
  logic signed [PART_WIDTH-1:0]    imag_sine_high;
  logic signed [PART_WIDTH-1:0]    imag_sine_low;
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

  // look up the twiddle of this position
  twiddle_rom u_rom (
    .clk(clk),
    .address(position),
    .cosine(cosine),
    .sine(sine)
  );

  always_ff @(posedge clk) begin
    real_q <= in_data[2*WIDTH-1:WIDTH];
    imag_q <= in_data[WIDTH-1:0];
  end

  // multiply by each coefficient byte
  always_ff @(posedge clk) begin
    real_cosine_high <= real_q * $signed(cosine[15:8]);
    real_cosine_low <= real_q * $signed({1'b0, cosine[7:0]});
    real_sine_high <= real_q * $signed(sine[15:8]);
    real_sine_low <= real_q * $signed({1'b0, sine[7:0]});
    imag_cosine_high <= imag_q * $signed(cosine[15:8]);
    imag_cosine_low <= imag_q * $signed({1'b0, cosine[7:0]});
    imag_sine_high <= imag_q * $signed(sine[15:8]);
    imag_sine_low <= imag_q * $signed({1'b0, sine[7:0]});
  end

  // add the partial products and round
  assign real_total = ((PRODUCT_WIDTH'(real_cosine_high) + PRODUCT_WIDTH'(imag_sine_high)) <<< 8)
                      + PRODUCT_WIDTH'(real_cosine_low) + PRODUCT_WIDTH'(imag_sine_low)
                      + PRODUCT_WIDTH'(8192);
  assign imag_total = ((PRODUCT_WIDTH'(imag_cosine_high) - PRODUCT_WIDTH'(real_sine_high)) <<< 8)
                      + PRODUCT_WIDTH'(imag_cosine_low) - PRODUCT_WIDTH'(real_sine_low)
                      + PRODUCT_WIDTH'(8192);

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
