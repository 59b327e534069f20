// =============================================================================
// proof_table_fill_pick_differs.sv    Fill pick of entry 3 tested for VICTIM
// =============================================================================
// Expect: proof fails

// Testing entry 3 for VICTIM instead of FILL never picks it, so the proof of
// tb/proofs/table_fill_pick.sv run on this checker must fail.
module proof_table_fill_pick_differs (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0][1:0]  state,
  input  logic [15:0][2:0]  step,
  input  logic [15:0]       fill_pick_entry
);

  localparam logic [1:0] VICTIM = 2'd2;
  localparam logic [2:0] READY  = 3'd1;

  logic mutant_pick;
  logic started = 1'b0;

  assign mutant_pick = state[3] == VICTIM && step[3] == READY && !(|fill_pick_entry[2:0]);

  always @(posedge clk) begin
    started <= started | rst;
    if (started) assert (mutant_pick == fill_pick_entry[3]);
  end

endmodule

bind inflight_table proof_table_fill_pick_differs u_mutant (.*);
