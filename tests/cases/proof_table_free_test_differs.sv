// =============================================================================
// proof_table_free_test_differs.sv    Entry 0 freed when written, held or not
// =============================================================================
// Expect: proof fails

// Leaving the held count out of the free test frees a written entry that
// still holds updates, so the proof of tb/proofs/table_free_test.sv run on
// this checker must fail.
module proof_table_free_test_differs (
  input  logic              clk,
  input  logic              rst,
  input  logic [15:0][1:0]  state,
  input  logic [15:0][2:0]  step_next,
  input  logic [15:0]       victim_done_entry,
  input  logic [15:0]       release_next,
  input  logic [15:0]       wb_done_entry,
  input  logic [15:0]       fill_alloc_entry,
  input  logic [15:0]       victim_alloc_entry,
  input  logic [15:0][1:0]  state_next
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILL    = 2'd1;
  localparam logic [1:0] VICTIM  = 2'd2;
  localparam logic [1:0] WB      = 2'd3;
  localparam logic [2:0] WRITTEN = 3'd3;

  logic [1:0] mutant_state;
  logic       started = 1'b0;

  always_comb begin
    mutant_state = state[0];
    if (victim_done_entry[0]) mutant_state = WB;
    if (state[0] == FILL && step_next[0] == WRITTEN) mutant_state = FREE;
    if (release_next[0]) mutant_state = FREE;
    if (wb_done_entry[0]) mutant_state = FREE;
    if (fill_alloc_entry[0]) mutant_state = FILL;
    if (victim_alloc_entry[0]) mutant_state = VICTIM;
  end

  always @(posedge clk) begin
    started <= started | rst;
    if (started) assert (mutant_state == state_next[0]);
  end

endmodule

bind inflight_table proof_table_free_test_differs u_mutant (.*);
