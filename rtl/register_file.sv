// =============================================================================
// register_file.sv    Core-side registers, commands and error capture
// =============================================================================

module register_file #(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  // Crossing from the register port
  input  logic                          xfer_req,
  input  logic                          xfer_write,
  input  logic [5:0]                    xfer_addr,
  input  logic [31:0]                   xfer_wdata,
  output logic                          xfer_ack,
  output logic [31:0]                   xfer_rdata,

  // Configuration
  output logic [47:3]                   cfg_map_base,
  output logic [4:0]                    cfg_map_shift,
  output logic [47:4]                   cfg_refcount_base,
  output logic [47:6]                   cfg_ring_base,
  output logic [3:0]                    cfg_ring_size_log2,
  output logic [15:0]                   cfg_ring_consume,
  input  logic [15:0]                   ring_produce,

  // Commands and state
  output logic                          cmd_invalidate,
  output logic                          engine_error,
  output logic                          intake_hold,
  output logic                          flush_start,
  input  logic                          axi_error,
  input  logic                          intake_empty,
  input  logic                          walker_idle,
  input  logic                          commit_idle,
  input  logic [NUM_BANKS-1:0]          bank_idle,
  input  logic [NUM_BANKS-1:0]          bank_flush_done,

  // Failed write-backs
  input  logic [NUM_BANKS-1:0]          wb_error_valid,
  input  logic [NUM_BANKS-1:0][47:4]    wb_error_addr,
  input  logic [NUM_BANKS-1:0][127:0]   wb_error_data
);

  // ===========================================================================
  // Register addresses
  // ===========================================================================
  localparam logic [5:0] ADDR_IDENT         = 6'h00;
  localparam logic [5:0] ADDR_CONFIG        = 6'h01;
  localparam logic [5:0] ADDR_COMMAND       = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_MAP_LO        = 6'h04;
  localparam logic [5:0] ADDR_MAP_HI        = 6'h05;
  localparam logic [5:0] ADDR_MAP_SHIFT     = 6'h06;
  localparam logic [5:0] ADDR_REFCOUNT_LO   = 6'h07;
  localparam logic [5:0] ADDR_REFCOUNT_HI   = 6'h08;
  localparam logic [5:0] ADDR_RING_LO       = 6'h09;
  localparam logic [5:0] ADDR_RING_HI       = 6'h0A;
  localparam logic [5:0] ADDR_RING_SIZE     = 6'h0B;
  localparam logic [5:0] ADDR_RING_PRODUCE  = 6'h0C;
  localparam logic [5:0] ADDR_RING_CONSUME  = 6'h0D;
  localparam logic [5:0] ADDR_WB_ADDR_LO    = 6'h0E;
  localparam logic [5:0] ADDR_WB_ADDR_HI    = 6'h0F;
  localparam logic [5:0] ADDR_WB_DATA0      = 6'h10;
  localparam logic [5:0] ADDR_WB_DATA1      = 6'h11;
  localparam logic [5:0] ADDR_WB_DATA2      = 6'h12;
  localparam logic [5:0] ADDR_WB_DATA3      = 6'h13;

  localparam logic [31:0] IDENT = 32'h434C_4E01;

  // ===========================================================================
  // Crossing
  // ===========================================================================
  logic        request_sync;
  logic        access;
  logic        write_access;
  logic [3:0]  wake_count;
  logic        awake;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk  (clk),
    .d    (xfer_req),
    .q    (request_sync)
  );

  // After a reset the request is ignored for 15 cycles. A request that the
  // port dropped just before or during the reset is still high at the
  // synchronizer for up to three clk_reg cycles, and must not be taken as a
  // new access, or its late acknowledge would end the port's next access.
  always_ff @(posedge clk) begin
    if (rst) begin
      wake_count <= '0;
    end else if (~awake) begin
      wake_count <= wake_count + 1'b1;
    end
  end

  assign awake = wake_count == 4'd15;

  // The port holds write, address and data stable while its request is high,
  // so they are sampled here directly, once the request is synchronized.
  assign access       = request_sync & ~xfer_ack & awake;
  assign write_access = access & xfer_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_ack <= 1'b0;
    end else if (access) begin
      xfer_ack <= 1'b1;
    end else if (~request_sync) begin
      xfer_ack <= 1'b0;
    end
  end

  // ===========================================================================
  // Writes
  // ===========================================================================
  logic         write_command;
  logic         command_flush;
  logic         command_clear;
  logic [47:6]  map_base;
  logic [4:0]   shift_value;
  logic [3:0]   size_value;

  assign write_command = write_access & (xfer_addr == ADDR_COMMAND);
  assign command_clear = write_command & xfer_wdata[2];
  assign command_flush = write_command & xfer_wdata[1];
  assign shift_value   = xfer_wdata[4:0];
  assign cfg_map_base  = {map_base, 3'd0};
  assign size_value    = xfer_wdata[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      map_base           <= '0;
      cfg_map_shift      <= 5'd16;
      cfg_refcount_base  <= '0;
      cfg_ring_base      <= '0;
      cfg_ring_size_log2 <= 4'd2;
      cfg_ring_consume   <= '0;
    end else if (write_access) begin
      case (xfer_addr)
        ADDR_MAP_LO:       map_base[31:6]          <= xfer_wdata[31:6];
        ADDR_MAP_HI:       map_base[47:32]         <= xfer_wdata[15:0];
        ADDR_REFCOUNT_LO:  cfg_refcount_base[31:4] <= xfer_wdata[31:4];
        ADDR_REFCOUNT_HI:  cfg_refcount_base[47:32] <= xfer_wdata[15:0];
        ADDR_RING_LO:      cfg_ring_base[31:6]     <= xfer_wdata[31:6];
        ADDR_RING_HI:      cfg_ring_base[47:32]    <= xfer_wdata[15:0];
        ADDR_RING_CONSUME: cfg_ring_consume        <= xfer_wdata[15:0];
        ADDR_MAP_SHIFT: begin
          if (shift_value < 5'd16) begin
            cfg_map_shift <= 5'd16;
          end else if (shift_value > 5'd28) begin
            cfg_map_shift <= 5'd28;
          end else begin
            cfg_map_shift <= shift_value;
          end
        end
        ADDR_RING_SIZE: begin
          if (size_value < 4'd2) begin
            cfg_ring_size_log2 <= 4'd2;
          end else begin
            cfg_ring_size_log2 <= size_value;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ===========================================================================
  // Commands and errors
  // ===========================================================================
  logic                  wb_error;
  logic                  wb_capture;
  logic [47:4]           wb_capture_addr;
  logic [127:0]          wb_capture_data;
  logic [47:4]           wb_saved_addr;
  logic [127:0]          wb_saved_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_invalidate <= 1'b0;
      engine_error   <= 1'b0;
    end else begin
      cmd_invalidate <= write_command & xfer_wdata[0];
      engine_error   <= (engine_error & ~command_clear) | axi_error;
    end
  end

  // First failed write-back, lowest bank first. A clear and a new failure in
  // one cycle keep the new failure.
  assign wb_capture = (wb_error_valid != '0) & (~wb_error | command_clear);

  always_comb begin
    wb_capture_addr = '0;
    wb_capture_data = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (wb_error_valid[b]) begin
        wb_capture_addr = wb_error_addr[b];
        wb_capture_data = wb_error_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_error      <= 1'b0;
      wb_saved_addr <= '0;
      wb_saved_data <= '0;
    end else begin
      if (wb_capture) begin
        wb_error      <= 1'b1;
        wb_saved_addr <= wb_capture_addr;
        wb_saved_data <= wb_capture_data;
      end else if (command_clear) begin
        wb_error <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Flush
  // ===========================================================================
  typedef enum logic [1:0] {
    FLUSH_IDLE = 2'd0,
    FLUSH_WAIT = 2'd1,
    FLUSH_BANK = 2'd2
  } flush_state_t;

  flush_state_t          flush_state;
  logic [1:0]            flush_settle;
  logic                  all_idle;
  logic [NUM_BANKS-1:0]  flush_seen_low;
  logic                  flush_busy;

  // The settle count lets the hold reach the walker and the idle flags catch
  // up before the banks are started.
  always_ff @(posedge clk) begin
    if (rst) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= walker_idle & commit_idle & (&bank_idle);
    end
  end

  // A bank has finished once its done flag has been low and is high again
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state    <= FLUSH_IDLE;
      flush_settle   <= '0;
      flush_seen_low <= '0;
      flush_start    <= 1'b0;
    end else begin
      flush_start <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          flush_settle <= '0;
          if (command_flush) begin
            flush_state <= FLUSH_WAIT;
          end
        end
        FLUSH_WAIT: begin
          if (flush_settle != 2'd3) begin
            flush_settle <= flush_settle + 1'b1;
          end else if (all_idle) begin
            flush_start    <= 1'b1;
            flush_seen_low <= '0;
            flush_state    <= FLUSH_BANK;
          end
        end
        default: begin
          flush_seen_low <= flush_seen_low | ~bank_flush_done;
          if (&(flush_seen_low & bank_flush_done)) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy  = flush_state != FLUSH_IDLE;
  assign intake_hold = flush_busy;

  // ===========================================================================
  // Status
  // ===========================================================================
  logic         status_idle;
  logic         ring_full;
  logic [15:0]  ring_used;
  logic [31:0]  status_word;

  assign ring_used = ring_produce - cfg_ring_consume;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b1;
      ring_full   <= 1'b0;
    end else begin
      status_idle <= intake_empty & walker_idle & commit_idle & (&bank_idle);
      ring_full   <= {1'b0, ring_used} == (17'd1 << cfg_ring_size_log2);
    end
  end

  assign status_word = {27'd0, ring_full, wb_error, status_idle, flush_busy, engine_error};

  // ===========================================================================
  // Reads
  // ===========================================================================
  logic [31:0] read_value;

  always_comb begin
    case (xfer_addr)
      ADDR_IDENT:        read_value = IDENT;
      ADDR_CONFIG:       read_value = 32'(NUM_BANKS);
      ADDR_STATUS:       read_value = status_word;
      ADDR_MAP_LO:       read_value = {map_base[31:6], 6'd0};
      ADDR_MAP_HI:       read_value = {16'd0, map_base[47:32]};
      ADDR_MAP_SHIFT:    read_value = {27'd0, cfg_map_shift};
      ADDR_REFCOUNT_LO:  read_value = {cfg_refcount_base[31:4], 4'd0};
      ADDR_REFCOUNT_HI:  read_value = {16'd0, cfg_refcount_base[47:32]};
      ADDR_RING_LO:      read_value = {cfg_ring_base[31:6], 6'd0};
      ADDR_RING_HI:      read_value = {16'd0, cfg_ring_base[47:32]};
      ADDR_RING_SIZE:    read_value = {28'd0, cfg_ring_size_log2};
      ADDR_RING_PRODUCE: read_value = {16'd0, ring_produce};
      ADDR_RING_CONSUME: read_value = {16'd0, cfg_ring_consume};
      ADDR_WB_ADDR_LO:   read_value = {wb_saved_addr[31:4], 4'd0};
      ADDR_WB_ADDR_HI:   read_value = {16'd0, wb_saved_addr[47:32]};
      ADDR_WB_DATA0:     read_value = wb_saved_data[31:0];
      ADDR_WB_DATA1:     read_value = wb_saved_data[63:32];
      ADDR_WB_DATA2:     read_value = wb_saved_data[95:64];
      ADDR_WB_DATA3:     read_value = wb_saved_data[127:96];
      default:           read_value = '0;
    endcase
  end

  // Read data is not reset. The port may sample it after a core reset that
  // followed the access, and must then still see the value read.
  always_ff @(posedge clk) begin
    if (access) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
