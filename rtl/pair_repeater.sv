// Repeater beside a mirrored pair

module pair_repeater (
  input  logic        clk,

  // bin bus from the spine centre
  input  logic        in_bin_valid,
  input  logic [6:0]  in_bin_index,
  input  logic [9:0]  in_bin_block,
  input  logic [23:0] in_bin_power,
  input  logic        in_bin_load,
  input  logic        in_config_accept,

  // bin bus to both partitions
  output logic        out_bin_valid,
  output logic [6:0]  out_bin_index,
  output logic [9:0]  out_bin_block,
  output logic [23:0] out_bin_power,
  output logic        out_bin_load,
  output logic        out_config_accept,

  // BIST control from the controller
  input  logic        in_bist_enable,
  input  logic        in_bist_write,
  input  logic        in_bist_read,
  input  logic [5:0]  in_bist_address,
  input  logic [1:0]  in_bist_background,

  // BIST control to both partitions
  output logic        out_bist_enable,
  output logic        out_bist_write,
  output logic        out_bist_read,
  output logic [5:0]  out_bist_address,
  output logic [1:0]  out_bist_background,

  // fail bits of the two partitions, back to the controller
  input  logic [1:0]  in_bist_fail,
  output logic [1:0]  out_bist_fail
);

  // These registers have no reset and follow their sources, which are
  // reset, one cycle later. No timing mode holds bist_enable at a constant,
  // so the switch into and out of BIST is timed at speed through here.
  always_ff @(posedge clk) begin
    out_bin_valid <= in_bin_valid;
    out_bin_index <= in_bin_index;
    out_bin_block <= in_bin_block;
    out_bin_power <= in_bin_power;
    out_bin_load <= in_bin_load;
    out_config_accept <= in_config_accept;
  end

  always_ff @(posedge clk) begin
    out_bist_enable <= in_bist_enable;
    out_bist_write <= in_bist_write;
    out_bist_read <= in_bist_read;
    out_bist_address <= in_bist_address;
    out_bist_background <= in_bist_background;
  end

  always_ff @(posedge clk) begin
    out_bist_fail <= in_bist_fail;
  end

endmodule
