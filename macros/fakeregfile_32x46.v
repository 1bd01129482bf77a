// Model of fakeregfile_32x46 at its LEF and Liberty pins

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [4:0]  raddr_in,
  output reg  [45:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in
);

  reg [45:0] memory [0:31];
  reg [45:0] stuck_mask;
  reg [45:0] stuck_value;

  // read plusargs for one stuck bit in the macro whose path holds the name
  initial begin
    string name;
    string path;
    int bit_index;
    int value;
    stuck_mask = 46'd0;
    stuck_value = 46'd0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", name) && $value$plusargs("stuck_bit=%d", bit_index)) begin
      if (!$value$plusargs("stuck_value=%d", value))
        value = 0;
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        if (path.substr(i, i + name.len() - 1) == name) begin
          stuck_mask[bit_index] = 1'b1;
          stuck_value[bit_index] = value[0];
        end
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // return the complement for a read of the word being written, whose real value is undefined
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~((memory[raddr_in] & ~stuck_mask) | stuck_value);
      else
        rdata_out <= (memory[raddr_in] & ~stuck_mask) | stuck_value;
    end
  end

endmodule
