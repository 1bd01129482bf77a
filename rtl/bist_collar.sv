// Memory BIST collar

module bist_collar #(
  parameter int DATA_WIDTH = 64,
  parameter int ADDRESS_WIDTH = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [5:0]               bist_address,
  input  logic [1:0]               bist_background,
  input  logic                     func_read_enable,
  input  logic [ADDRESS_WIDTH-1:0] func_read_address,
  input  logic                     func_write_enable,
  input  logic [ADDRESS_WIDTH-1:0] func_write_address,
  input  logic [DATA_WIDTH-1:0]    func_write_data,
  output logic                     read_enable,
  output logic [ADDRESS_WIDTH-1:0] read_address,
  output logic                     write_enable,
  output logic [ADDRESS_WIDTH-1:0] write_address,
  output logic [DATA_WIDTH-1:0]    write_data,
  input  logic [DATA_WIDTH-1:0]    read_data_q,
  output logic                     fail
);

  localparam int ROWS = 1 << ADDRESS_WIDTH;

  logic                  row_present;
  logic                  even_bit;
  logic                  odd_bit;
  logic [DATA_WIDTH-1:0] pattern;
  logic [1:0]            check_valid;
  logic [1:0]            check_even;
  logic [1:0]            check_odd;
  logic [DATA_WIDTH-1:0] expected;
  logic                  mismatch;
  logic                  enable_last;

  // skip rows the macro does not have
  assign row_present = {1'b0, bist_address} < 7'(ROWS);

  // build the row pattern
  assign even_bit = bist_background[0] ^ (bist_background[1] & bist_address[0]);
  assign odd_bit = bist_background[0] ^ (bist_background[1] & !bist_address[0]);

  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++)
      pattern[i] = (i % 2 == 0) ? even_bit : odd_bit;
  end

  // select the macro ports
  always_comb begin
    if (bist_enable) begin
      read_enable = bist_read && row_present;
      read_address = bist_address[ADDRESS_WIDTH-1:0];
      write_enable = bist_write && row_present;
      write_address = bist_address[ADDRESS_WIDTH-1:0];
      write_data = pattern;
    end else begin
      read_enable = func_read_enable;
      read_address = func_read_address;
      write_enable = func_write_enable;
      write_address = func_write_address;
      write_data = func_write_data;
    end
  end

  // carry the expected pattern to the read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 2'b00;
      check_even <= 2'b00;
      check_odd <= 2'b00;
      enable_last <= 1'b0;
    end else begin
      check_valid <= {check_valid[0], bist_enable && bist_read && row_present};
      check_even <= {check_even[0], even_bit};
      check_odd <= {check_odd[0], odd_bit};
      enable_last <= bist_enable;
    end
  end

  // compare two cycles after the read
  always_comb begin
    for (int i = 0; i < DATA_WIDTH; i++)
      expected[i] = (i % 2 == 0) ? check_even[1] : check_odd[1];
  end

  assign mismatch = |(read_data_q ^ expected);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (bist_enable && !enable_last)
      fail <= 1'b0;
    else if (check_valid[1] && mismatch)
      fail <= 1'b1;
  end

endmodule
