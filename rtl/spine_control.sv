// Spine control

module spine_control
  import acq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             update_pulse,
  input  logic                             capture_pulse,
  input  logic [SPINE_CONFIG_BITS-1:0]     shadow,
  output logic [SPINE_STATUS_BITS-1:1]     status,
  input  logic                             overrun,
  input  logic                             underrun,
  output logic                             running,
  output logic                             restart,
  input  logic                             block_start,
  input  logic                             in_flight,
  output logic                             apply,
  output logic [CHANNELS*BASE_WIDTH-1:0]   pending_bases,
  output logic [BLOCK_WIDTH-1:0]           pending_dwell_last,
  output logic [POWER_SHIFT_WIDTH-1:0]     power_shift,
  output logic                             config_accept,
  output logic                             bist_start,
  input  logic                             engine_stop,
  input  logic                             bist_running,
  input  logic                             bist_done,
  input  logic                             bist_fail,
  input  logic [3:0]                       macro_fail
);

  localparam int BASES_BITS = CHANNELS * BASE_WIDTH;
  localparam int SHIFT_LOW = BASES_BITS;
  localparam int DWELL_LOW = SHIFT_LOW + POWER_SHIFT_WIDTH;
  localparam int BIST_BIT = DWELL_LOW + BLOCK_WIDTH;

  logic [SPINE_CONFIG_BITS-1:0] incoming;
  logic                         checking;
  logic                         duplicate;
  logic                         accept;
  logic                         apply_pending;
  logic [POWER_SHIFT_WIDTH-1:0] pending_shift;
  logic [POWER_SHIFT_WIDTH-1:0] working_shift;
  logic                         configured;
  logic                         update_refused;
  logic                         overrun_seen;
  logic                         underrun_seen;

  // take the shadow into the clk domain
  always_ff @(posedge clk) begin
    if (update_pulse)
      incoming <= shadow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b0;
    else
      checking <= update_pulse;
  end

  // look for two equal bases
  always_comb begin
    duplicate = 1'b0;
    for (int first = 0; first < CHANNELS - 1; first++)
      for (int second = first + 1; second < CHANNELS; second++)
        if (incoming[first*BASE_WIDTH +: BASE_WIDTH] == incoming[second*BASE_WIDTH +: BASE_WIDTH])
          duplicate = 1'b1;
  end

  assign accept = checking && !incoming[BIST_BIT] && !duplicate;

  // hold the accepted configuration until a block boundary
  always_ff @(posedge clk) begin
    if (accept) begin
      pending_bases <= incoming[BASES_BITS-1:0];
      pending_shift <= incoming[DWELL_LOW-1:SHIFT_LOW];
      pending_dwell_last <= incoming[BIST_BIT-1:DWELL_LOW];
    end
  end

  assign apply = apply_pending && (block_start || !in_flight);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_pending <= 1'b0;
      configured <= 1'b0;
      working_shift <= '0;
    end else begin
      if (accept)
        apply_pending <= 1'b1;
      else if (apply)
        apply_pending <= 1'b0;
      if (apply) begin
        configured <= 1'b1;
        working_shift <= pending_shift;
      end
    end
  end

  // The power unit registers the shift with the point at the FFT output, which is point 0 of
  // the block in a block-start apply, so it takes the pending shift in the apply cycle.
  assign power_shift = apply ? pending_shift : working_shift;

  // strobe the partitions and the BIST controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_accept <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      config_accept <= accept;
      bist_start <= checking && incoming[BIST_BIT] && !engine_stop;
    end
  end

  // run the engine once configured and outside BIST
  assign running = configured && !engine_stop;
  assign restart = !running || underrun;

  // Keep the flags until a capture reads them. An update that asks for memory BIST while BIST
  // runs is refused like one with repeated bases, and the running BIST goes on to its own end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_refused <= 1'b0;
      overrun_seen <= 1'b0;
      underrun_seen <= 1'b0;
    end else begin
      update_refused <= (update_refused && !capture_pulse) || (checking && !incoming[BIST_BIT] && duplicate)
                        || (checking && incoming[BIST_BIT] && engine_stop);
      overrun_seen <= (overrun_seen && !capture_pulse) || overrun;
      underrun_seen <= (underrun_seen && !capture_pulse) || underrun;
    end
  end

  assign status = {
    bist_running,
    macro_fail,
    bist_fail,
    bist_done,
    underrun_seen,
    overrun_seen,
    update_refused,
    checking || apply_pending || bist_start || engine_stop
  };

endmodule
