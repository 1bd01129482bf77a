// Bin power

module power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] in_data,
  input  logic [4:0]  power_shift,
  output logic [23:0] out_power
);

  logic signed [19:0] real_part;
  logic signed [19:0] imag_part;
  logic [38:0]        real_square;
  logic [38:0]        imag_square;
  logic [4:0]         shift;
  logic [39:0]        total;
  logic [39:0]        shifted;

  // square each part, keeping the shift alongside
  assign real_part = in_data[39:20];
  assign imag_part = in_data[19:0];

  always_ff @(posedge clk) begin
    real_square <= 39'(real_part * real_part);
    imag_square <= 39'(imag_part * imag_part);
    shift <= power_shift;
  end

  // add, scale and saturate
  assign total = 40'(real_square) + 40'(imag_square);
  assign shifted = total >> shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_power <= '0;
    else if (|shifted[39:24])
      out_power <= '1;
    else
      out_power <= shifted[23:0];
  end

endmodule
