// =============================================================================
// axi_master.sv    AXI4 master for reads, fills, write-backs and records
// =============================================================================

module axi_master
  import clone_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  // Walker descriptor reads
  input  logic                              walk_ar_valid,
  output logic                              walk_ar_ready,
  input  logic [47:0]                       walk_ar_addr,
  output logic                              walk_r_valid,
  input  logic                              walk_r_ready,

  // Bank fills
  input  logic [NUM_BANKS-1:0]              fill_ar_valid,
  output logic [NUM_BANKS-1:0]              fill_ar_ready,
  input  logic [NUM_BANKS-1:0][47:4]        fill_ar_addr,
  output logic [NUM_BANKS-1:0]              fill_r_valid,
  input  logic [NUM_BANKS-1:0]              fill_r_ready,

  // Read data broadcast
  output logic [127:0]                      read_data,
  output logic                              read_last,
  output logic                              read_error,

  // Bank write-backs
  input  logic [NUM_BANKS-1:0]              wb_valid,
  output logic [NUM_BANKS-1:0]              wb_ready,
  input  logic [NUM_BANKS-1:0][47:4]        wb_addr,
  input  logic [NUM_BANKS-1:0][127:0]       wb_data,
  output logic [NUM_BANKS-1:0]              wb_b_valid,

  // Record writes
  input  logic                              rec_aw_valid,
  output logic                              rec_aw_ready,
  input  logic [47:0]                       rec_aw_addr,
  input  logic [1:0]                        rec_aw_len,
  input  logic                              rec_w_valid,
  output logic                              rec_w_ready,
  input  logic [127:0]                      rec_w_data,
  input  logic                              rec_w_last,
  output logic                              rec_b_valid,

  // Write response broadcast and errors
  output logic                              write_error,
  output logic                              axi_error,

  // AXI4 write address
  output logic [3:0]                        axi_awid,
  output logic [47:0]                       axi_awaddr,
  output logic [7:0]                        axi_awlen,
  output logic                              axi_awvalid,
  input  logic                              axi_awready,

  // AXI4 write data
  output logic [127:0]                      axi_wdata,
  output logic [15:0]                       axi_wstrb,
  output logic                              axi_wlast,
  output logic                              axi_wvalid,
  input  logic                              axi_wready,

  // AXI4 write response
  input  logic [3:0]                        axi_bid,
  input  logic [1:0]                        axi_bresp,
  input  logic                              axi_bvalid,
  output logic                              axi_bready,

  // AXI4 read address
  output logic [3:0]                        axi_arid,
  output logic [47:0]                       axi_araddr,
  output logic [7:0]                        axi_arlen,
  output logic                              axi_arvalid,
  input  logic                              axi_arready,

  // AXI4 read data
  input  logic [3:0]                        axi_rid,
  input  logic [127:0]                      axi_rdata,
  input  logic [1:0]                        axi_rresp,
  input  logic                              axi_rlast,
  input  logic                              axi_rvalid,
  output logic                              axi_rready
);

  localparam int OUTSTANDING = 32;
  localparam int SOURCES     = NUM_BANKS + 1;
  localparam int PAIRS       = 4;
  localparam int ORDER_DEPTH = 8;

  typedef struct packed {
    logic [3:0]   id;
    logic [47:0]  addr;
    logic [7:0]   len;
  } address_t;

  // ===========================================================================
  // Read address: banks 0 to NUM_BANKS-1, walker last
  // ===========================================================================
  logic [SOURCES-1:0]  read_request;
  logic [SOURCES-1:0]  read_grant;
  logic                read_issue;
  logic                ar_in_ready;
  logic [5:0]          reads_outstanding;
  logic                read_retire;
  address_t            read_address;
  address_t            ar_out;

  assign read_request = {walk_ar_valid, fill_ar_valid};
  assign read_issue   = (read_request != '0) & ar_in_ready & (reads_outstanding != 6'(OUTSTANDING));

  round_robin_arbiter #(.COUNT(SOURCES)) u_read_arbiter (
    .clk      (clk),
    .rst      (rst),
    .request  (read_request),
    .advance  (read_issue),
    .grant    (read_grant)
  );

  assign fill_ar_ready = read_grant[NUM_BANKS-1:0] & {NUM_BANKS{read_issue}};
  assign walk_ar_ready = read_grant[NUM_BANKS] & read_issue;

  // One-hot address select
  always_comb begin
    read_address = '0;
    if (read_grant[NUM_BANKS]) begin
      read_address.id   = ID_WALKER;
      read_address.addr = walk_ar_addr;
      read_address.len  = 8'd3;
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (read_grant[b]) begin
        read_address.id   = 4'(b);
        read_address.addr = {fill_ar_addr[b], 4'd0};
      end
    end
  end

  skid_buffer #(.WIDTH($bits(address_t))) u_ar_buffer (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .in_valid     (read_issue),
    .in_ready     (ar_in_ready),
    .in_data      (read_address),
    .out_valid    (axi_arvalid),
    .out_ready    (axi_arready),
    .out_data     (ar_out)
  );

  assign axi_arid   = ar_out.id;
  assign axi_araddr = ar_out.addr;
  assign axi_arlen  = ar_out.len;

  // ===========================================================================
  // Read data, routed by ID
  // ===========================================================================
  typedef struct packed {
    logic [3:0]    id;
    logic          error;
    logic          last;
    logic [127:0]  data;
  } read_beat_t;

  read_beat_t  r_in;
  read_beat_t  r_out;
  logic        r_valid;
  logic        r_ready;
  logic        r_fire;
  logic        r_known;

  assign r_in.id    = axi_rid;
  assign r_in.error = axi_rresp[1];
  assign r_in.last  = axi_rlast;
  assign r_in.data  = axi_rdata;

  skid_buffer #(.WIDTH($bits(read_beat_t))) u_r_buffer (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .in_valid     (axi_rvalid),
    .in_ready     (axi_rready),
    .in_data      (r_in),
    .out_valid    (r_valid),
    .out_ready    (r_ready),
    .out_data     (r_out)
  );

  assign read_data  = r_out.data;
  assign read_last  = r_out.last;
  assign read_error = r_out.error;

  assign walk_r_valid = r_valid & (r_out.id == ID_WALKER);

  // Beats of an ID that nothing issued are taken and dropped
  always_comb begin
    r_known = r_out.id == ID_WALKER;
    r_ready = walk_r_ready;
    for (int b = 0; b < NUM_BANKS; b++) begin
      fill_r_valid[b] = r_valid & (r_out.id == 4'(b));
      if (r_out.id == 4'(b)) begin
        r_known = 1'b1;
        r_ready = fill_r_ready[b];
      end
    end
    if (~r_known) begin
      r_ready = 1'b1;
    end
  end

  assign r_fire      = r_valid & r_ready;
  assign read_retire = r_fire & r_out.last;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_outstanding <= '0;
    end else begin
      reads_outstanding <= reads_outstanding + read_issue - read_retire;
    end
  end

  // ===========================================================================
  // Write address: banks 0 to NUM_BANKS-1, records last
  // ===========================================================================
  logic [SOURCES-1:0]        write_request;
  logic [SOURCES-1:0]        write_grant;
  logic                      write_issue;
  logic                      aw_in_ready;
  logic [5:0]                writes_outstanding;
  logic                      write_retire;
  address_t                  write_address;
  address_t                  aw_out;
  logic                      pair_valid [PAIRS];
  logic [127:0]              pair_data [PAIRS];
  logic [PAIRS-1:0]          pair_load;
  logic [PAIRS-1:0]          pair_free;
  logic [NUM_BANKS-1:0]      bank_open;
  logic [ORDER_DEPTH-1:0][2:0] order_store;
  logic [2:0]                order_write;
  logic [2:0]                order_read;
  logic [3:0]                order_count;
  logic                      order_pop;
  logic [2:0]                order_source;

  // A bank competes only while its pair register is empty
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_open[b] = ~pair_valid[b / 2];
    end
  end

  assign write_request = {rec_aw_valid, wb_valid & bank_open};
  assign write_issue   = (write_request != '0) & aw_in_ready & (writes_outstanding != 6'(OUTSTANDING))
                       & (order_count != 4'(ORDER_DEPTH));

  round_robin_arbiter #(.COUNT(SOURCES)) u_write_arbiter (
    .clk      (clk),
    .rst      (rst),
    .request  (write_request),
    .advance  (write_issue),
    .grant    (write_grant)
  );

  assign wb_ready     = write_grant[NUM_BANKS-1:0] & {NUM_BANKS{write_issue}};
  assign rec_aw_ready = write_grant[NUM_BANKS] & write_issue;

  always_comb begin
    write_address      = '0;
    write_address.id   = ID_RECORD;
    write_address.addr = rec_aw_addr;
    write_address.len  = {6'd0, rec_aw_len};
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (write_grant[b]) begin
        write_address.id   = 4'(b);
        write_address.addr = {wb_addr[b], 4'd0};
        write_address.len  = 8'd0;
      end
    end
  end

  skid_buffer #(.WIDTH($bits(address_t))) u_aw_buffer (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .in_valid     (write_issue),
    .in_ready     (aw_in_ready),
    .in_data      (write_address),
    .out_valid    (axi_awvalid),
    .out_ready    (axi_awready),
    .out_data     (aw_out)
  );

  assign axi_awid   = aw_out.id;
  assign axi_awaddr = aw_out.addr;
  assign axi_awlen  = aw_out.len;

  // ===========================================================================
  // Write-back data: a register per bank pair, then a 4:1 select
  // ===========================================================================
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic          pair_clk;
    logic [127:0]  pair_slot;

    if (2 * p + 1 < NUM_BANKS) begin : g_two
      assign pair_load[p] = (wb_ready[2*p] | wb_ready[2*p+1]);

      clock_gate u_pair_gate (
        .clk          (clk),
        .enable       (pair_load[p]),
        .test_enable  (test_enable),
        .gated_clk    (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_slot <= wb_ready[2*p+1] ? wb_data[2*p+1] : wb_data[2*p];
      end

      assign pair_data[p] = pair_slot;
    end else if (2 * p < NUM_BANKS) begin : g_one
      assign pair_load[p] = wb_ready[2*p];

      clock_gate u_pair_gate (
        .clk          (clk),
        .enable       (pair_load[p]),
        .test_enable  (test_enable),
        .gated_clk    (pair_clk)
      );

      always_ff @(posedge pair_clk) begin
        pair_slot <= wb_data[2*p];
      end

      assign pair_data[p] = pair_slot;
    end else begin : g_none
      assign pair_load[p] = 1'b0;
      assign pair_data[p] = '0;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_valid[p] <= 1'b0;
      end else if (pair_load[p]) begin
        pair_valid[p] <= 1'b1;
      end else if (pair_free[p]) begin
        pair_valid[p] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Write data in address order
  // ===========================================================================
  // Order entries name a pair register (0 to 3) or the record port (4).
  localparam logic [2:0] ORDER_RECORD = 3'd4;

  typedef struct packed {
    logic          last;
    logic [127:0]  data;
  } write_beat_t;

  logic          order_push;
  logic [2:0]    order_next;
  logic          w_feed_valid;
  logic          w_in_ready;
  logic          w_fire;
  logic          w_out_valid;
  logic          w_out_ready;
  write_beat_t   w_feed;
  write_beat_t   w_out;

  assign order_push   = write_issue;
  assign order_next   = write_grant[NUM_BANKS] ? ORDER_RECORD : 3'(onehot_pair(write_grant[NUM_BANKS-1:0]));
  assign order_source = order_store[order_read];

  function automatic logic [1:0] onehot_pair(input logic [NUM_BANKS-1:0] grant);
    logic [1:0] pair;
    pair = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        pair = 2'(b / 2);
      end
    end
    return pair;
  endfunction

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_store[order_write] <= order_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + order_push;
      order_read  <= order_read + order_pop;
      order_count <= order_count + order_push - order_pop;
    end
  end

  always_comb begin
    w_feed_valid = 1'b0;
    w_feed.data  = pair_data[order_source[1:0]];
    w_feed.last  = 1'b1;
    if (order_count != '0) begin
      if (order_source == ORDER_RECORD) begin
        w_feed_valid = rec_w_valid;
        w_feed.data  = rec_w_data;
        w_feed.last  = rec_w_last;
      end else begin
        w_feed_valid = pair_valid[order_source[1:0]];
      end
    end
  end

  assign w_fire      = w_feed_valid & w_in_ready;
  assign rec_w_ready = (order_count != '0) & (order_source == ORDER_RECORD) & w_in_ready;
  assign order_pop   = w_fire & w_feed.last;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_free[p] = w_fire & (order_source == 3'(p));
    end
  end

  skid_buffer #(.WIDTH($bits(write_beat_t))) u_w_buffer (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .in_valid     (w_feed_valid),
    .in_ready     (w_in_ready),
    .in_data      (w_feed),
    .out_valid    (w_out_valid),
    .out_ready    (w_out_ready),
    .out_data     (w_out)
  );

  // Write data follows the addresses in their order and may lead them: a beat
  // is offered whatever axi_awready does (AMBA AXI4, write transaction
  // dependencies).
  assign axi_wvalid  = w_out_valid;
  assign w_out_ready = axi_wready;

  assign axi_wdata = w_out.data;
  assign axi_wlast = w_out.last;
  assign axi_wstrb = 16'hFFFF;

  // ===========================================================================
  // Write responses, routed by ID
  // ===========================================================================
  // Responses are always taken, so they pass a plain register stage. A skid
  // register could never fill, and axi_bready stays high outside reset.
  typedef struct packed {
    logic [3:0]  id;
    logic        error;
  } response_t;

  response_t  b_in;
  response_t  b_out;
  logic       b_valid;
  logic       b_clk;

  assign axi_bready  = 1'b1;
  assign b_in.id     = axi_bid;
  assign b_in.error  = axi_bresp[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= axi_bvalid;
    end
  end

  clock_gate u_b_gate (
    .clk          (clk),
    .enable       (axi_bvalid),
    .test_enable  (test_enable),
    .gated_clk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_out <= b_in;
  end

  assign rec_b_valid  = b_valid & (b_out.id == ID_RECORD);
  assign write_error  = b_out.error;
  assign write_retire = b_valid;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      wb_b_valid[b] = b_valid & (b_out.id == 4'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_outstanding <= '0;
    end else begin
      writes_outstanding <= writes_outstanding + write_issue - write_retire;
    end
  end

  // ===========================================================================
  // Error pulse
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= (r_fire & r_out.error) | (b_valid & b_out.error);
    end
  end

endmodule
