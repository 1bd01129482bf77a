// Delay line in a register file macro

module delay_line_ram #(
  parameter int WIDTH = 30,
  parameter int DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [5:0]       bist_address,
  input  logic [1:0]       bist_background,
  output logic             bist_fail
);

  // size the macro
  // A line of 128 points keeps two points in each 64x64 word, a line of 64
  // one point in each 64x64 word, and a line of 32 one point in each 32x46 word.
  localparam bit PAIRED = DEPTH > 64;
  localparam int WORDS = PAIRED ? DEPTH / 2 : DEPTH;
  localparam int ADDRESS_WIDTH = $clog2(WORDS);
  localparam int SLOT_WIDTH = $clog2(DEPTH);
  localparam int DATA_WIDTH = (WORDS == 32) ? 46 : 64;

  logic [SLOT_WIDTH-1:0]    slot;
  logic                     func_read_enable;
  logic [ADDRESS_WIDTH-1:0] func_read_address;
  logic                     func_write_enable;
  logic [ADDRESS_WIDTH-1:0] func_write_address;
  logic [DATA_WIDTH-1:0]    func_write_data;
  logic                     read_enable;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic                     write_enable;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [DATA_WIDTH-1:0]    write_data;
  logic [DATA_WIDTH-1:0]    read_data;
  logic                     read_done;
  logic [DATA_WIDTH-1:0]    read_data_q;

  // count the points
  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= '0;
    else
      slot <= slot + 1'b1;
  end

  // schedule the macro ports
  // A word is read three cycles before it is rewritten (five for the paired
  // line), and a read never meets the write of the same word in one cycle.
  if (PAIRED) begin : g_paired
    logic [WIDTH-1:0] hold;

    always_ff @(posedge clk) begin
      if (!slot[0])
        hold <= in_data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        func_write_enable <= 1'b0;
      end else begin
        func_write_enable <= slot[0];
      end
      func_write_address <= slot[SLOT_WIDTH-1:1];
      func_write_data <= DATA_WIDTH'({in_data, hold});
    end

    assign func_read_enable = slot[0];
    assign func_read_address = ADDRESS_WIDTH'((slot + SLOT_WIDTH'(3)) >> 1);

    // pick the half of the word for the next point
    always_ff @(posedge clk) begin
      if (slot[0])
        out_data <= read_data_q[WIDTH-1:0];
      else
        out_data <= read_data_q[2*WIDTH-1:WIDTH];
    end
  end else begin : g_single
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        func_write_enable <= 1'b0;
      end else begin
        func_write_enable <= 1'b1;
      end
      func_write_address <= slot;
      func_write_data <= DATA_WIDTH'(in_data);
    end

    assign func_read_enable = 1'b1;
    assign func_read_address = slot + ADDRESS_WIDTH'(2);
    assign out_data = read_data_q[WIDTH-1:0];
  end

  // hand the ports to memory BIST
  bist_collar #(
    .DATA_WIDTH(DATA_WIDTH),
    .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .func_read_enable(func_read_enable),
    .func_read_address(func_read_address),
    .func_write_enable(func_write_enable),
    .func_write_address(func_write_address),
    .func_write_data(func_write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_data_q(read_data_q),
    .fail(bist_fail)
  );

  // instantiate the macro
  if (WORDS == 32) begin : g_ram_32x46
    ram_32x46 u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );
  end else begin : g_ram_64x64
    ram_64x64 u_ram (
      .clk(clk),
      .scan_en(scan_en),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );
  end

  // register the read data in the cycle after every read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_done)
      read_data_q <= read_data;
  end

endmodule
