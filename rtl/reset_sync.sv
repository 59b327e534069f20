// =============================================================================
// reset_sync.sv    Reset synchronizer, asynchronous assertion
// =============================================================================

module reset_sync (
  input  logic  clk,
  input  logic  rst_in_n,
  output logic  rst_out_n
);

  logic meta;

  // These two flops map to DFFASRHQNx1 and stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta      <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      meta      <= 1'b1;
      rst_out_n <= meta;
    end
  end

endmodule
