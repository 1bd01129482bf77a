// Rotator by -j

module rotator_trivial #(
  parameter int WIDTH = 14,
  parameter int STAGE = 1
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

  logic [7:0]              next_position;
  logic [7:0]              position;
  logic                    rotate;
  logic signed [WIDTH-1:0] real_in;
  logic signed [WIDTH-1:0] imag_in;

  // track the stream position from the first marker
  assign position = in_first ? 8'd0 : next_position;

  always_ff @(posedge clk) begin
    if (!rst_n)
      next_position <= 8'd0;
    else
      next_position <= position + 8'd1;
  end

  // rotate where both bits of the quarter are set
  assign rotate = (STAGE == 1) ? (position[7] & position[6]) : (position[3] & position[2]);

  assign real_in = in_data[2*WIDTH-1:WIDTH];
  assign imag_in = in_data[WIDTH-1:0];

  always_ff @(posedge clk) begin
    if (rotate)
      out_data <= {imag_in, -real_in};
    else
      out_data <= in_data;
  end

  // delay the markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_first <= in_first;
      out_valid <= in_valid;
    end
  end

endmodule
