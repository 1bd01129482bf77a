// Partition model for the BIST testbench

module bist_partition_model (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_enable,
  input  logic       bist_write,
  input  logic       bist_read,
  input  logic [5:0] bist_address,
  input  logic [1:0] bist_background,
  input  int         corrupt_read,
  output logic       bist_fail
);

  localparam int MACROS = 2;

  // pin registers
  logic       enable_pin;
  logic       write_pin;
  logic       read_pin;
  logic [5:0] address_pin;
  logic [1:0] background_pin;

  always_ff @(posedge clk) begin
    enable_pin <= bist_enable;
    write_pin <= bist_write;
    read_pin <= bist_read;
    address_pin <= bist_address;
    background_pin <= bist_background;
  end

  // count BIST reads since bist_enable rose, to corrupt a chosen one
  int reads = 0;
  logic enable_last = 1'b0;
  logic corrupt_now = 1'b0;

  always @(posedge clk) begin
    enable_last <= enable_pin;
    if (enable_pin && !enable_last)
      reads = 0;
    corrupt_now <= 1'b0;
    if (enable_pin && read_pin) begin
      reads++;
      corrupt_now <= corrupt_read != 0 && reads == corrupt_read;
    end
  end

  logic [MACROS-1:0] fail;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        read_enable;
    logic [5:0]  read_address;
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic [63:0] read_data_q;
    logic        read_last = 1'b0;

    bist_collar u_collar (
      .clk(clk),
      .rst_n(rst_n),
      .bist_enable(enable_pin),
      .bist_write(write_pin),
      .bist_read(read_pin),
      .bist_address(address_pin),
      .bist_background(background_pin),
      .func_read_enable(1'b0),
      .func_read_address(6'd0),
      .func_write_enable(1'b0),
      .func_write_address(6'd0),
      .func_write_data(64'd0),
      .read_enable(read_enable),
      .read_address(read_address),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data),
      .read_data_q(read_data_q),
      .fail(fail[m])
    );

    ram_64x64 u_ram (
      .clk(clk),
      .scan_en(1'b0),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data),
      .write_enable(write_enable),
      .write_address(write_address),
      .write_data(write_data)
    );

    // first register on the read data, with one bit flipped on request
    always_ff @(posedge clk) begin
      read_last <= read_enable;
      if (read_last)
        read_data_q <= read_data ^ {63'd0, corrupt_now && m == 0};
    end
  end

  // output pin register
  always_ff @(posedge clk) begin
    bist_fail <= |fail;
  end

endmodule
