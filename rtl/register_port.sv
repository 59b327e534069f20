// =============================================================================
// register_port.sv    Register port side of the register crossing
// =============================================================================

module register_port (
  input  logic          clk,
  input  logic          rst,
  input  logic          run,

  // Register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // Crossing to the core domain
  output logic          xfer_req,
  output logic          xfer_write,
  output logic [5:0]    xfer_addr,
  output logic [31:0]   xfer_wdata,
  input  logic          xfer_ack,
  input  logic [31:0]   xfer_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE    = 2'd0,
    PORT_REQUEST = 2'd1,
    PORT_RELEASE = 2'd2
  } port_state_t;

  port_state_t  state;
  logic         request_input;
  logic         ack_sync;
  logic         start;

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk  (clk),
    .d    (xfer_ack),
    .q    (ack_sync)
  );

  // A new access waits until the core side has dropped its acknowledge, also
  // right after a reset of this side. The release state lasts at least two
  // cycles, so the registered request seen in idle was sampled after the
  // cycle of reg_ack and never belongs to the access just ended. run is the
  // synchronized reset pin, low from the edge after the first one that
  // samples the pin low; a request sampled at or after that edge starts only
  // once the domain has left reset, with the fields sampled with it.
  assign start = (state == PORT_IDLE) & request_input & ~ack_sync & run;

  // Handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= PORT_IDLE;
      request_input <= 1'b0;
      xfer_req      <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      request_input <= reg_req;
      reg_ack       <= 1'b0;
      case (state)
        PORT_IDLE: begin
          if (start) begin
            xfer_req <= 1'b1;
            state    <= PORT_REQUEST;
          end
        end
        PORT_REQUEST: begin
          if (ack_sync) begin
            xfer_req <= 1'b0;
            reg_ack  <= 1'b1;
            state    <= PORT_RELEASE;
          end
        end
        default: begin
          if (~ack_sync & ~reg_ack) begin
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Access fields, sampled from the pins at the same edge as the request and
  // held from the start of the access until the core side acknowledges it.
  always_ff @(posedge clk) begin
    if ((state != PORT_REQUEST) & ~start) begin
      xfer_write <= reg_write;
      xfer_addr  <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // Read data, sampled once the acknowledge is synchronized
  always_ff @(posedge clk) begin
    if ((state == PORT_REQUEST) & ack_sync) begin
      reg_rdata <= xfer_rdata;
    end
  end

endmodule
