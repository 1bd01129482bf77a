// Round-robin over the hit registers

module hit_arbiter #(
  parameter int REQUESTERS = 16,
  parameter int WIDTH = 42
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [REQUESTERS-1:0]            request,
  input  logic [REQUESTERS-1:0][WIDTH-1:0] word,
  input  logic                             space,
  output logic [REQUESTERS-1:0]            grant,
  output logic                             granting,
  output logic                             granted_valid,
  output logic [WIDTH-1:0]                 granted_word
);

  logic [REQUESTERS-1:0] above_last;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] pick;
  logic [REQUESTERS-1:0] granted;

  // take the lowest request above the last grant, else the lowest of all
  assign masked = request & above_last;

  always_comb begin
    logic found;
    found = 1'b0;
    pick = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (masked[i] && !found) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < REQUESTERS; i++) begin
      if (request[i] && !found) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  assign grant = space ? pick : '0;
  assign granting = space && |request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
      granted <= '0;
      granted_valid <= 1'b0;
    end else begin
      granted <= grant;
      granted_valid <= granting;
      if (granting) begin
        for (int i = 0; i < REQUESTERS; i++)
          above_last[i] <= i > 0 && |(grant & REQUESTERS'((1 << i) - 1));
      end
    end
  end

  // The hit register is read in the cycle after its grant. It can only be
  // loaded again at the end of that cycle.
  always_comb begin
    granted_word = '0;
    for (int i = 0; i < REQUESTERS; i++)
      granted_word = granted_word | ({WIDTH{granted[i]}} & word[i]);
  end

endmodule
