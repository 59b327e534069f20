// =============================================================================
// proof_intake_empty_differs.sv    Intake empty without ~output_valid
// =============================================================================
// Expect: proof fails

// Dropping the output register from the empty test does change the design,
// so the proof of tb/proofs/intake_empty.sv run on this checker must fail.
module proof_intake_empty_differs (
  input  logic        clk,
  input  logic        rst,
  input  logic        stage_valid,
  input  logic [5:0]  allocated,
  input  logic        low_pending,
  input  logic        high_arrives,
  input  logic        split_valid,
  input  logic        empty
);

  logic mutant_empty;
  logic started = 1'b0;

  assign mutant_empty = ~stage_valid & (allocated == 6'd0) & ~low_pending & ~high_arrives & ~split_valid;

  always @(posedge clk) begin
    started <= started | rst;
    if (started) assert (mutant_empty == empty);
  end

endmodule

bind intake proof_intake_empty_differs u_proof_intake_empty_differs (.*);
