// Reset synchronizer

module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  logic reset_n_sync;

  synchronizer u_sync (
    .clk(clk),
    .d(reset_n_async),
    .q(reset_n_sync)
  );

  // pipeline toward the partitions
  generate
    if (STAGES == 0) begin : g_direct
      assign reset_n = reset_n_sync;
    end else begin : g_pipeline
      logic [STAGES-1:0] pipeline;

      always_ff @(posedge clk) begin
        pipeline[0] <= reset_n_sync;
        for (int i = 1; i < STAGES; i++)
          pipeline[i] <= pipeline[i-1];
      end

      assign reset_n = pipeline[STAGES-1];
    end
  endgenerate

endmodule
