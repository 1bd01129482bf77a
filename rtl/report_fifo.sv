// Report FIFO with a stop-and-go ready

module report_fifo #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 8,
  parameter int THRESHOLD = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             ready,
  output logic             not_empty,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_enable
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_next;

  assign count_next = count + (POINTER_WIDTH + 1)'(write_enable) - (POINTER_WIDTH + 1)'(read_enable);

  // move the pointers and the ready flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
      not_empty <= 1'b0;
    end else begin
      if (write_enable)
        write_pointer <= write_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      if (read_enable)
        read_pointer <= read_pointer == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      count <= count_next;
      not_empty <= count_next != '0;
      ready <= count_next <= (POINTER_WIDTH + 1)'(DEPTH - THRESHOLD);
    end
  end

  // store the words
  always_ff @(posedge clk) begin
    if (write_enable)
      entries[write_pointer] <= write_data;
  end

  assign read_data = entries[read_pointer];

  // the sender must stop before the FIFO fills
  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_enable && count == (POINTER_WIDTH + 1)'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_enable && count == '0));

endmodule
