// FFT unit testbench

`timescale 1ns/1ps

module fft_tb;

  localparam int BLOCKS = 9;
  localparam int POINTS = 256;
  localparam int GAP = 77;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_valid = 1'b0;
  logic [39:0] out_data;
  logic        out_first;
  logic        out_valid;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [5:0]  bist_address = '0;
  logic [1:0]  bist_background = '0;
  logic [2:0]  bist_fail;

  logic [23:0] stimulus [BLOCKS*POINTS];
  logic [39:0] expected [BLOCKS*POINTS];
  logic        block_valid [BLOCKS];
  int          first_cycle [BLOCKS];

  int cycle = 0;
  int errors = 0;
  int blocks_seen = 0;
  int points_checked = 0;
  int point_index = POINTS;
  int latency = -1;
  int blocks_started = 0;
  logic [2:0] expected_fail = '0;
  string folder;

  fft256 dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_data(in_data), .in_first(in_first), .in_valid(in_valid),
    .out_data(out_data), .out_first(out_first), .out_valid(out_valid),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_read(bist_read),
    .bist_address(bist_address), .bist_background(bist_background),
    .bist_fail(bist_fail)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // note when each block enters
  always @(posedge clk) begin
    if (rst_n && in_first && blocks_started < BLOCKS) begin
      first_cycle[blocks_started] = cycle;
      blocks_started++;
    end
  end

  // compare every output point of every block
  always @(posedge clk) begin
    if (rst_n && out_first) begin
      if (blocks_seen >= BLOCKS) begin
        $display("ERROR: extra first marker at cycle %0d", cycle);
        errors++;
      end else begin
        if (latency < 0)
          latency = cycle - first_cycle[blocks_seen];
        else if (cycle - first_cycle[blocks_seen] != latency) begin
          $display("ERROR: block %0d latency %0d, not %0d", blocks_seen, cycle - first_cycle[blocks_seen], latency);
          errors++;
        end
        if (out_valid !== block_valid[blocks_seen]) begin
          $display("ERROR: block %0d out_valid %b", blocks_seen, out_valid);
          errors++;
        end
        point_index = 0;
        blocks_seen++;
      end
    end else if (rst_n && out_first === 1'bx) begin
      $display("ERROR: out_first unknown at cycle %0d", cycle);
      errors++;
    end
    if (point_index < POINTS && blocks_seen > 0) begin
      if (out_data !== expected[(blocks_seen - 1) * POINTS + point_index]) begin
        if (errors < 20)
          $display("ERROR: block %0d point %0d got %h expected %h", blocks_seen - 1, point_index,
                   out_data, expected[(blocks_seen - 1) * POINTS + point_index]);
        errors++;
      end
      points_checked++;
      point_index++;
      if (point_index == POINTS)
        $display("block %0d checked, %0d errors so far", blocks_seen - 1, errors);
    end
  end

  task automatic send_block(input int block);
    for (int n = 0; n < POINTS; n++) begin
      in_data <= stimulus[block * POINTS + n];
      in_first <= (n == 0);
      in_valid <= (n == 0) ? block_valid[block] : 1'($urandom);
      @(posedge clk);
    end
  endtask

  task automatic send_idle(input int cycles);
    for (int n = 0; n < cycles; n++) begin
      in_data <= 24'($urandom);
      in_first <= 1'b0;
      in_valid <= 1'($urandom);
      @(posedge clk);
    end
  endtask

  // write and read back every macro row through the collars
  // The BIST inputs change on the falling edge, because the macro port clocks
  // are gated copies of clk and would race with a change on the rising edge.
  task automatic bist_pass(input logic [1:0] background);
    @(negedge clk);
    bist_enable = 1'b1;
    bist_background = background;
    repeat (4) @(negedge clk);
    for (int row = 0; row < 64; row++) begin
      bist_write = 1'b1;
      bist_address = 6'(row);
      @(negedge clk);
    end
    bist_write = 1'b0;
    for (int row = 0; row < 64; row++) begin
      bist_read = 1'b1;
      bist_address = 6'(row);
      @(negedge clk);
    end
    bist_read = 1'b0;
    repeat (4) @(negedge clk);
    bist_enable = 1'b0;
  endtask

  initial begin
    if ($value$plusargs("expect_fail=%b", expected_fail))
      $display("expecting bist_fail %b from a stuck macro bit", expected_fail);
    if (!$value$plusargs("vectors=%s", folder))
      folder = "/var/cache/bhilai-acq/h2/vectors";
    $readmemh({folder, "/fft_in.hex"}, stimulus);
    $readmemh({folder, "/fft_out.hex"}, expected);
    $readmemh({folder, "/fft_valid.hex"}, block_valid);

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    send_idle(5);

    // blocks back to back, then one after a gap
    $display("sending %0d blocks back to back", BLOCKS - 1);
    for (int block = 0; block < BLOCKS - 1; block++)
      send_block(block);
    $display("sending one block after a gap of %0d cycles", GAP);
    send_idle(GAP);
    send_block(BLOCKS - 1);
    send_idle(700);

    if (blocks_seen != BLOCKS) begin
      $display("ERROR: %0d blocks seen, %0d sent", blocks_seen, BLOCKS);
      errors++;
    end
    $display("FFT latency %0d cycles from in_first to out_first", latency);
    $display("%0d points checked in %0d blocks", points_checked, blocks_seen);

    // memory BIST through the collars
    bist_pass(2'b00);
    bist_pass(2'b11);
    if (expected_fail != 0) begin
      $display("%0d data errors with the stuck bit", errors);
      errors = (bist_fail === expected_fail) ? 0 : 1;
      $display("bist_fail %b, expected %b", bist_fail, expected_fail);
    end else if (bist_fail !== 3'b000) begin
      $display("ERROR: bist_fail %b on good macros", bist_fail);
      errors++;
    end else
      $display("BIST pass over the three macros: no fail");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
