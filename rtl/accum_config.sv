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
  output logic [SUM_WIDTH-1:0]                  threshold,
  output logic                                  threshold_enabled
);

  // An update of the old configuration reaches its threshold test at most
  // QUEUE_DEPTH + 3 cycles after bin_load, and the first readout that reports
  // under the new one comes a block later.
  localparam int SETTLE_CYCLES = 2 * QUEUE_DEPTH;
  localparam int SETTLE_WIDTH = $clog2(SETTLE_CYCLES);

  logic [ACCUM_CONFIG_BITS-1:0] pending;
  logic [ACCUM_CONFIG_BITS-1:0] working;
  logic                         working_enabled;
  logic [SETTLE_WIDTH-1:0]      settle;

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

  // Threshold 0 turns the partition's hits off. The flag loads with the working
  // configuration and always equals its |threshold, so the banks' hit enables take one
  // register output in place of a 32-bit OR of the threshold.
  always_ff @(posedge clk) begin
    if (!rst_n)
      working_enabled <= 1'b0;
    else if (load)
      working_enabled <= accept ? |shadow[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH]
                                : |pending[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];
  end

  // count the cycles after a load
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else if (load)
      settle <= SETTLE_WIDTH'(SETTLE_CYCLES - 1);
    else if (settle != '0)
      settle <= settle - 1'b1;
  end

  // Hand the working threshold and its flag to the banks SETTLE_CYCLES after
  // bin_load, inside the block of bin_load, whose readouts never report. Earlier,
  // the readouts still in the banks' pipelines and queues would see the new values.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= '0;
      threshold_enabled <= 1'b0;
    end else if (settle == SETTLE_WIDTH'(1)) begin
      threshold <= working[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH];
      threshold_enabled <= working_enabled;
    end
  end

`ifndef SYNTHESIS
  // The flags equal |threshold from the first reset on; the state before it is arbitrary, as in
  // gate-level runs that start from random values.
  bit reset_seen = 1'b0;
  always @(posedge clk)
    if (rst_n !== 1'b1)
      reset_seen <= 1'b1;
  threshold_flag: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    working_enabled == |working[ACCUM_CONFIG_BITS-1 -: SUM_WIDTH] && threshold_enabled == |threshold);
`endif

  assign rate = working[HYPOTHESES*RATE_WIDTH-1:0];

endmodule
