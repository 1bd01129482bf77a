// Bank request queue

module bank_queue #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             push_behind,
  input  logic [WIDTH-1:0] behind_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int COUNT_WIDTH = $clog2(DEPTH) + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            write_select;
  logic [DEPTH-1:0]            write_next;
  logic [DEPTH-1:0]            read_select;
  logic [COUNT_WIDTH-1:0]      count;
  logic [COUNT_WIDTH-1:0]      count_next;

  // Keep the pointers one-hot, so that the entry enables are a short decode
  // of registers. A second request is only pushed together with a first.
  assign write_next = {write_select[DEPTH-2:0], write_select[DEPTH-1]};

  // Clock each entry only when it is written, which spares a hold mux on
  // every stored bit.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             take_push;
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    assign take_push = push && write_select[i];

    clock_gate u_gate (
      .clk(clk),
      .enable(take_push || (push_behind && write_next[i])),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= take_push ? push_data : behind_data;
    end

    assign entries[i] = entry;
  end

  // read the oldest entry
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++)
      head = head | ({WIDTH{read_select[i]}} & entries[i]);
  end

  // move the pointers
  assign count_next = count + COUNT_WIDTH'(push) + COUNT_WIDTH'(push_behind) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push_behind)
        write_select <= {write_next[DEPTH-2:0], write_next[DEPTH-1]};
      else if (push)
        write_select <= write_next;
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count <= count_next;
      empty <= count_next == '0;
    end
  end

endmodule
