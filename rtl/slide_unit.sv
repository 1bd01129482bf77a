// Address slide of the hypotheses

module slide_unit
  import acq_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    bin_valid,
  input  logic [INDEX_WIDTH-1:0]                  bin_index,
  input  logic [BLOCK_WIDTH-1:0]                  bin_block,
  input  logic                                    bin_load,
  input  logic                                    bist_enable,
  input  logic [HYPOTHESES-1:0][RATE_WIDTH-1:0]   rate,
  output logic [HYPOTHESES-1:0][INDEX_WIDTH-1:0]  shifted_bin,
  output logic [HYPOTHESES/2-1:0]                 same_word,
  output logic                                    readout,
  output logic                                    report
);

  // Only the phase bits at and below the top of the shift are kept, because
  // the shift is taken modulo the number of kept bins.
  localparam int PHASE_BITS = INDEX_WIDTH + RATE_FRACTION;

  logic [BLOCK_WIDTH-1:0]                current_block;
  logic                                  block_zero;
  logic                                  block_new;
  logic [HYPOTHESES-1:0][PHASE_BITS-1:0] phase;
  logic [HYPOTHESES-1:0][PHASE_BITS-1:0] phase_next;
  logic [HYPOTHESES-1:0][INDEX_WIDTH-1:0] shift;
  logic [HYPOTHESES-1:0][INDEX_WIDTH-1:0] shift_next;

  // classify the bin against the block seen last
  assign block_zero = bin_block == '0;
  assign block_new = bin_block != current_block;

  always_ff @(posedge clk) begin
    if (!rst_n)
      current_block <= '0;
    else if (bin_valid)
      current_block <= bin_block;
  end

  // Keep the phase of the current block and of the block after it, so that
  // the first bin of a block only selects between two ready shifts. The
  // next phase settles one cycle after a block starts, long before the
  // following block.
  for (genvar h = 0; h < HYPOTHESES; h++) begin : g_hypothesis
    always_ff @(posedge clk) begin
      if (!rst_n)
        phase[h] <= '0;
      else if (bin_valid && block_zero)
        phase[h] <= '0;
      else if (bin_valid && block_new)
        phase[h] <= phase_next[h];
    end

    always_ff @(posedge clk) begin
      phase_next[h] <= phase[h] + PHASE_BITS'(signed'(rate[h]));
    end

    assign shift[h] = phase[h][PHASE_BITS-1 -: INDEX_WIDTH];
    assign shift_next[h] = phase_next[h][PHASE_BITS-1 -: INDEX_WIDTH];

    // subtract both shifts in parallel with the block compare
    logic [INDEX_WIDTH-1:0] bin_now;
    logic [INDEX_WIDTH-1:0] bin_next;

    assign bin_now = bin_index - shift[h];
    assign bin_next = bin_index - shift_next[h];
    assign shifted_bin[h] = block_zero ? bin_index : (block_new ? bin_next : bin_now);
  end

  // equal shifts in a pair reach the same word
  for (genvar p = 0; p < HYPOTHESES / 2; p++) begin : g_pair
    logic same_now;
    logic same_next;

    assign same_now = shift[2*p] == shift[2*p+1];
    assign same_next = shift_next[2*p] == shift_next[2*p+1];
    assign same_word[p] = block_zero || (block_new ? same_next : same_now);
  end

  // Find block starts also when the block number repeats (a dwell of one
  // block). The kept bins of a block leave in bit-reversed order, so every
  // block opens with the bins of offset 0 in their channel and closes with
  // offset 7.
  logic offset_zero;
  logic in_first_group;
  logic block_start;
  logic started;
  logic enabled;

  assign offset_zero = bin_index[2:0] == 3'd0;
  assign block_start = bin_valid && (bin_load || block_new || (offset_zero && !in_first_group));

  always_ff @(posedge clk) begin
    if (!rst_n || bist_enable)
      in_first_group <= 1'b0;
    else if (bin_valid)
      in_first_group <= offset_zero;
  end

  // report a readout only after a whole dwell since reset, BIST or a load
  always_ff @(posedge clk) begin
    if (!rst_n || bist_enable) begin
      started <= 1'b0;
      enabled <= 1'b0;
    end else if (block_start && bin_load) begin
      started <= 1'b1;
      enabled <= 1'b0;
    end else if (block_start && block_zero) begin
      started <= 1'b1;
      enabled <= started;
    end
  end

  assign readout = bin_valid && block_zero;
  assign report = readout && (block_start ? (!bin_load && started) : enabled);

endmodule
