// Window unit testbench

`timescale 1ns/1ps

module window_tb;

  localparam int BLOCKS = 9;
  localparam int POINTS = 256;
  localparam int GAP = 77;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_valid = 1'b0;
  logic [23:0] out_data;
  logic        out_first;
  logic        out_valid;

  logic [23:0] stimulus [BLOCKS*POINTS];
  logic [23:0] expected [BLOCKS*POINTS];
  logic        block_valid [BLOCKS];
  int          first_cycle [BLOCKS];

  int cycle = 0;
  int errors = 0;
  int blocks_started = 0;
  int blocks_seen = 0;
  int points_checked = 0;
  int point_index = POINTS;
  string folder;

  window dut (
    .clk(clk), .rst_n(rst_n),
    .in_data(in_data), .in_first(in_first), .in_valid(in_valid),
    .out_data(out_data), .out_first(out_first), .out_valid(out_valid)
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
        if (cycle - first_cycle[blocks_seen] != 2) begin
          $display("ERROR: block %0d latency %0d", blocks_seen, cycle - first_cycle[blocks_seen]);
          errors++;
        end
        if (out_valid !== block_valid[blocks_seen]) begin
          $display("ERROR: block %0d out_valid %b", blocks_seen, out_valid);
          errors++;
        end
        point_index = 0;
        blocks_seen++;
      end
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

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "/var/cache/bhilai-acq/h2/vectors";
    $readmemh({folder, "/window_in.hex"}, stimulus);
    $readmemh({folder, "/window_out.hex"}, expected);
    $readmemh({folder, "/window_valid.hex"}, block_valid);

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
    send_idle(10);

    if (blocks_seen != BLOCKS) begin
      $display("ERROR: %0d blocks seen, %0d sent", blocks_seen, BLOCKS);
      errors++;
    end
    $display("%0d points checked in %0d blocks, latency 2", points_checked, blocks_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
