// Overlap buffer

module overlap_buffer
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clear,
  input  logic                      word_valid,
  input  logic [4*SAMPLE_WIDTH-1:0] word_data,
  output logic [2*SAMPLE_WIDTH-1:0] out_data,
  output logic                      out_first,
  output logic                      out_valid,
  output logic                      out_drop,
  input  logic                      bist_enable,
  input  logic                      bist_write,
  input  logic                      bist_read,
  input  logic [5:0]                bist_address,
  input  logic [1:0]                bist_background,
  output logic                      bist_fail
);

  localparam int WORD_WIDTH = 64;
  localparam int PACKED_WIDTH = 4 * SAMPLE_WIDTH;
  localparam int POINT_WIDTH = 2 * SAMPLE_WIDTH;

  logic [5:0]            write_address;
  logic                  filled;
  logic [1:0]            start_delay;
  logic                  reading;
  logic                  phase;
  logic [6:0]            read_count;
  logic                  func_read;
  logic                  func_write;
  logic                  read_1;
  logic                  read_2;
  logic                  read_3;
  logic                  first_1;
  logic                  first_2;
  logic                  valid_1;
  logic                  valid_2;

  logic                  ram_read_enable;
  logic [5:0]            ram_read_address;
  logic                  ram_write_enable;
  logic [5:0]            ram_write_address;
  logic [WORD_WIDTH-1:0] ram_write_data;
  logic [WORD_WIDTH-1:0] ram_read_data;
  logic [WORD_WIDTH-1:0] read_data_q;

  // write each word at its own cycle
  assign func_write = word_valid && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_address <= '0;
      filled <= 1'b0;
      start_delay <= '0;
    end else begin
      if (func_write)
        write_address <= write_address + 1'b1;
      if (func_write && write_address == 6'd63)
        filled <= 1'b1;
      start_delay <= {start_delay[0], func_write && write_address == 6'd63 && !filled};
    end
  end

  // Read one word every other cycle from the third cycle after the 64th write.
  // An old word is then read one cycle before it is overwritten, and a new
  // word one cycle after it is written, so no read can move.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      reading <= 1'b0;
      phase <= 1'b0;
      read_count <= '0;
    end else begin
      if (start_delay[1])
        reading <= 1'b1;
      if (reading)
        phase <= !phase;
      if (func_read)
        read_count <= read_count + 1'b1;
    end
  end

  assign func_read = reading && !phase;

  // follow each read to the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_3 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      read_1 <= func_read;
      read_2 <= read_1;
      read_3 <= read_2;
      first_1 <= func_read && read_count == '0;
      first_2 <= first_1;
      valid_1 <= !clear;
      valid_2 <= valid_1 && !clear;
    end
  end

  // macro with its test collar
  bist_collar #(
    .DATA_WIDTH(WORD_WIDTH),
    .ADDRESS_WIDTH(6)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .func_read_enable(func_read),
    .func_read_address(read_count[5:0]),
    .func_write_enable(func_write),
    .func_write_address(write_address),
    .func_write_data({{(WORD_WIDTH - PACKED_WIDTH){1'b0}}, word_data}),
    .read_enable(ram_read_enable),
    .read_address(ram_read_address),
    .write_enable(ram_write_enable),
    .write_address(ram_write_address),
    .write_data(ram_write_data),
    .read_data_q(read_data_q),
    .fail(bist_fail)
  );

  ram_64x64 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(ram_read_enable),
    .read_address(ram_read_address),
    .read_data(ram_read_data),
    .write_enable(ram_write_enable),
    .write_address(ram_write_address),
    .write_data(ram_write_data)
  );

  // first register on the read data
  always_ff @(posedge clk) begin
    read_data_q <= ram_read_data;
  end

  // stream the earlier sample of a word first
  always_ff @(posedge clk) begin
    if (read_2)
      out_data <= read_data_q[POINT_WIDTH-1:0];
    else if (read_3)
      out_data <= read_data_q[PACKED_WIDTH-1:POINT_WIDTH];
  end

  // A block whose first point is already out when the engine restarts is
  // marked for dropping one cycle later, after channel_select has queued it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_valid <= 1'b0;
      out_drop <= 1'b0;
    end else begin
      out_first <= first_2;
      out_valid <= first_2 && valid_2 && !clear;
      out_drop <= clear && reading && read_count > 7'd1;
    end
  end

endmodule
