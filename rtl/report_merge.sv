// Report merge

module report_merge
  import acq_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [PARTITIONS-1:0]                        partition_valid,
  input  logic [PARTITIONS-1:0][PART_REPORT_WIDTH-1:0] partition_data,
  output logic [PARTITIONS-1:0]                        partition_ready,
  output logic                                         report_valid,
  output logic [TOP_REPORT_WIDTH-1:0]                  report_data,
  input  logic                                         report_ready
);

  // The ready loop of each partition holds five registers: the FIFO ready
  // flop, the ready register beside the pair, the partition pin register,
  // the partition output register and the report register beside the pair.
  localparam int LOOP_REGISTERS = 5;

  // Three entries above the loop keep a lone partition near the port rate
  // while report_ready toggles. Six entries would drop it to three quarters
  // of the port rate with report_ready high in 90% of cycles.
  localparam int FIFO_DEPTH = 8;

  localparam int NUMBER_WIDTH = $clog2(PARTITIONS);

  logic [PARTITIONS-1:0]                        pair_valid;
  logic [PARTITIONS-1:0][PART_REPORT_WIDTH-1:0] pair_data;
  logic [PARTITIONS-1:0]                        fifo_ready;
  logic [PARTITIONS-1:0]                        fifo_not_empty;
  logic [PARTITIONS-1:0][PART_REPORT_WIDTH-1:0] fifo_data;
  logic [PARTITIONS-1:0]                        fifo_read;

  logic [NUMBER_WIDTH-1:0]                      last_grant;
  logic [NUMBER_WIDTH-1:0]                      grant;
  logic                                         pop;
  logic [TOP_REPORT_WIDTH-1:0]                  popped;
  logic                                         spare_valid;
  logic [TOP_REPORT_WIDTH-1:0]                  spare_data;
  logic                                         advance;

  // register both directions beside the pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      partition_ready <= '0;
    end else begin
      pair_valid <= partition_valid;
      partition_ready <= fifo_ready;
    end
  end

  always_ff @(posedge clk) begin
    pair_data <= partition_data;
  end

  // one FIFO per partition
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fifo
    report_fifo #(
      .WIDTH(PART_REPORT_WIDTH),
      .DEPTH(FIFO_DEPTH),
      .THRESHOLD(LOOP_REGISTERS)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .write_enable(pair_valid[p]),
      .write_data(pair_data[p]),
      .ready(fifo_ready[p]),
      .not_empty(fifo_not_empty[p]),
      .read_data(fifo_data[p]),
      .read_enable(fifo_read[p])
    );
  end

  // pick the next partition after the last one served
  always_comb begin
    grant = last_grant;
    for (int offset = PARTITIONS; offset >= 1; offset--) begin
      if (fifo_not_empty[NUMBER_WIDTH'(last_grant + NUMBER_WIDTH'(offset))])
        grant = NUMBER_WIDTH'(last_grant + NUMBER_WIDTH'(offset));
    end
  end

  // Pop only while the spare register is empty, so that no pop depends on
  // report_ready and the pin reaches nothing but the output selects.
  assign pop = !spare_valid && (fifo_not_empty != '0);
  assign popped = {grant, fifo_data[grant]};

  always_comb begin
    fifo_read = '0;
    fifo_read[grant] = pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= NUMBER_WIDTH'(PARTITIONS - 1);
    else if (pop)
      last_grant <= grant;
  end

  // output stage with one spare word
  assign advance = report_ready || !report_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance)
        report_valid <= spare_valid || pop;
      if (spare_valid)
        spare_valid <= !advance;
      else
        spare_valid <= pop && !advance;
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      spare_data <= popped;
  end

  // keep the last word while idle, so that the port never shows an empty entry
  always_ff @(posedge clk) begin
    if (!rst_n)
      report_data <= '0;
    else if (advance && (spare_valid || pop))
      report_data <= spare_valid ? spare_data : popped;
  end

endmodule
