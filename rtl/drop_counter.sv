// Dropped hit counter

module drop_counter #(
  parameter int EVENTS = 16,
  parameter int WIDTH = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] drop,
  input  logic              clear,
  output logic [WIDTH-1:0]  count
);

  localparam int NUMBER_WIDTH = $clog2(EVENTS + 1);

  logic [NUMBER_WIDTH-1:0] number;
  logic [WIDTH-1:0]        total;

  // count the drops of one cycle
  logic [NUMBER_WIDTH-1:0] cycle_drops;

  always_comb begin
    cycle_drops = '0;
    for (int i = 0; i < EVENTS; i++)
      cycle_drops = cycle_drops + NUMBER_WIDTH'(drop[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      number <= '0;
    else
      number <= cycle_drops;
  end

  // Saturate only near the top, where the low bits alone decide, so that no
  // carry out of the whole count steers every bit.
  logic                    near_top;
  logic [NUMBER_WIDTH:0]   low_total;
  logic [WIDTH-1:0]        top_count;

  assign near_top = &count[WIDTH-1:NUMBER_WIDTH];
  assign low_total = {1'b0, count[NUMBER_WIDTH-1:0]} + {1'b0, number};
  assign top_count = low_total[NUMBER_WIDTH] ? '1 : {count[WIDTH-1:NUMBER_WIDTH], low_total[NUMBER_WIDTH-1:0]};
  assign total = count + WIDTH'(number);

  // Keep the drops of the clearing cycle, because the snapshot taken with
  // the clear does not hold them.
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= WIDTH'(number);
    else
      count <= near_top ? top_count : total;
  end

endmodule
