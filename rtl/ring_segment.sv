// Ring segment

module ring_segment #(
  parameter int CONFIG_BITS = 8,
  parameter int STATUS_BITS = 2
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_capture,
  input  logic                   ring_update,
  output logic                   ring_out,
  output logic [CONFIG_BITS-1:0] shadow,
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   update_pulse,
  input  logic [STATUS_BITS-1:1] status,
  output logic                   capture_pulse
);

  localparam int SEGMENT_BITS = CONFIG_BITS + STATUS_BITS;
  localparam logic [STATUS_BITS-1:0] RESET_SNAPSHOT = STATUS_BITS'(1);

  // Report the clk side in reset for this many clk cycles after rst_n rises.
  // A reset of 8 clk cycles is shorter than one ring_clk cycle and could
  // otherwise pass unseen by the ring side. A command that acts here within 7
  // ring_clk cycles of the rise is ignored and one from 9 cycles on acts, which
  // meets the 4 and 8 cycles at the top pins for a reset pipeline under 10 clk
  // cycles.
  localparam int RESET_HOLD_CYCLES = 60;
  localparam int HOLD_WIDTH = $clog2(RESET_HOLD_CYCLES + 1);

  // ring domain
  logic                    shift_command;
  logic                    capture_command;
  logic                    update_command;
  logic                    capture_last;
  logic                    update_last;
  logic                    capture_edge;
  logic                    update_edge;
  logic                    shift_enable;
  logic                    capture_done;
  logic                    clk_reset_seen;
  logic                    capture_ack_seen;
  logic                    capture_request;
  logic                    capture_wait;
  logic                    update_request;
  logic [SEGMENT_BITS-1:0] shift_register;

  // clk domain
  logic [HOLD_WIDTH-1:0]   reset_hold;
  logic                    clk_in_reset;
  logic                    ring_running;
  logic                    clk_accepts;
  logic                    capture_request_sync;
  logic                    capture_seen;
  logic                    capture_ack;
  logic                    update_request_sync;
  logic                    update_seen;
  logic [STATUS_BITS-1:0]  snapshot;

  // register the commands
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_command <= 1'b0;
      capture_command <= 1'b0;
      update_command <= 1'b0;
      capture_last <= 1'b0;
      update_last <= 1'b0;
    end else begin
      shift_command <= ring_shift;
      capture_command <= ring_capture;
      update_command <= ring_update;
      capture_last <= capture_command;
      update_last <= update_command;
    end
  end

  // rank the commands
  assign capture_edge = capture_command && !capture_last;
  assign update_edge = update_command && !update_last && !capture_command;
  assign shift_enable = shift_command && !capture_command && !update_command;

  // see the clk side
  synchronizer u_clk_reset_sync (
    .clk(ring_clk),
    .d(clk_in_reset),
    .q(clk_reset_seen)
  );

  synchronizer u_capture_ack_sync (
    .clk(ring_clk),
    .d(capture_ack),
    .q(capture_ack_seen)
  );

  assign capture_done = capture_wait && (capture_ack_seen == capture_request);

  // send requests to clk
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_request <= 1'b0;
      capture_wait <= 1'b0;
      update_request <= 1'b0;
    end else begin
      if (capture_edge && !capture_wait && !clk_reset_seen) begin
        capture_request <= !capture_request;
        capture_wait <= 1'b1;
      end else if (capture_done) begin
        capture_wait <= 1'b0;
      end
      if (update_edge && !clk_reset_seen)
        update_request <= !update_request;
    end
  end

  // load, capture or shift
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      shift_register <= '0;
    else if (capture_done)
      shift_register <= {snapshot, shadow};
    else if (capture_edge && !capture_wait && clk_reset_seen)
      shift_register <= {RESET_SNAPSHOT, shadow};
    else if (shift_enable)
      shift_register <= {shift_register[SEGMENT_BITS-2:0], ring_in};
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      shadow <= '0;
    else if (update_edge && !clk_reset_seen)
      shadow <= shift_register[CONFIG_BITS-1:0];
  end

  assign ring_out = shift_register[SEGMENT_BITS-1];

  // stretch the clk reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= HOLD_WIDTH'(RESET_HOLD_CYCLES);
      clk_in_reset <= 1'b1;
    end else begin
      if (reset_hold != '0)
        reset_hold <= reset_hold - 1'b1;
      clk_in_reset <= reset_hold != '0;
    end
  end

  // see the ring side
  synchronizer u_ring_reset_sync (
    .clk(clk),
    .d(ring_rst_n),
    .q(ring_running)
  );

  synchronizer u_capture_request_sync (
    .clk(clk),
    .d(capture_request),
    .q(capture_request_sync)
  );

  synchronizer u_update_request_sync (
    .clk(clk),
    .d(update_request),
    .q(update_request_sync)
  );

  // Follow every request toggle, also in either reset, so that a toggle made
  // or undone during a reset is taken up silently and never acts later.
  always_ff @(posedge clk) begin
    capture_seen <= capture_request_sync;
    update_seen <= update_request_sync;
    capture_ack <= capture_seen;
  end

  assign clk_accepts = !clk_in_reset && ring_running;

  // pulse for each accepted request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pulse <= 1'b0;
      update_pulse <= 1'b0;
    end else begin
      capture_pulse <= clk_accepts && (capture_request_sync != capture_seen);
      update_pulse <= clk_accepts && (update_request_sync != update_seen);
    end
  end

  // Load the snapshot only at the edge at which the acknowledge toggles, with
  // the status if the capture was accepted and the reset snapshot if not. It
  // has no reset, so a rst_n that falls before the ring side has loaded it
  // cannot change it under the ring_clk edge that samples it.
  always_ff @(posedge clk) begin
    if (capture_seen != capture_ack)
      snapshot <= capture_pulse ? {status, 1'b0} : RESET_SNAPSHOT;
  end

`ifndef SYNTHESIS
  // The request, acknowledge and snapshot hold arbitrary values until the ring has been reset, as
  // in gate-level runs that start from random values.
  bit ring_reset_seen = 1'b0;
  always @(posedge clk)
    if (ring_rst_n !== 1'b1)
      ring_reset_seen <= 1'b1;

  // check that the snapshot holds from the acknowledge until the ring loads it
  snapshot_held: assert property (@(posedge clk) disable iff (ring_rst_n !== 1'b1 || !ring_reset_seen)
    $past(capture_wait && capture_ack == capture_request) |-> $stable(snapshot));
`endif

endmodule
