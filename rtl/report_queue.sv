// Report queue and output stage

module report_queue #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             reserve,
  output logic             space,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             ready,
  output logic             report_valid,
  output logic [WIDTH-1:0] report_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [POINTER_WIDTH:0]      count;
  logic [POINTER_WIDTH:0]      reserved;
  logic                        pop;

  // count grants from the arbiter as taken entries, one cycle before the write
  assign space = reserved != (POINTER_WIDTH + 1)'(DEPTH);

  // send a word only after a cycle with the link ready
  assign pop = ready && count != '0;

  // clock each entry only when it is written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && write_pointer == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  // move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(write);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count + (POINTER_WIDTH + 1)'(write) - (POINTER_WIDTH + 1)'(pop);
      reserved <= reserved + (POINTER_WIDTH + 1)'(reserve) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  // output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_data <= '0;
    end else begin
      report_valid <= pop;
      if (pop)
        report_data <= entries[read_pointer];
    end
  end

endmodule
