// =============================================================================
// clone_engine.sv    Clone engine top level
// =============================================================================

module clone_engine
  import clone_pkg::*;
#(
  parameter int NUM_BANKS = 6
) (
  // Clocks and resets
  input  logic          clk_core,
  input  logic          clk_reg,
  input  logic          rst_core_n,
  input  logic          rst_reg_n,

  // Clone requests
  input  logic          clone_req_valid,
  output logic          clone_req_ready,
  input  logic [127:0]  clone_req_data,

  // Completions
  output logic          clone_cpl_valid,
  input  logic          clone_cpl_ready,
  output logic [31:0]   clone_cpl_data,

  // Register port
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [5:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  // AXI4 master, write address
  output logic [3:0]    axi_awid,
  output logic [47:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_awvalid,
  input  logic          axi_awready,

  // AXI4 master, write data
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  output logic          axi_wvalid,
  input  logic          axi_wready,

  // AXI4 master, write response
  input  logic [3:0]    axi_bid,
  input  logic [1:0]    axi_bresp,
  input  logic          axi_bvalid,
  output logic          axi_bready,

  // AXI4 master, read address
  output logic [3:0]    axi_arid,
  output logic [47:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  output logic          axi_arvalid,
  input  logic          axi_arready,

  // AXI4 master, read data
  input  logic [3:0]    axi_rid,
  input  logic [127:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,
  input  logic          axi_rvalid,
  output logic          axi_rready,

  // Copy descriptors
  output logic          copy_valid,
  input  logic          copy_ready,
  output logic [127:0]  copy_data,

  // Scan
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_run;
  logic core_rst;
  logic reg_run;
  logic reg_rst;
  logic axi_run;

  // Both edges of each reset pass two flops, so port gates never change
  // between clock edges. Only the AXI gates assert at once, because the
  // fabric side of the link resets on the same pin.
  sync_2ff #(.WIDTH(1)) u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_run)
  );

  sync_2ff #(.WIDTH(1)) u_reg_reset_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (reg_run)
  );

  reset_sync u_axi_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (axi_run)
  );

  always_ff @(posedge clk_core) begin
    core_rst <= ~core_run;
  end

  always_ff @(posedge clk_reg) begin
    reg_rst <= ~reg_run;
  end

  // ---------------------------------------------------------------------------
  // Register port and register file
  // ---------------------------------------------------------------------------
  logic          xfer_req;
  logic          xfer_write;
  logic [5:0]    xfer_addr;
  logic [31:0]   xfer_wdata;
  logic          xfer_ack;
  logic [31:0]   xfer_rdata;
  logic          port_reg_ack;

  register_port u_register_port (
    .clk         (clk_reg),
    .rst         (reg_rst),
    .run         (reg_run),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (port_reg_ack),
    .reg_rdata   (reg_rdata),
    .xfer_req    (xfer_req),
    .xfer_write  (xfer_write),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .xfer_ack    (xfer_ack),
    .xfer_rdata  (xfer_rdata)
  );

  assign reg_ack = port_reg_ack & reg_run;

  logic [47:3]   cfg_map_base;
  logic [4:0]    cfg_map_shift;
  logic [47:4]   cfg_refcount_base;
  logic [47:6]   cfg_ring_base;
  logic [3:0]    cfg_ring_size_log2;
  logic [15:0]   cfg_ring_consume;
  logic [15:0]   ring_produce;
  logic          cmd_invalidate;
  logic          engine_error;
  logic          intake_hold;
  logic          flush_start;
  logic          axi_error;
  logic          intake_empty;
  logic          walker_idle;
  logic          commit_idle;
  logic [NUM_BANKS-1:0]         bank_idle;
  logic [NUM_BANKS-1:0]         bank_flush_done;
  logic [NUM_BANKS-1:0]         wb_error_valid;
  logic [NUM_BANKS-1:0][47:4]   wb_error_addr;
  logic [NUM_BANKS-1:0][127:0]  wb_error_data;

  register_file #(.NUM_BANKS(NUM_BANKS)) u_register_file (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .xfer_req            (xfer_req),
    .xfer_write          (xfer_write),
    .xfer_addr           (xfer_addr),
    .xfer_wdata          (xfer_wdata),
    .xfer_ack            (xfer_ack),
    .xfer_rdata          (xfer_rdata),
    .cfg_map_base        (cfg_map_base),
    .cfg_map_shift       (cfg_map_shift),
    .cfg_refcount_base   (cfg_refcount_base),
    .cfg_ring_base       (cfg_ring_base),
    .cfg_ring_size_log2  (cfg_ring_size_log2),
    .cfg_ring_consume    (cfg_ring_consume),
    .ring_produce        (ring_produce),
    .cmd_invalidate      (cmd_invalidate),
    .engine_error        (engine_error),
    .intake_hold         (intake_hold),
    .flush_start         (flush_start),
    .axi_error           (axi_error),
    .intake_empty        (intake_empty),
    .walker_idle         (walker_idle),
    .commit_idle         (commit_idle),
    .bank_idle           (bank_idle),
    .bank_flush_done     (bank_flush_done),
    .wb_error_valid      (wb_error_valid),
    .wb_error_addr       (wb_error_addr),
    .wb_error_data       (wb_error_data)
  );

  // ---------------------------------------------------------------------------
  // Intake
  // ---------------------------------------------------------------------------
  logic             intake_valid;
  logic             intake_ready;
  intake_request_t  intake_request;
  logic             port_req_ready;

  intake u_intake (
    .clk              (clk_core),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .clone_req_valid  (clone_req_valid & core_run),
    .clone_req_ready  (port_req_ready),
    .clone_req_data   (clone_req_data),
    .cfg_map_shift    (cfg_map_shift),
    .engine_error     (engine_error),
    .hold             (intake_hold),
    .out_valid        (intake_valid),
    .out_ready        (intake_ready),
    .out_request      (intake_request),
    .empty            (intake_empty)
  );

  assign clone_req_ready = port_req_ready & core_run;

  // ---------------------------------------------------------------------------
  // Extent walker
  // ---------------------------------------------------------------------------
  logic             header_valid;
  logic             header_ready;
  request_header_t  header;
  logic             piece_valid;
  logic             piece_ready;
  piece_t           piece;
  logic [ENTRY_BITS-1:0] piece_entry;
  logic [LANES-1:0] lane_valid;
  line_update_t [LANES-1:0] lane_update;
  logic             lane_ready;
  logic             walk_ar_valid;
  logic             walk_ar_ready;
  logic [47:0]      walk_ar_addr;
  logic             walk_r_valid;
  logic             walk_r_ready;
  logic [127:0]     read_data;
  logic             read_last;
  logic             read_error;

  extent_walker #(.NUM_BANKS(NUM_BANKS)) u_extent_walker (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .in_valid        (intake_valid),
    .in_ready        (intake_ready),
    .in_request      (intake_request),
    .cfg_map_base    (cfg_map_base),
    .cfg_map_shift   (cfg_map_shift),
    .cmd_invalidate  (cmd_invalidate),
    .engine_error    (engine_error),
    .header_valid    (header_valid),
    .header_ready    (header_ready),
    .header          (header),
    .piece_valid     (piece_valid),
    .piece_ready     (piece_ready),
    .piece           (piece),
    .piece_entry     (piece_entry),
    .lane_valid      (lane_valid),
    .lane_update     (lane_update),
    .lane_ready      (lane_ready),
    .ar_valid        (walk_ar_valid),
    .ar_ready        (walk_ar_ready),
    .ar_addr         (walk_ar_addr),
    .r_valid         (walk_r_valid),
    .r_ready         (walk_r_ready),
    .r_data          (read_data),
    .r_last          (read_last),
    .r_error         (read_error),
    .idle            (walker_idle)
  );

  // ---------------------------------------------------------------------------
  // Lane crossbar
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]                bank_in_valid;
  line_update_t [NUM_BANKS-1:0]        bank_in_update;
  logic [NUM_BANKS-1:0]                bank_credit;
  logic [NUM_BANKS-1:0]                bank_ret_valid;
  line_return_t [NUM_BANKS-1:0]        bank_ret;
  logic [NUM_BANKS-1:0]                commit_ret_valid;
  line_return_t [NUM_BANKS-1:0]        commit_ret;

  lane_crossbar #(.NUM_BANKS(NUM_BANKS)) u_lane_crossbar (
    .clk               (clk_core),
    .rst               (core_rst),
    .test_enable       (scan_en),
    .lane_valid        (lane_valid),
    .lane_update       (lane_update),
    .lane_ready        (lane_ready),
    .bank_valid        (bank_in_valid),
    .bank_update       (bank_in_update),
    .bank_credit       (bank_credit),
    .bank_ret_valid    (bank_ret_valid),
    .bank_ret          (bank_ret),
    .commit_ret_valid  (commit_ret_valid),
    .commit_ret        (commit_ret)
  );

  // ---------------------------------------------------------------------------
  // Refcount banks
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]         fill_ar_valid;
  logic [NUM_BANKS-1:0]         fill_ar_ready;
  logic [NUM_BANKS-1:0][47:4]   fill_ar_addr;
  logic [NUM_BANKS-1:0]         fill_r_valid;
  logic [NUM_BANKS-1:0]         fill_r_ready;
  logic [NUM_BANKS-1:0]         wb_valid;
  logic [NUM_BANKS-1:0]         wb_ready;
  logic [NUM_BANKS-1:0][47:4]   wb_addr;
  logic [NUM_BANKS-1:0][127:0]  wb_data;
  logic [NUM_BANKS-1:0]         wb_b_valid;
  logic                         write_error;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    refcount_bank #(.NUM_BANKS(NUM_BANKS), .BANK(bank)) u_refcount_bank (
      .clk                (clk_core),
      .rst                (core_rst),
      .test_enable        (scan_en),
      .in_valid           (bank_in_valid[bank]),
      .in_update          (bank_in_update[bank]),
      .credit             (bank_credit[bank]),
      .ret_valid          (bank_ret_valid[bank]),
      .ret                (bank_ret[bank]),
      .cfg_refcount_base  (cfg_refcount_base),
      .flush_start        (flush_start),
      .flush_done         (bank_flush_done[bank]),
      .idle               (bank_idle[bank]),
      .fill_valid         (fill_ar_valid[bank]),
      .fill_ready         (fill_ar_ready[bank]),
      .fill_addr          (fill_ar_addr[bank]),
      .r_valid            (fill_r_valid[bank]),
      .r_ready            (fill_r_ready[bank]),
      .r_data             (read_data),
      .r_error            (read_error),
      .wb_valid           (wb_valid[bank]),
      .wb_ready           (wb_ready[bank]),
      .wb_addr            (wb_addr[bank]),
      .wb_data            (wb_data[bank]),
      .b_valid            (wb_b_valid[bank]),
      .b_error            (write_error),
      .wb_error_valid     (wb_error_valid[bank]),
      .wb_error_addr      (wb_error_addr[bank]),
      .wb_error_data      (wb_error_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Commit unit and copy queue
  // ---------------------------------------------------------------------------
  logic          rec_aw_valid;
  logic          rec_aw_ready;
  logic [47:0]   rec_aw_addr;
  logic [1:0]    rec_aw_len;
  logic          rec_w_valid;
  logic          rec_w_ready;
  logic [127:0]  rec_w_data;
  logic          rec_w_last;
  logic          rec_b_valid;
  logic          copy_enq_valid;
  logic          copy_enq_ready;
  logic [127:0]  copy_enq_data;
  logic          port_cpl_valid;
  logic          port_copy_valid;

  commit_unit #(.NUM_BANKS(NUM_BANKS)) u_commit_unit (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .test_enable         (scan_en),
    .header_valid        (header_valid),
    .header_ready        (header_ready),
    .header              (header),
    .piece_valid         (piece_valid),
    .piece_ready         (piece_ready),
    .piece               (piece),
    .piece_entry         (piece_entry),
    .ret_valid           (commit_ret_valid),
    .ret                 (commit_ret),
    .cfg_ring_base       (cfg_ring_base),
    .cfg_ring_size_log2  (cfg_ring_size_log2),
    .cfg_ring_consume    (cfg_ring_consume),
    .ring_produce        (ring_produce),
    .engine_error        (engine_error),
    .aw_valid            (rec_aw_valid),
    .aw_ready            (rec_aw_ready),
    .aw_addr             (rec_aw_addr),
    .aw_len              (rec_aw_len),
    .w_valid             (rec_w_valid),
    .w_ready             (rec_w_ready),
    .w_data              (rec_w_data),
    .w_last              (rec_w_last),
    .b_valid             (rec_b_valid),
    .b_error             (write_error),
    .copy_valid          (copy_enq_valid),
    .copy_ready          (copy_enq_ready),
    .copy_data           (copy_enq_data),
    .cpl_valid           (port_cpl_valid),
    .cpl_ready           (clone_cpl_ready & core_run),
    .cpl_data            (clone_cpl_data),
    .idle                (commit_idle)
  );

  assign clone_cpl_valid = port_cpl_valid & core_run;

  copy_queue u_copy_queue (
    .clk          (clk_core),
    .rst          (core_rst),
    .test_enable  (scan_en),
    .in_valid     (copy_enq_valid),
    .in_ready     (copy_enq_ready),
    .in_data      (copy_enq_data),
    .out_valid    (port_copy_valid),
    .out_ready    (copy_ready & core_run),
    .out_data     (copy_data)
  );

  assign copy_valid = port_copy_valid & core_run;

  // ---------------------------------------------------------------------------
  // AXI4 master
  // ---------------------------------------------------------------------------
  logic          port_awvalid;
  logic          port_wvalid;
  logic          port_bready;
  logic          port_arvalid;
  logic          port_rready;

  axi_master #(.NUM_BANKS(NUM_BANKS)) u_axi_master (
    .clk             (clk_core),
    .rst             (core_rst),
    .test_enable     (scan_en),
    .walk_ar_valid   (walk_ar_valid),
    .walk_ar_ready   (walk_ar_ready),
    .walk_ar_addr    (walk_ar_addr),
    .walk_r_valid    (walk_r_valid),
    .walk_r_ready    (walk_r_ready),
    .fill_ar_valid   (fill_ar_valid),
    .fill_ar_ready   (fill_ar_ready),
    .fill_ar_addr    (fill_ar_addr),
    .fill_r_valid    (fill_r_valid),
    .fill_r_ready    (fill_r_ready),
    .read_data       (read_data),
    .read_last       (read_last),
    .read_error      (read_error),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_addr         (wb_addr),
    .wb_data         (wb_data),
    .wb_b_valid      (wb_b_valid),
    .rec_aw_valid    (rec_aw_valid),
    .rec_aw_ready    (rec_aw_ready),
    .rec_aw_addr     (rec_aw_addr),
    .rec_aw_len      (rec_aw_len),
    .rec_w_valid     (rec_w_valid),
    .rec_w_ready     (rec_w_ready),
    .rec_w_data      (rec_w_data),
    .rec_w_last      (rec_w_last),
    .rec_b_valid     (rec_b_valid),
    .write_error     (write_error),
    .axi_error       (axi_error),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awvalid     (port_awvalid),
    .axi_awready     (axi_awready & axi_run),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (port_wvalid),
    .axi_wready      (axi_wready & axi_run),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid & axi_run),
    .axi_bready      (port_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arvalid     (port_arvalid),
    .axi_arready     (axi_arready & axi_run),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid & axi_run),
    .axi_rready      (port_rready)
  );

  assign axi_awvalid = port_awvalid & axi_run;
  assign axi_wvalid  = port_wvalid & axi_run;
  assign axi_bready  = port_bready & axi_run;
  assign axi_arvalid = port_arvalid & axi_run;
  assign axi_rready  = port_rready & axi_run;

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched in the layout database; the outputs are tied here.
  assign scan_out = '0;

endmodule
