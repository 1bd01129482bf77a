// Ring port driver

module top_ring_driver
  import top_bench_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_out,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update
);

  typedef enum int {UPDATE, CAPTURE} command_t;

  initial begin
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Shift a whole vector in, most significant bit first, and collect the old
  // contents. The pins are registered twice before a segment shifts, so
  // ring_out is read two cycles behind each shift request.
  task automatic exchange(input ring_vector_t shift_in, output ring_vector_t shifted_out);
    shifted_out = '0;
    for (int i = 0; i < RING_BITS + 2; i++) begin
      @(negedge ring_clk);
      if (i >= 2)
        shifted_out[RING_BITS + 1 - i] = ring_out;
      ring_shift <= (i < RING_BITS);
      ring_in <= (i < RING_BITS) ? shift_in[RING_BITS - 1 - i] : 1'b0;
    end
  endtask

  // shift the low bits of a vector in, most significant first, and drop
  // what comes out
  task automatic shift_low(input ring_vector_t vector, input int bits);
    for (int i = 0; i < bits; i++) begin
      @(negedge ring_clk);
      ring_shift <= 1'b1;
      ring_in <= vector[bits - 1 - i];
    end
    @(negedge ring_clk);
    ring_shift <= 1'b0;
    ring_in <= 1'b0;
  endtask

  // shift one bit and leave ring_shift high
  task automatic shift_bit(input logic value);
    @(negedge ring_clk);
    ring_shift <= 1'b1;
    ring_in <= value;
  endtask

  task automatic stop();
    ring_shift <= 1'b0;
    ring_in <= 1'b0;
  endtask

  // raise a command pin now, hold it over the next rising edge
  task automatic raise(input command_t command);
    if (command == UPDATE)
      ring_update <= 1'b1;
    else
      ring_capture <= 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_update <= 1'b0;
    ring_capture <= 1'b0;
    repeat (COMMAND_WAIT - 1) @(negedge ring_clk);
  endtask

  task automatic issue(input command_t command);
    @(negedge ring_clk);
    raise(command);
  endtask

  task automatic write(input ring_vector_t vector);
    ring_vector_t unused;
    exchange(vector, unused);
    issue(UPDATE);
  endtask

  task automatic read(input ring_vector_t shift_in, output ring_vector_t status);
    issue(CAPTURE);
    exchange(shift_in, status);
  endtask

endmodule
