// =============================================================================
// sram_64x64_2p.sv    Two-port 64x64 queue SRAM wrapper
// =============================================================================

module sram_64x64_2p (
  input  logic         clk,
  input  logic         write,
  input  logic [5:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic         read,
  input  logic [5:0]   raddr,
  output logic [63:0]  rdata
);

  // Both ports run on one clock. Read data is valid only in the cycle after
  // an enabled read, and a read of the word being written returns old data.
  fakeregfile_64x64 u_macro (
    .wclk       (clk),
    .wen_in     (write),
    .waddr_in   (waddr),
    .wdata_in   (wdata),
    .wmask_in   ({64{1'b1}}),
    .rclk       (clk),
    .ren_in     (read),
    .raddr_in   (raddr),
    .rdata_out  (rdata)
  );

endmodule
