// Reset synchronizer testbench

`timescale 1ns/1ps

module reset_synchronizer_tb;

  logic clk = 1'b0;
  logic reset_n_async = 1'b0;
  logic [2:0] reset_n;
  int errors = 0;
  int seed = 1;

  reset_synchronizer #(.STAGES(0)) u_direct (
    .clk(clk),
    .reset_n_async(reset_n_async),
    .reset_n(reset_n[0])
  );

  reset_synchronizer #(.STAGES(2)) u_default (
    .clk(clk),
    .reset_n_async(reset_n_async),
    .reset_n(reset_n[1])
  );

  reset_synchronizer #(.STAGES(3)) u_long (
    .clk(clk),
    .reset_n_async(reset_n_async),
    .reset_n(reset_n[2])
  );

  always #0.5 clk = !clk;

  // watchdog
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // count clock edges since the input last changed
  int edges_since_change = 0;
  logic [2:0] output_last = '0;
  int latency [3] = '{2, 4, 5};

  logic checking = 1'b0;

  always @(posedge clk) begin
    edges_since_change++;
    #0.1;
    for (int i = 0; i < 3; i++) begin
      if (checking && reset_n[i] !== output_last[i]) begin
        if (reset_n[i] !== reset_n_async || edges_since_change != latency[i]) begin
          $display("ERROR output %0d changed to %b after %0d edges at %0t", i, reset_n[i], edges_since_change, $time);
          errors++;
        end
        output_last[i] = reset_n[i];
      end
    end
  end

  int changes = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("reset_synchronizer_tb: seed %0d", seed);
    repeat (10) @(posedge clk);
    output_last = reset_n;
    checking = 1'b1;
    for (int n = 0; n < 200; n++) begin
      #($urandom_range(8000, 30000) / 1000.0);
      // keep clear of the clock edge, where the outcome is open
      if ($realtime - $floor($realtime) > 0.47 && $realtime - $floor($realtime) < 0.53)
        #0.1;
      reset_n_async = !reset_n_async;
      edges_since_change = 0;
      changes++;
    end
    #20;
    if (reset_n !== {3{reset_n_async}}) begin
      $display("ERROR outputs %b do not follow the input %b", reset_n, reset_n_async);
      errors++;
    end
    $display("reset_synchronizer_tb: %0d input changes, %0d errors", changes, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
