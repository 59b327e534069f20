// =============================================================================
// round_robin_arbiter.sv    Round-robin arbiter with one-hot grant
// =============================================================================

module round_robin_arbiter #(
  parameter int COUNT = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [COUNT-1:0]  request,
  input  logic              advance,
  output logic [COUNT-1:0]  grant
);

  logic [COUNT-1:0]  above;
  logic [COUNT-1:0]  masked;
  logic [COUNT-1:0]  masked_first;
  logic [COUNT-1:0]  request_first;
  logic [COUNT-1:0]  above_next;
  logic              granted_below;

  // Lowest request above the last grant, else the lowest request
  assign masked        = request & above;
  assign masked_first  = masked & (~masked + 1'b1);
  assign request_first = request & (~request + 1'b1);
  assign grant         = (masked != '0) ? masked_first : request_first;

  // Positions above the current grant
  always_comb begin
    granted_below = 1'b0;
    for (int k = 0; k < COUNT; k++) begin
      above_next[k] = granted_below;
      granted_below = granted_below | grant[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above <= '0;
    end else if (advance) begin
      above <= above_next;
    end
  end

endmodule
