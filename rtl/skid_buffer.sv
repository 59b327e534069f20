// =============================================================================
// skid_buffer.sv    Registered valid/ready stage with skid register
// =============================================================================

module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [WIDTH-1:0]  in_data,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [WIDTH-1:0]  out_data
);

  logic              skid_valid;
  logic [WIDTH-1:0]  skid_data;
  logic              out_free;

  // The upstream ready is a flop, so out_ready reaches one register level only.
  assign in_ready = ~skid_valid;
  assign out_free = out_ready | ~out_valid;

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Data, in two gated groups
  logic  out_load;
  logic  skid_load;
  logic  out_clk;
  logic  skid_clk;

  assign out_load  = out_free & (skid_valid | in_valid);
  assign skid_load = ~out_free & ~skid_valid & in_valid;

  clock_gate u_out_gate (
    .clk          (clk),
    .enable       (out_load),
    .test_enable  (test_enable),
    .gated_clk    (out_clk)
  );

  clock_gate u_skid_gate (
    .clk          (clk),
    .enable       (skid_load),
    .test_enable  (test_enable),
    .gated_clk    (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
