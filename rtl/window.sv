// Hann window

module window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] in_data,
  input  logic        in_first,
  input  logic        in_valid,
  output logic [23:0] out_data,
  output logic        out_first,
  output logic        out_valid
);

  logic [7:0]         next_position;
  logic [7:0]         position;
  logic [7:0]         lookup_position;
  logic [6:0]         address;
  logic [15:0]        coefficient;
  logic signed [19:0] real_high;
  logic signed [19:0] real_low;
  logic signed [19:0] imag_high;
  logic signed [19:0] imag_low;
  logic signed [27:0] real_sum;
  logic signed [27:0] imag_sum;
  logic               product_first;
  logic               product_valid;

  // track the point index of the stream
  assign position = in_first ? 8'd0 : next_position;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_position <= 8'd255;
    else if (position != 8'd255)
      next_position <= position + 8'd1;
  end

  // look up the coefficient of the next point
  // The ROM register holds the coefficient of the point at the input, so the
  // address runs one point ahead. It rests on point 255, whose coefficient
  // equals that of point 0, so a block that starts after a gap is weighted
  // correctly.
  assign lookup_position = (position == 8'd255) ? 8'd255 : position + 8'd1;
  assign address = lookup_position[7] ? ~lookup_position[6:0] : lookup_position[6:0];

  window_rom u_rom (
    .clk(clk),
    .address(address),
    .coefficient(coefficient)
  );

  // multiply by each coefficient byte
  always_ff @(posedge clk) begin
    real_high <= $signed(in_data[23:12]) * $signed({1'b0, coefficient[15:8]});
    real_low <= $signed(in_data[23:12]) * $signed({1'b0, coefficient[7:0]});
    imag_high <= $signed(in_data[11:0]) * $signed({1'b0, coefficient[15:8]});
    imag_low <= $signed(in_data[11:0]) * $signed({1'b0, coefficient[7:0]});
  end

  // add the partial products and round
  assign real_sum = $signed({real_high, 8'd0}) + 28'(real_low) + 28'sd32768;
  assign imag_sum = $signed({imag_high, 8'd0}) + 28'(imag_low) + 28'sd32768;

  always_ff @(posedge clk) begin
    out_data[23:12] <= 12'(real_sum >>> 16);
    out_data[11:0] <= 12'(imag_sum >>> 16);
  end

  // delay the markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product_valid <= 1'b0;
      out_first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_first <= in_first;
      product_valid <= in_valid;
      out_first <= product_first;
      out_valid <= product_valid;
    end
  end

endmodule
