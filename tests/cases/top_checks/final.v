module acq_top (clk, ring_clk);
  input clk;
  input ring_clk;
  acq_accum u_accum_nw (
    .clk(clk),
    .ring_clk(ring_clk)
  );
  acq_accum u_accum_ne (
    .clk(clk),
    .ring_clk(ring_clk)
  );
  acq_accum u_accum_sw (
    .clk(clk),
    .ring_clk(ring_clk)
  );
  acq_accum u_accum_se (
    .clk(clk),
    .ring_clk(ring_clk)
  );
endmodule
