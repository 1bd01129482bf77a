// Ring segment testbench

`timescale 1ns/1ps

module ring_segment_tb;

  localparam int CONFIG_BITS = 8;
  localparam int STATUS_BITS = 4;
  localparam int SEGMENT_BITS = CONFIG_BITS + STATUS_BITS;

  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic [CONFIG_BITS-1:0] shadow;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic update_pulse;
  logic [STATUS_BITS-1:1] status = '0;
  logic capture_pulse;

  int errors = 0;
  int update_count = 0;
  int capture_count = 0;
  logic [STATUS_BITS-1:0] last_snapshot;
  real ring_phase_ns = 3.7;
  real ring_period_ns = 10.0;
  int seed = 1;
  string test = "all";

  ring_segment #(
    .CONFIG_BITS(CONFIG_BITS),
    .STATUS_BITS(STATUS_BITS)
  ) dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .shadow(shadow),
    .clk(clk),
    .rst_n(rst_n),
    .update_pulse(update_pulse),
    .status(status),
    .capture_pulse(capture_pulse)
  );

  // clocks
  always #0.5 clk = !clk;

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = !ring_clk;
  end

  // watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // count pulses and check their width
  logic update_pulse_last = 1'b0;
  logic capture_pulse_last = 1'b0;

  always @(posedge clk) begin
    update_pulse_last <= update_pulse;
    capture_pulse_last <= capture_pulse;
    if (update_pulse === 1'b1)
      update_count <= update_count + 1;
    if (capture_pulse === 1'b1) begin
      capture_count <= capture_count + 1;
      last_snapshot <= {status, 1'b0};
    end
    if (rst_n && update_pulse && update_pulse_last) begin
      $display("ERROR update_pulse longer than one cycle at %0t", $time);
      errors++;
    end
    if (rst_n && capture_pulse && capture_pulse_last) begin
      $display("ERROR capture_pulse longer than one cycle at %0t", $time);
      errors++;
    end
  end

  // move the status now and then
  always @(posedge clk) begin
    if ($urandom_range(0, 7) == 0)
      status <= STATUS_BITS'($urandom) >> 1;
  end

  // ring out must be low in ring reset
  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out !== 1'b0 && $time > 30) begin
      $display("ERROR ring_out not low in ring reset at %0t", $time);
      errors++;
    end
  end

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, expected %h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Shift a word in, most significant bit first, and return what left.
  task automatic shift_word(input logic [SEGMENT_BITS-1:0] word, output logic [SEGMENT_BITS-1:0] leaving);
    for (int i = 0; i <= SEGMENT_BITS; i++) begin
      @(negedge ring_clk);
      ring_shift = i < SEGMENT_BITS;
      if (i > 0) begin
        ring_in = word[SEGMENT_BITS - i];
        leaving[SEGMENT_BITS - i] = ring_out;
      end
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
  endtask

  task automatic pulse_command(input int which);
    @(negedge ring_clk);
    case (which)
      0: ring_capture = 1'b1;
      1: ring_update = 1'b1;
      default: ring_shift = 1'b1;
    endcase
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
  endtask

  task automatic do_update(input logic [CONFIG_BITS-1:0] config_bits);
    logic [SEGMENT_BITS-1:0] leaving;
    shift_word({STATUS_BITS'(0), config_bits}, leaving);
    pulse_command(1);
    ring_wait(16);
  endtask

  task automatic read_segment(output logic [SEGMENT_BITS-1:0] word);
    pulse_command(0);
    ring_wait(16);
    shift_word('0, word);
  endtask

  task automatic finish_bench();
    ring_wait(4);
    $display("ring_segment_tb: %0d update pulses, %0d capture pulses, %0d errors", update_count, capture_count, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Drop rst_n at a sweep of times from the ring_clk edge that sends the
  // capture request to well after the ring side loads the snapshot. The
  // acknowledge toggles about 4 ns after that edge and the load comes at the
  // third or fourth ring_clk edge after the toggle, so most steps fall between
  // the two.
  task automatic rst_n_in_capture(input logic [CONFIG_BITS-1:0] config_bits);
    logic [SEGMENT_BITS-1:0] word;
    int captures;
    int in_window = 0;
    real delay;
    for (int step = 0; step < 30; step++) begin
      delay = 0.1 + 1.5 * step;
      captures = capture_count;
      pulse_command(0);
      @(posedge ring_clk);
      #(delay);
      rst_n = 1'b0;
      if (dut.capture_wait && dut.capture_ack == dut.capture_request)
        in_window++;
      ring_wait(16);
      shift_word('0, word);
      $display("rst_n %0.1f ns after the request: %0d capture pulses, word %h", delay, capture_count - captures, word);
      check("capture pulses", 64'(capture_count - captures <= 1), 1);
      if (capture_count == captures)
        check($sformatf("reset snapshot, rst_n %0.1f ns after the request", delay), 64'(word),
              64'({STATUS_BITS'(1), config_bits}));
      else
        check($sformatf("frozen status, rst_n %0.1f ns after the request", delay), 64'(word),
              64'({last_snapshot, config_bits}));
      rst_n = 1'b1;
      ring_wait(12);
    end

    // see that the sweep reached the window
    $display("rst_n fell between the acknowledge and the load in %0d steps", in_window);
    if (in_window < 5) begin
      $display("ERROR rst_n fell between the acknowledge and the load in only %0d steps", in_window);
      errors++;
    end
  endtask

  logic [SEGMENT_BITS-1:0] word_a;
  logic [SEGMENT_BITS-1:0] word_b;
  logic [SEGMENT_BITS-1:0] leaving;
  logic [CONFIG_BITS-1:0] config_value;
  int updates_before;
  int captures_before;

  // run every step of the default test
  task automatic all_steps();
    // shift in and out
    $display("step: shift in and out");
    word_a = 12'ha5c;
    word_b = 12'h3c7;
    shift_word(word_a, leaving);
    check("ring contents after reset", 64'(leaving), 0);
    shift_word(word_b, leaving);
    check("shift out", 64'(leaving), 64'(word_a));
    shift_word('0, leaving);
    check("shift out again", 64'(leaving), 64'(word_b));

    // update
    $display("step: update");
    do_update(8'h96);
    check("shadow after update", 64'(shadow), 64'h96);
    check("update pulses", 64'(update_count), 1);
    check("capture pulses", 64'(capture_count), 0);

    // capture, read back after 4 ring cycles to show the handshake is done
    $display("step: capture");
    pulse_command(0);
    ring_wait(3);
    shift_word('0, leaving);
    check("capture pulses", 64'(capture_count), 1);
    check("captured word", 64'(leaving), 64'({last_snapshot, 8'h96}));
    check("capture leaves shadow", 64'(shadow), 64'h96);

    // shift is ignored while update or capture is high, capture wins over update
    $display("step: command priority");
    shift_word({STATUS_BITS'(0), 8'h5a}, leaving);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_wait(16);
    check("update lost to capture", 64'(shadow), 64'h96);
    check("update pulses", 64'(update_count), 1);
    check("capture pulses", 64'(capture_count), 2);
    shift_word('0, leaving);
    check("priority capture word", 64'(leaving), 64'({last_snapshot, 8'h96}));
    shift_word({STATUS_BITS'(0), 8'h5a}, leaving);
    @(negedge ring_clk);
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_wait(16);
    check("update over shift", 64'(shadow), 64'h5a);
    check("update pulses", 64'(update_count), 2);

    // commands while the clk domain is in reset
    $display("step: update and capture during rst_n");
    shift_word({STATUS_BITS'(0), 8'hc3}, leaving);
    rst_n = 1'b0;
    ring_wait(5);
    updates_before = update_count;
    pulse_command(1);
    ring_wait(2);
    check("update during rst_n", 64'(shadow), 64'h5a);
    pulse_command(0);
    ring_wait(1);
    shift_word('0, leaving);
    check("capture during rst_n", 64'(leaving), 64'({4'b0001, 8'h5a}));
    check("pulses during rst_n", 64'(update_count - updates_before), 0);
    check("capture pulses", 64'(capture_count), 2);

    // A capture in the first ring cycle of rst_n goes to clk and is
    // answered with the reset snapshot.
    $display("step: capture as rst_n falls");
    rst_n = 1'b1;
    ring_wait(30);
    @(negedge ring_clk);
    ring_capture = 1'b1;
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_wait(16);
    shift_word('0, leaving);
    check("capture as rst_n falls", 64'(leaving), 64'({4'b0001, 8'h5a}));
    check("capture pulses", 64'(capture_count), 2);

    // An update in the first ring cycle of rst_n gives no pulse.
    $display("step: update as rst_n falls");
    rst_n = 1'b1;
    ring_wait(30);
    shift_word({STATUS_BITS'(0), 8'h77}, leaving);
    updates_before = update_count;
    @(negedge ring_clk);
    ring_update = 1'b1;
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_wait(16);
    check("update as rst_n falls", 64'(update_count - updates_before), 0);

    // Commands that act within 7 ring cycles of the end of rst_n are ignored, from 9 on they act.
    $display("step: commands right after rst_n");
    ring_wait(4);
    shift_word({STATUS_BITS'(0), 8'h3e}, leaving);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_wait(16);
    check("update in first cycle after rst_n", 64'(update_count - updates_before), 0);
    rst_n = 1'b0;
    ring_wait(4);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_wait(16);
    shift_word('0, leaving);
    check("capture in first cycle after rst_n", 64'(leaving), 64'({4'b0001, shadow}));
    check("capture pulses", 64'(capture_count), 2);
    rst_n = 1'b0;
    ring_wait(4);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_wait(4);
    pulse_command(0);
    ring_wait(16);
    shift_word('0, leaving);
    check("capture acting 6.5 cycles after rst_n", 64'(leaving), 64'({4'b0001, shadow}));
    check("capture pulses", 64'(capture_count), 2);
    shift_word({STATUS_BITS'(0), 8'h3e}, leaving);
    rst_n = 1'b0;
    ring_wait(4);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_wait(4);
    config_value = shadow;
    pulse_command(1);
    ring_wait(16);
    check("update acting 6.5 cycles after rst_n", 64'(update_count - updates_before), 0);
    check("shadow after update acting 6.5 cycles after rst_n", 64'(shadow), 64'(config_value));
    rst_n = 1'b0;
    ring_wait(4);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_wait(7);
    pulse_command(0);
    ring_wait(16);
    shift_word('0, leaving);
    check("capture pulses acting 9.5 cycles after rst_n", 64'(capture_count), 3);
    check("capture acting 9.5 cycles after rst_n", 64'(leaving), 64'({last_snapshot, shadow}));
    check("snapshot shows clk out of reset", 64'(last_snapshot[0]), 0);
    config_value = 8'he1;
    rst_n = 1'b0;
    ring_wait(4);
    @(negedge ring_clk);
    rst_n = 1'b1;
    ring_wait(2);
    shift_word({STATUS_BITS'(0), config_value}, leaving);
    updates_before = update_count;
    pulse_command(1);
    ring_wait(16);
    check("update acting 17.5 cycles after rst_n", 64'(update_count - updates_before), 1);
    check("shadow after a late update", 64'(shadow), 64'(config_value));

    // A short rst_n that the ring side cannot see directly.
    $display("step: short rst_n during a capture");
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    #0.2;
    rst_n = 1'b0;
    #8;
    rst_n = 1'b1;
    ring_wait(16);
    shift_word('0, leaving);
    check("capture across a short rst_n", 64'(leaving), 64'({4'b0001, config_value}));
    check("shadow across a short rst_n", 64'(leaving[CONFIG_BITS-1:0]), 64'(config_value));
    captures_before = capture_count;
    updates_before = update_count;
    ring_wait(40);
    check("no pulse after a short rst_n", 64'(capture_count - captures_before + update_count - updates_before), 0);

    // A request that reaches clk just after a short rst_n is still refused.
    $display("step: commands just after a short rst_n");
    ring_wait(10);
    captures_before = capture_count;
    updates_before = update_count;
    @(negedge ring_clk);
    ring_capture = 1'b1;
    rst_n = 1'b0;
    #8;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_wait(16);
    shift_word({STATUS_BITS'(0), 8'h69}, leaving);
    check("capture just after a short rst_n", 64'(leaving), 64'({4'b0001, config_value}));
    ring_wait(10);
    @(negedge ring_clk);
    ring_update = 1'b1;
    rst_n = 1'b0;
    #8;
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_wait(30);
    check("pulses just after a short rst_n", 64'(capture_count - captures_before + update_count - updates_before), 0);

    // ring_rst_n right after an update acts
    $display("step: ring_rst_n right after an update");
    ring_wait(10);
    shift_word({STATUS_BITS'(0), 8'h4b}, leaving);
    updates_before = update_count;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(8);
    check("update pulses before ring reset", 64'(update_count - updates_before), 1);
    check("shadow in ring reset", 64'(shadow), 0);
    ring_rst_n = 1'b1;
    ring_wait(40);
    check("update pulses after ring reset", 64'(update_count - updates_before), 1);
    shift_word('0, leaving);
    check("ring after ring reset", 64'(leaving), 0);

    // ring_rst_n in the cycle in which an update acts
    $display("step: ring_rst_n with an update");
    shift_word({STATUS_BITS'(0), 8'h4b}, leaving);
    updates_before = update_count;
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(8);
    ring_rst_n = 1'b1;
    ring_wait(40);
    check("update cut by ring reset", 64'(update_count - updates_before), 0);
    check("shadow after cut update", 64'(shadow), 0);

    // ring_rst_n right after a capture acts
    $display("step: ring_rst_n right after a capture");
    do_update(8'h2d);
    captures_before = capture_count;
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(1);
    ring_rst_n = 1'b1;
    ring_wait(30);
    shift_word('0, leaving);
    check("no stale capture after ring reset", 64'(leaving), 0);
    check("capture pulses", 64'(capture_count - captures_before) <= 1, 1);
    captures_before = capture_count;
    updates_before = update_count;
    ring_wait(30);
    check("no pulse after ring reset", 64'(capture_count - captures_before + update_count - updates_before), 0);

    // commands in the first cycle after ring_rst_n
    $display("step: commands right after ring_rst_n");
    ring_rst_n = 1'b0;
    ring_wait(8);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_wait(16);
    shift_word({STATUS_BITS'(0), 8'hb4}, leaving);
    check("capture in first cycle after ring reset", 64'(leaving), 64'({last_snapshot, 8'h00}));
    check("capture pulses", 64'(capture_count - captures_before), 1);
    ring_rst_n = 1'b0;
    ring_wait(8);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_shift = 1'b1;
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b1;
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    ring_wait(16);
    check("update right after ring reset", 64'(update_count - updates_before), 1);
    check("shadow after update right after ring reset", 64'(shadow), 1);

    // random commands against a model
    $display("step: random commands");
    begin
      logic [SEGMENT_BITS-1:0] model;
      logic [CONFIG_BITS-1:0] model_shadow;
      model = '0;
      model_shadow = shadow;
      shift_word('0, leaving);
      for (int n = 0; n < 40; n++) begin
        case ($urandom_range(0, 2))
          0: begin
            word_a = SEGMENT_BITS'($urandom);
            shift_word(word_a, leaving);
            check("random shift", 64'(leaving), 64'(model));
            model = word_a;
          end
          1: begin
            updates_before = update_count;
            pulse_command(1);
            ring_wait(16);
            model_shadow = model[CONFIG_BITS-1:0];
            check("random update pulse", 64'(update_count - updates_before), 1);
            check("random update shadow", 64'(shadow), 64'(model_shadow));
          end
          default: begin
            captures_before = capture_count;
            pulse_command(0);
            ring_wait(16);
            check("random capture pulse", 64'(capture_count - captures_before), 1);
            model = {last_snapshot, model_shadow};
          end
        endcase
      end
    end

  endtask

  initial begin
    $display("ring_segment_tb: ring phase %0.2f ns, period %0.3f ns, seed %0d, test %s", ring_phase_ns, ring_period_ns,
             seed, test);

    // reset both domains
    ring_wait(10);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(12);
    check("pulses after power-on reset", 64'(update_count + capture_count), 0);

    // run the test
    if (test == "all") begin
      all_steps();
    end else if (test == "snapshot_hold") begin
      $display("step: rst_n while a capture is in flight");
      do_update(8'hd2);
      check("shadow after update", 64'(shadow), 64'hd2);
      rst_n_in_capture(8'hd2);
    end else begin
      $display("ERROR unknown test %s", test);
      errors++;
    end

    finish_bench();
  end

endmodule
