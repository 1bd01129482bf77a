// Sample input

module sample_input
  import acq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      sample_valid,
  input  logic [2*SAMPLE_WIDTH-1:0] sample_data,
  input  logic                      running,
  output logic                      word_valid,
  output logic [4*SAMPLE_WIDTH-1:0] word_data,
  output logic                      overrun,
  output logic                      underrun
);

  logic                      valid_pin;
  logic [2*SAMPLE_WIDTH-1:0] data_pin;
  logic                      locked;
  logic                      expected;
  logic                      odd;
  logic [2*SAMPLE_WIDTH-1:0] even_sample;
  logic                      taken;
  logic                      early;
  logic                      missing;

  // register the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pin <= 1'b0;
    else
      valid_pin <= sample_valid;
  end

  always_ff @(posedge clk) begin
    data_pin <= sample_data;
  end

  // judge the sample against the phase
  assign taken = running && valid_pin && (!locked || expected);
  assign early = running && locked && valid_pin && !expected;
  assign missing = running && locked && expected && !valid_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
      expected <= 1'b0;
      odd <= 1'b0;
    end else if (!running || missing) begin
      locked <= 1'b0;
      expected <= 1'b0;
      odd <= 1'b0;
    end else begin
      if (taken)
        locked <= 1'b1;
      expected <= locked && !taken && !expected;
      if (taken)
        odd <= !odd;
    end
  end

  // pack two samples per word, the earlier one low
  always_ff @(posedge clk) begin
    if (taken && !odd)
      even_sample <= data_pin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= taken && odd;
  end

  always_ff @(posedge clk) begin
    if (taken && odd)
      word_data <= {data_pin, even_sample};
  end

  // flag errors for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      underrun <= 1'b0;
    end else begin
      overrun <= early;
      underrun <= missing;
    end
  end

endmodule
