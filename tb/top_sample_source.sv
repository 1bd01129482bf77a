// Sample stream from a stimulus file

module top_sample_source (
  input  logic        clk,
  output logic        sample_valid,
  output logic [23:0] sample_data
);

  // Each stimulus word is one slot of two cycles:
  //   [23:0] sample, [24] offer it in the first cycle, [25] also offer its
  //   complement in the second cycle (an overrun), [26] end of a segment,
  //   [31:28] marker number reached at this slot.
  // A dwell of 260 blocks needs more than 2^15 slots
  localparam int DEPTH = 1 << 16;
  localparam logic [31:0] END_WORD = 32'h0400_0000;

  logic [31:0] stimulus [DEPTH];
  int marker;
  int slots;
  int offered;

  initial begin
    sample_valid = 1'b0;
    sample_data = '0;
    marker = 0;
    slots = 0;
    offered = 0;
  end

  task automatic load(input string path);
    for (int i = 0; i < DEPTH; i++)
      stimulus[i] = END_WORD;
    $readmemh(path, stimulus);
  endtask

  // play one segment, leaving index past its end word
  task automatic play(inout int index);
    logic [31:0] word;
    forever begin
      word = stimulus[index];
      if (word[26])
        break;
      if (word[31:28] != 4'd0)
        marker = int'(word[31:28]);
      @(negedge clk);
      sample_valid <= word[24];
      sample_data <= word[23:0];
      offered += int'(word[24]);
      @(negedge clk);
      sample_valid <= word[25];
      sample_data <= ~word[23:0];
      slots++;
      index++;
    end
    index++;
    @(negedge clk);
    sample_valid <= 1'b0;
  endtask

endmodule
