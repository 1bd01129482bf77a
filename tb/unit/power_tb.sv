// Power unit testbench

`timescale 1ns/1ps

module power_tb;

  localparam int VECTORS = 4096;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [39:0] in_data = '0;
  logic [4:0]  power_shift = '0;
  logic [23:0] out_power;

  // each line holds {I, Q, shift, power}
  logic [68:0] vectors [VECTORS];
  logic [23:0] expected [$];

  int errors = 0;
  int checked = 0;
  int saturated = 0;
  string folder;

  power dut (
    .clk(clk), .rst_n(rst_n),
    .in_data(in_data), .power_shift(power_shift),
    .out_power(out_power)
  );

  always #0.5 clk = ~clk;

  // compare two cycles after each input
  always @(posedge clk) begin
    if (expected.size() > 2) begin
      logic [23:0] value;
      value = expected.pop_front();
      if (out_power !== value) begin
        if (errors < 20)
          $display("ERROR: vector %0d got %h expected %h", checked, out_power, value);
        errors++;
      end
      if (value == 24'hffffff)
        saturated++;
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder))
      folder = "/var/cache/bhilai-acq/h2/vectors";
    $readmemh({folder, "/power.hex"}, vectors);

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    $display("sending %0d bins", VECTORS);
    for (int n = 0; n < VECTORS; n++) begin
      in_data <= vectors[n][68:29];
      power_shift <= vectors[n][28:24];
      expected.push_back(vectors[n][23:0]);
      @(posedge clk);
    end
    repeat (4) begin
      expected.push_back(24'h0);
      in_data <= '0;
      @(posedge clk);
    end

    $display("%0d results checked, %0d saturated", checked, saturated);
    if (errors == 0 && checked >= VECTORS)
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
