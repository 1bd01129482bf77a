// BIST collar testbench

`timescale 1ns/1ps

module bist_collar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic       bist_enable = 1'b0;
  logic       bist_write = 1'b0;
  logic       bist_read = 1'b0;
  logic [5:0] bist_address = '0;
  logic [1:0] bist_background = '0;

  logic        func_read_enable = 1'b0;
  logic [5:0]  func_read_address = '0;
  logic        func_write_enable = 1'b0;
  logic [5:0]  func_write_address = '0;
  logic [63:0] func_write_data = '0;

  // 64x64 macro and its collar
  logic        read_enable64;
  logic [5:0]  read_address64;
  logic        write_enable64;
  logic [5:0]  write_address64;
  logic [63:0] write_data64;
  logic [63:0] read_data64;
  logic [63:0] read_data64_q;
  logic        read_enable64_last = 1'b0;
  logic        fail64;

  bist_collar #(
    .DATA_WIDTH(64),
    .ADDRESS_WIDTH(6)
  ) u_collar64 (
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
    .read_enable(read_enable64),
    .read_address(read_address64),
    .write_enable(write_enable64),
    .write_address(write_address64),
    .write_data(write_data64),
    .read_data_q(read_data64_q),
    .fail(fail64)
  );

  ram_64x64 u_ram64 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable64),
    .read_address(read_address64),
    .read_data(read_data64),
    .write_enable(write_enable64),
    .write_address(write_address64),
    .write_data(write_data64)
  );

  // 32x46 macro and its collar
  logic        read_enable32;
  logic [4:0]  read_address32;
  logic        write_enable32;
  logic [4:0]  write_address32;
  logic [45:0] write_data32;
  logic [45:0] read_data32;
  logic [45:0] read_data32_q;
  logic        read_enable32_last = 1'b0;
  logic        fail32;

  bist_collar #(
    .DATA_WIDTH(46),
    .ADDRESS_WIDTH(5)
  ) u_collar32 (
    .clk(clk),
    .rst_n(rst_n),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_background(bist_background),
    .func_read_enable(func_read_enable),
    .func_read_address(func_read_address[4:0]),
    .func_write_enable(func_write_enable),
    .func_write_address(func_write_address[4:0]),
    .func_write_data(func_write_data[45:0]),
    .read_enable(read_enable32),
    .read_address(read_address32),
    .write_enable(write_enable32),
    .write_address(write_address32),
    .write_data(write_data32),
    .read_data_q(read_data32_q),
    .fail(fail32)
  );

  ram_32x46 u_ram32 (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable32),
    .read_address(read_address32),
    .read_data(read_data32),
    .write_enable(write_enable32),
    .write_address(write_address32),
    .write_data(write_data32)
  );

  // the owner's read data registers
  always @(posedge clk) begin
    read_enable64_last <= read_enable64;
    read_enable32_last <= read_enable32;
    if (read_enable64_last)
      read_data64_q <= read_data64;
    if (read_enable32_last)
      read_data32_q <= read_data32;
  end

  always #0.5 clk = !clk;

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // count the macro port clocks
  int read_clocks64 = 0;
  int write_clocks64 = 0;
  int read_clocks32 = 0;
  int write_clocks32 = 0;

  always @(posedge u_ram64.read_clk) read_clocks64++;
  always @(posedge u_ram64.write_clk) write_clocks64++;
  always @(posedge u_ram32.read_clk) read_clocks32++;
  always @(posedge u_ram32.write_clk) write_clocks32++;

  int errors = 0;
  string stuck_macro = "";
  logic expect_fail64;
  logic expect_fail32;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, expected %h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // drive one BIST operation for one cycle, junk on the functional ports
  task automatic bist_op(input logic write, input logic read, input int row, input logic [1:0] background);
    @(negedge clk);
    bist_write = write;
    bist_read = read;
    bist_address = 6'(row);
    bist_background = background;
    func_read_enable = 1'($urandom);
    func_write_enable = 1'($urandom);
    func_read_address = 6'($urandom);
    func_write_address = 6'($urandom);
    func_write_data = {$urandom, $urandom};
  endtask

  task automatic bist_idle();
    @(negedge clk);
    bist_write = 1'b0;
    bist_read = 1'b0;
    func_read_enable = 1'b0;
    func_write_enable = 1'b0;
  endtask

  // March C- over 64 rows with one background type
  task automatic march(input logic checkerboard);
    logic [1:0] zero;
    logic [1:0] one;
    zero = {checkerboard, 1'b0};
    one = {checkerboard, 1'b1};
    for (int row = 0; row < 64; row++)
      bist_op(1, 0, row, zero);
    for (int row = 0; row < 64; row++) begin
      bist_op(0, 1, row, zero);
      bist_op(1, 0, row, one);
    end
    for (int row = 0; row < 64; row++) begin
      bist_op(0, 1, row, one);
      bist_op(1, 0, row, zero);
    end
    for (int row = 63; row >= 0; row--) begin
      bist_op(0, 1, row, zero);
      bist_op(1, 0, row, one);
    end
    for (int row = 63; row >= 0; row--) begin
      bist_op(0, 1, row, one);
      bist_op(1, 0, row, zero);
    end
    for (int row = 0; row < 64; row++)
      bist_op(0, 1, row, zero);
  endtask

  task automatic run_bist(input string label);
    int reads64;
    int writes64;
    int reads32;
    int writes32;
    reads64 = read_clocks64;
    writes64 = write_clocks64;
    reads32 = read_clocks32;
    writes32 = write_clocks32;
    @(negedge clk);
    bist_enable = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check({label, ": fail cleared as BIST starts (64)"}, 64'(fail64), 0);
    check({label, ": fail cleared as BIST starts (32)"}, 64'(fail32), 0);
    march(1'b0);
    bist_idle();
    repeat (3) bist_idle();
    march(1'b1);
    repeat (4) bist_idle();
    check({label, ": 64x64 read clocks"}, 64'(read_clocks64 - reads64), 640);
    check({label, ": 64x64 write clocks"}, 64'(write_clocks64 - writes64), 640);
    check({label, ": 32x46 read clocks"}, 64'(read_clocks32 - reads32), 320);
    check({label, ": 32x46 write clocks"}, 64'(write_clocks32 - writes32), 320);
    check({label, ": fail 64x64"}, 64'(fail64), 64'(expect_fail64));
    check({label, ": fail 32x46"}, 64'(fail32), 64'(expect_fail32));
    @(negedge clk);
    bist_enable = 1'b0;
    $display("%s: fail64 %0b fail32 %0b", label, fail64, fail32);
  endtask

  logic [63:0] memory64 [64];
  logic [45:0] memory32 [32];
  int reads64;
  int writes64;

  initial begin
    void'($value$plusargs("stuck_macro=%s", stuck_macro));
    expect_fail64 = stuck_macro == "u_ram64";
    expect_fail32 = stuck_macro == "u_ram32";
    $display("bist_collar_tb: stuck macro '%s'", stuck_macro);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // functional writes and reads pass through
    $display("step: functional access");
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      func_write_enable = 1'b1;
      func_write_address = 6'(row);
      func_write_data = {$urandom, $urandom};
      memory64[row] = 'x;
    end
    @(negedge clk);
    func_write_enable = 1'b0;
    reads64 = read_clocks64;
    writes64 = write_clocks64;
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      func_write_enable = 1'b1;
      func_write_address = 6'(row);
      func_write_data = {32'(row * 7919), 32'(~row)};
      memory64[row] = {32'(row * 7919), 32'(~row)};
      memory32[row % 32] = 46'({32'(row * 7919), 32'(~row)});
    end
    @(negedge clk);
    func_write_enable = 1'b0;
    repeat (3) @(negedge clk);
    check("functional write clocks", 64'(write_clocks64 - writes64), 64);
    check("no read clock without a read", 64'(read_clocks64 - reads64), 0);
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      func_read_enable = 1'b1;
      func_read_address = 6'(row);
      @(negedge clk);
      func_read_enable = 1'b0;
      @(negedge clk);
      @(negedge clk);
      if (expect_fail64 == 1'b0)
        check("functional read 64x64", read_data64_q, memory64[row]);
      if (expect_fail32 == 1'b0)
        check("functional read 32x46", 64'(read_data32_q), 64'(memory32[row % 32]));
    end
    check("functional read clocks", 64'(read_clocks64 - reads64), 64);
    check("no fail from functional reads", 64'({fail64, fail32}), 0);

    // BIST rows above the 32x46 macro leave it alone
    $display("step: 32x46 row skip");
    @(negedge clk);
    bist_enable = 1'b1;
    bist_op(1, 0, 37, 2'b01);
    bist_op(1, 0, 32, 2'b01);
    bist_op(0, 1, 63, 2'b00);
    bist_idle();
    repeat (3) bist_idle();
    bist_enable = 1'b0;
    @(negedge clk);
    func_read_enable = 1'b1;
    func_read_address = 6'd5;
    @(negedge clk);
    func_read_enable = 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (expect_fail32 == 1'b0)
      check("row 5 kept by skipped row 37", 64'(read_data32_q), 64'(memory32[5]));
    check("no fail from skipped rows (32)", 64'(fail32), 0);
    if (expect_fail64 == 1'b0)
      check("row 5 of 64x64 kept", read_data64_q, memory64[5]);

    // full March C-
    $display("step: March C- solid and checkerboard");
    run_bist("first run");

    // fail stays until bist_enable rises again
    repeat (5) @(negedge clk);
    check("fail 64x64 sticky", 64'(fail64), 64'(expect_fail64));
    check("fail 32x46 sticky", 64'(fail32), 64'(expect_fail32));
    run_bist("second run");

    // fail cleared by rst_n
    $display("step: rst_n clears fail");
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("fail after rst_n", 64'({fail64, fail32}), 0);

    // a corrupted word is seen two cycles after its read
    $display("step: compare timing");
    @(negedge clk);
    bist_enable = 1'b1;
    bist_op(1, 0, 9, 2'b10);
    bist_idle();
    @(negedge clk);
    func_write_enable = 1'b1;
    bist_enable = 1'b0;
    func_write_address = 6'd9;
    func_write_data = 64'h1;
    @(negedge clk);
    func_write_enable = 1'b0;
    bist_enable = 1'b1;
    bist_op(0, 1, 9, 2'b10);
    bist_idle();
    check("fail in the cycle after the read", 64'(fail64), 0);
    @(negedge clk);
    check("fail two cycles after the read", 64'(fail64), 0);
    @(negedge clk);
    check("fail set at the end of the compare cycle", 64'(fail64), 1);
    check("32x46 sees its corrupted word", 64'(fail32), 1);

    repeat (4) @(negedge clk);
    $display("bist_collar_tb: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
