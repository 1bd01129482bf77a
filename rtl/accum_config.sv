// Partition configuration registers

module accum_config
  import acq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [ACCUM_CONFIG_BITS-1:0]          shadow,
  input  logic                                  accept,
  input  logic                                  load,
  output logic [HYPOTHESES-1:0][RATE_WIDTH-1:0] rate,
  output logic [SUM_WIDTH-1:0]                  threshold
);

  logic [ACCUM_CONFIG_BITS-1:0] pending;
  logic [ACCUM_CONFIG_BITS-1:0] working;

  // The shadow is held still by the ring while the accept strobe that
  // follows its update is in flight, so it is sampled here directly.
  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= '0;
    else if (accept)
      pending <= shadow;
  end

  // take an accept in the same cycle as a load as the earlier event
  always_ff @(posedge clk) begin
    if (!rst_n)
      working <= '0;
    else if (load)
      working <= accept ? shadow : pending;
  end

  assign rate = working[HYPOTHESES*RATE_WIDTH-1:0];
  assign threshold = working[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];

endmodule
