// =============================================================================
// commit_unit.sv    Piece retirement, records, copies and completions
// =============================================================================

module commit_unit
  import clone_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // Request headers
  input  logic                          header_valid,
  output logic                          header_ready,
  input  request_header_t               header,

  // Pieces
  input  logic                          piece_valid,
  output logic                          piece_ready,
  input  piece_t                        piece,
  output logic [ENTRY_BITS-1:0]         piece_entry,

  // Line returns
  input  logic [NUM_BANKS-1:0]          ret_valid,
  input  line_return_t [NUM_BANKS-1:0]  ret,

  // Ring
  input  logic [47:6]                   cfg_ring_base,
  input  logic [3:0]                    cfg_ring_size_log2,
  input  logic [15:0]                   cfg_ring_consume,
  output logic [15:0]                   ring_produce,
  input  logic                          engine_error,

  // Record writes
  output logic                          aw_valid,
  input  logic                          aw_ready,
  output logic [47:0]                   aw_addr,
  output logic [1:0]                    aw_len,
  output logic                          w_valid,
  input  logic                          w_ready,
  output logic [127:0]                  w_data,
  output logic                          w_last,
  input  logic                          b_valid,
  input  logic                          b_error,

  // Copy descriptors
  output logic                          copy_valid,
  input  logic                          copy_ready,
  output logic [127:0]                  copy_data,

  // Completions
  output logic                          cpl_valid,
  input  logic                          cpl_ready,
  output logic [31:0]                   cpl_data,

  output logic                          idle
);

  localparam int  REQUESTS   = 4;
  localparam int  TOKENS     = 8;
  localparam int  RECORDS    = 8;
  localparam int  BURSTS     = 32;
  localparam int  LINES      = 9;
  localparam bit  HIGH_SLOTS = NUM_BANKS < 8;
  localparam int  HIGH_LINES = LINES - NUM_BANKS;
  localparam int  GROUPS     = 3;

  // Slot group of a bank for lines NUM_BANKS to 8. These lines lie in three
  // (six banks) or two (seven banks) consecutive banks, whose groups always
  // differ, so the banks of a group can share one slot per entry.
  function automatic int high_group(input int bank);
    if ((bank == NUM_BANKS - 1) && (NUM_BANKS % GROUPS != 0)) begin
      return 1;
    end
    return bank % GROUPS;
  endfunction

  // ===========================================================================
  // Types
  // ===========================================================================

  // Piece as kept in its entry; the line count lives in the pending bits
  typedef struct packed {
    logic                  last_piece;
    logic                  copy;
    logic                  empty;
    logic [21:0]           offset;
    logic [PHYS_BITS-1:0]  physical;
    logic [6:0]            blocks;
  } entry_t;

  typedef enum logic [1:0] {
    ITEM_RECORD = 2'd0,
    ITEM_COPY   = 2'd1,
    ITEM_MORE   = 2'd2,
    ITEM_FINAL  = 2'd3
  } item_kind_t;

  // One record, descriptor or completion on its way to the outputs
  typedef struct packed {
    item_kind_t            kind;
    logic                  body;
    logic                  whole;
    logic [23:0]           addend;
    logic [1:0]            length;
    logic [6:0]            run_start;
    logic [6:0]            run_end;
    logic [PHYS_BITS-1:0]  physical;
    logic [11:0]           copies;
    logic [3:0]            status;
    logic [3:0]            tag;
    logic [SEQ_BITS-1:0]   seq;
  } item_t;

  typedef struct packed {
    logic                  final_token;
    logic [3:0]            tag;
    completion_t           completion;
  } token_t;

  typedef enum logic [1:0] {
    WALK_START = 2'd0,
    WALK_PIECE = 2'd1,
    WALK_TAIL  = 2'd2,
    WALK_END   = 2'd3
  } walk_state_t;

  // ===========================================================================
  // Request queue
  // ===========================================================================
  logic [$bits(request_header_t)-1:0]  request_store [REQUESTS];
  logic [1:0]                      request_write;
  logic [REQUESTS-1:0]             request_select;
  logic [2:0]                      request_count;
  logic                            request_push;
  logic                            request_pop;
  request_header_t                 current;

  assign header_ready = request_count != 3'(REQUESTS);
  assign request_push = header_valid & header_ready;

  for (genvar r = 0; r < REQUESTS; r++) begin : g_request
    logic                                request_load;
    logic                                request_clk;
    logic [$bits(request_header_t)-1:0]  request_slot;

    assign request_load = request_push & (request_write == r);

    clock_gate u_request_gate (
      .clk          (clk),
      .enable       (request_load),
      .test_enable  (test_enable),
      .gated_clk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_slot <= header;
    end

    assign request_store[r] = request_slot;
  end

  // Oldest request
  always_comb begin
    current = '0;
    for (int r = 0; r < REQUESTS; r++) begin
      current = current | (request_store[r] & {$bits(request_header_t){request_select[r]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write  <= '0;
      request_select <= REQUESTS'(1);
      request_count  <= '0;
    end else begin
      request_write <= request_write + request_push;
      if (request_pop) begin
        request_select <= {request_select[REQUESTS-2:0], request_select[REQUESTS-1]};
      end
      request_count <= request_count + request_push - request_pop;
    end
  end

  // ===========================================================================
  // Piece entries
  // ===========================================================================
  entry_t                                       entry_store [ENTRIES];
  logic [ENTRY_BITS-1:0]                        entry_tail;
  logic [ENTRIES-1:0]                           head_select;
  logic [ENTRY_BITS:0]                          entry_count;
  logic                                         piece_push;
  logic [3:0]                                   piece_lines;
  entry_t                                       piece_fields;
  logic [3:0]                                   pending [ENTRIES];
  logic [ENTRIES-1:0]                           entry_done;
  logic [2:0]                                   base_bank [ENTRIES];
  logic [7:0]                                   saturated_low [NUM_BANKS][ENTRIES];
  logic [7:0]                                   saturated_high [GROUPS][ENTRIES];
  logic [ENTRIES-1:0]                           high_hit [NUM_BANKS];
  logic [ENTRIES-1:0]                           entry_hit [NUM_BANKS];
  logic [NUM_BANKS-1:0]                         low_slot;
  logic [NUM_BANKS-1:0]                         base_hit;
  logic [NUM_BANKS-1:0][7:0]                    return_mask;
  logic [3:0]                                   line_returned [ENTRIES];
  logic [ENTRIES-1:0]                           entry_allocate;
  logic                                         head_complete;
  logic                                         head_take;

  assign piece_ready = entry_count != (ENTRY_BITS+1)'(ENTRIES);
  assign piece_entry = entry_tail;
  assign piece_push  = piece_valid & piece_ready;

  assign piece_fields.last_piece = piece.last_piece;
  assign piece_fields.copy       = piece.copy;
  assign piece_fields.empty      = piece.empty;
  assign piece_fields.offset     = piece.offset;
  assign piece_fields.physical   = piece.physical;
  assign piece_fields.blocks     = piece.blocks;

  // Lines still to return
  assign piece_lines = (piece.copy | piece.empty) ? 4'd0 : piece.lines;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic    entry_clk;
    entry_t  entry_slot;

    assign entry_allocate[e] = piece_push & (entry_tail == e);

    clock_gate u_entry_gate (
      .clk          (clk),
      .enable       (entry_allocate[e]),
      .test_enable  (test_enable),
      .gated_clk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= piece_fields;
    end

    assign entry_store[e] = entry_slot;
  end

  // Return decode
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_return
    line_return_t bank_return;

    assign bank_return        = ret[b];
    assign return_mask[b]     = bank_return.saturated;
    assign low_slot[b]        = ~HIGH_SLOTS | (bank_return.index < 4'(NUM_BANKS));
    assign base_hit[b]        = bank_return.index == '0;
    assign entry_hit[b]       = ret_valid[b] ? (ENTRIES'(1) << bank_return.entry) : '0;
    assign high_hit[b]        = low_slot[b] ? '0 : entry_hit[b];
  end

  // Each line returns once, so a count of returns per entry is enough
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      line_returned[e] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        line_returned[e] = line_returned[e] + 4'(entry_hit[b][e]);
      end
      entry_done[e] = pending[e] == '0;
    end
  end

  // Pending lines
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < ENTRIES; e++) begin
        pending[e] <= '0;
      end
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_allocate[e]) begin
          pending[e] <= piece_lines;
        end else begin
          pending[e] <= pending[e] - line_returned[e];
        end
      end
    end
  end

  // Bank of line 0, which returns once per piece
  logic [ENTRIES-1:0]  base_load;
  logic [2:0]          base_data [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      base_load[e] = 1'b0;
      base_data[e] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        base_load[e] = base_load[e] | (entry_hit[b][e] & base_hit[b]);
        base_data[e] = base_data[e] | (3'(b) & {3{entry_hit[b][e] & base_hit[b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (base_load[e]) begin
        base_bank[e] <= base_data[e];
      end
    end
  end

  // Saturation masks of lines 0 to NUM_BANKS - 1, one slot per bank and entry.
  // A slot is written once per piece and not cleared, because a slot that no
  // line of the piece reaches only holds bits of blocks past its end. With
  // eight banks line 8 shares the slot of line 0 instead: its counters lie
  // below physical[2:0] and those of line 0 at or above it, so that slot is
  // cleared on allocation and merged.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank_slot
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_slot
      logic        low_load;
      logic        low_clk;
      logic [7:0]  low_mask;

      clock_gate u_low_gate (
        .clk          (clk),
        .enable       (low_load),
        .test_enable  (test_enable),
        .gated_clk    (low_clk)
      );

      if (HIGH_SLOTS) begin : g_write
        assign low_load = entry_hit[b][e] & low_slot[b];

        always_ff @(posedge low_clk) begin
          low_mask <= return_mask[b];
        end
      end else begin : g_merge
        assign low_load = entry_allocate[e] | entry_hit[b][e];

        always_ff @(posedge low_clk) begin
          low_mask <= entry_allocate[e] ? 8'd0 : (low_mask | return_mask[b]);
        end
      end

      assign saturated_low[b][e] = low_mask;
    end
  end

  // Saturation masks of lines NUM_BANKS to 8, one slot per bank group and entry
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_slot
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_slot
      if (HIGH_SLOTS) begin : g_high
        logic        high_load;
        logic        high_clk;
        logic [7:0]  high_data;
        logic [7:0]  high_mask;

        always_comb begin
          high_load = 1'b0;
          high_data = '0;
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (high_group(b) == g) begin
              high_load = high_load | high_hit[b][e];
              high_data = high_data | (return_mask[b] & {8{high_hit[b][e]}});
            end
          end
        end

        clock_gate u_high_gate (
          .clk          (clk),
          .enable       (high_load),
          .test_enable  (test_enable),
          .gated_clk    (high_clk)
        );

        always_ff @(posedge high_clk) begin
          high_mask <= high_data;
        end

        assign saturated_high[g][e] = high_mask;
      end else begin : g_no_high
        assign saturated_high[g][e] = 8'd0;
      end
    end
  end

  assign head_complete = (entry_count != '0) & |(entry_done & head_select);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_tail  <= '0;
      head_select <= ENTRIES'(1);
      entry_count <= '0;
    end else begin
      entry_tail  <= entry_tail + piece_push;
      if (head_take) begin
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      entry_count <= entry_count + piece_push - head_take;
    end
  end

  // ===========================================================================
  // Load stage: oldest complete piece
  // ===========================================================================
  logic                              load_valid;
  logic                              load_take;
  logic                              load_clk;
  entry_t                            load_entry;
  logic [2:0]                        load_base;
  logic [7:0]                        load_low [NUM_BANKS];
  logic [7:0]                        load_high [GROUPS];
  entry_t                            head_entry;
  logic [2:0]                        head_base;
  logic [7:0]                        head_low [NUM_BANKS];
  logic [7:0]                        head_high [GROUPS];

  assign head_take = head_complete & (~load_valid | load_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= head_take | (load_valid & ~load_take);
    end
  end

  clock_gate u_load_gate (
    .clk          (clk),
    .enable       (head_take),
    .test_enable  (test_enable),
    .gated_clk    (load_clk)
  );

  // Head entry, through the one-hot select
  always_comb begin
    head_entry = '0;
    head_base  = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      head_low[b] = '0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      head_high[g] = '0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      head_entry = head_entry | (entry_store[e] & {$bits(entry_t){head_select[e]}});
      head_base  = head_base | (base_bank[e] & {3{head_select[e]}});
      for (int b = 0; b < NUM_BANKS; b++) begin
        head_low[b] = head_low[b] | (saturated_low[b][e] & {8{head_select[e]}});
      end
      for (int g = 0; g < GROUPS; g++) begin
        head_high[g] = head_high[g] | (saturated_high[g][e] & {8{head_select[e]}});
      end
    end
  end

  always_ff @(posedge load_clk) begin
    load_entry <= head_entry;
    load_base  <= head_base;
    for (int b = 0; b < NUM_BANKS; b++) begin
      load_low[b] <= head_low[b];
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (HIGH_SLOTS) begin
        load_high[g] <= head_high[g];
      end
    end
  end

  // Masks in line order: the bank slots rotated by the base bank in three
  // steps, and the high lines from their bank groups
  logic [7:0]                     rotate_step [4][NUM_BANKS];
  logic [HIGH_LINES-1:0][3:0]     high_sum;
  logic [HIGH_LINES-1:0][2:0]     high_bank;
  logic [8*LINES-1:0]             line_masks;
  logic [63:0]                    block_saturated;
  logic [63:0]                    load_bounds;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rotate_step[0][b] = load_low[b];
    end
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (load_base[s]) begin
          rotate_step[s+1][b] = rotate_step[s][(b + (1 << s)) % NUM_BANKS];
        end else begin
          rotate_step[s+1][b] = rotate_step[s][b];
        end
      end
    end
    for (int i = 0; i < NUM_BANKS; i++) begin
      line_masks[8*i +: 8] = rotate_step[3][i];
    end
    for (int j = 0; j < HIGH_LINES; j++) begin
      high_sum[j] = 4'(load_base) + 4'(j);
      if (high_sum[j] >= 4'(NUM_BANKS)) begin
        high_bank[j] = 3'(high_sum[j] - 4'(NUM_BANKS));
      end else begin
        high_bank[j] = 3'(high_sum[j]);
      end
      line_masks[8*(NUM_BANKS+j) +: 8] = rotate_step[3][0];
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (HIGH_SLOTS && (high_bank[j] == 3'(b))) begin
          line_masks[8*(NUM_BANKS+j) +: 8] = load_high[high_group(b)];
        end
      end
    end
  end

  assign block_saturated = 64'(line_masks >> load_entry.physical[2:0]);

  always_comb begin
    load_bounds[0] = 1'b0;
    for (int k = 1; k < 64; k++) begin
      load_bounds[k] = (block_saturated[k] ^ block_saturated[k-1]) & (7'(k) < load_entry.blocks);
    end
    if (load_entry.copy | load_entry.empty) begin
      load_bounds = '0;
    end
  end

  // ===========================================================================
  // Walk: one record, descriptor or completion per cycle
  // ===========================================================================
  walk_state_t              walk_state;
  walk_state_t              walk_state_next;
  logic                     walk_active;
  entry_t                   walk_piece;
  logic [63:0]              walk_bounds;
  logic [6:0]               walk_position;
  logic                     walk_saturated;
  logic                     walk_suppress;
  logic [11:0]              copy_count;
  logic                     more_due;
  logic [3:0]               request_tag;

  logic                     bound_found;
  logic [5:0]               bound_index;
  logic [6:0]               run_end;
  logic [21:0]              run_block;
  logic [PHYS_BITS-1:0]     run_physical;
  logic [23:0]              tail_addend;
  logic                     start_suppress;
  logic                     descriptors_withheld;

  logic                     item_valid;
  item_t                    item;
  logic                     item_drain;
  logic                     item_free;
  logic                     item_push;
  item_t                    item_next;

  logic                     walk_load;
  logic                     walk_step;
  logic                     walk_finish;
  logic                     walk_begin;
  logic                     copy_emit;
  logic                     more_emit;

  priority_encoder u_run_end (
    .bits   (walk_bounds),
    .found  (bound_found),
    .index  (bound_index)
  );

  assign run_end       = bound_found ? {1'b0, bound_index} : walk_piece.blocks;
  assign run_block     = walk_piece.offset + 22'(walk_position);
  assign run_physical  = walk_piece.physical + PHYS_BITS'(walk_position);
  assign tail_addend   = current.request.length - 24'(current.tail_length);
  assign start_suppress = current.error | engine_error;
  // A request whose head, tail or copy-all descriptor was held back in the
  // error state completes with BUS, whatever ERROR is when it completes.
  assign descriptors_withheld = walk_suppress &
                                ((current.kind == KIND_COPY_ALL) |
                                 ((current.kind == KIND_SPLIT) &
                                  ((current.head_length != '0) | (current.tail_length != '0))));
  assign item_free     = ~item_valid | item_drain;

  always_comb begin
    walk_state_next = walk_state;
    walk_load       = 1'b0;
    walk_step       = 1'b0;
    walk_finish     = 1'b0;
    walk_begin      = 1'b0;
    copy_emit       = 1'b0;
    more_emit       = 1'b0;
    request_pop     = 1'b0;
    item_push       = 1'b0;
    item_next       = '0;
    item_next.seq   = current.seq;
    item_next.tag   = request_tag;

    case (walk_state)
      // Head descriptor, or the whole request as one descriptor
      WALK_START: begin
        if ((request_count != '0) & item_free) begin
          walk_begin      = 1'b1;
          walk_state_next = WALK_PIECE;
          item_next.kind  = ITEM_COPY;
          if ((current.kind == KIND_SPLIT) & (current.head_length != '0) & ~start_suppress) begin
            item_push        = 1'b1;
            copy_emit        = 1'b1;
            item_next.length = current.head_length;
          end
          if ((current.kind == KIND_COPY_ALL) & ~start_suppress) begin
            item_push        = 1'b1;
            copy_emit        = 1'b1;
            item_next.whole  = 1'b1;
          end
        end
      end

      // Runs of the pieces
      WALK_PIECE: begin
        if (more_due) begin
          item_next.kind   = ITEM_MORE;
          item_next.copies = 12'd4095;
          item_next.status = STATUS_MORE;
          if (item_free) begin
            item_push = 1'b1;
            more_emit = 1'b1;
          end
        end else if (~walk_active) begin
          walk_load = load_valid;
        end else if (item_free) begin
          item_next.body      = 1'b1;
          item_next.addend    = {run_block, current.head_length};
          item_next.run_start = walk_position;
          item_next.run_end   = run_end;
          item_next.physical  = run_physical;
          if (walk_piece.empty) begin
            walk_finish = 1'b1;
          end else if (walk_piece.copy) begin
            item_next.kind = ITEM_COPY;
            item_push      = 1'b1;
            copy_emit      = 1'b1;
            walk_finish    = 1'b1;
          end else begin
            item_next.kind = item_kind_t'(walk_saturated ? ITEM_COPY : ITEM_RECORD);
            item_push      = 1'b1;
            copy_emit      = walk_saturated;
            walk_finish    = ~bound_found;
            walk_step      = bound_found;
          end
          if (walk_finish & walk_piece.last_piece) begin
            walk_state_next = WALK_TAIL;
          end else if (walk_finish) begin
            walk_load = load_valid;
          end
        end
      end

      // Tail descriptor
      WALK_TAIL: begin
        if (more_due) begin
          item_next.kind   = ITEM_MORE;
          item_next.copies = 12'd4095;
          item_next.status = STATUS_MORE;
          if (item_free) begin
            item_push = 1'b1;
            more_emit = 1'b1;
          end
        end else if (item_free) begin
          walk_state_next  = WALK_END;
          item_next.kind   = ITEM_COPY;
          item_next.addend = tail_addend;
          item_next.length = current.tail_length;
          if ((current.kind == KIND_SPLIT) & (current.tail_length != '0) & ~walk_suppress) begin
            item_push = 1'b1;
            copy_emit = 1'b1;
          end
        end
      end

      // Final completion
      WALK_END: begin
        if (more_due) begin
          item_next.kind   = ITEM_MORE;
          item_next.copies = 12'd4095;
          item_next.status = STATUS_MORE;
          if (item_free) begin
            item_push = 1'b1;
            more_emit = 1'b1;
          end
        end else begin
          item_next.kind   = ITEM_FINAL;
          item_next.copies = copy_count;
          if (current.error | descriptors_withheld) begin
            item_next.status = STATUS_BUS;
          end else if (current.kind == KIND_ADDRESS) begin
            item_next.status = STATUS_ADDRESS;
          end else begin
            item_next.status = STATUS_OK;
          end
          if (item_free) begin
            item_push       = 1'b1;
            request_pop     = 1'b1;
            walk_state_next = WALK_START;
          end
        end
      end
    endcase
  end

  assign load_take = walk_load;

  // Walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state    <= WALK_START;
      walk_active   <= 1'b0;
      walk_suppress <= 1'b0;
      copy_count    <= '0;
      more_due      <= 1'b0;
      request_tag   <= '0;
    end else begin
      walk_state <= walk_state_next;
      if (walk_load) begin
        walk_active <= 1'b1;
      end else if (walk_finish) begin
        walk_active <= 1'b0;
      end
      if (walk_begin) begin
        walk_suppress <= start_suppress;
      end
      if (more_emit | request_pop) begin
        copy_count <= '0;
      end else if (copy_emit) begin
        copy_count <= copy_count + 1'b1;
      end
      if (more_emit) begin
        more_due <= 1'b0;
      end else if (copy_emit & (copy_count == 12'd4094)) begin
        more_due <= 1'b1;
      end
      if (request_pop) begin
        request_tag <= request_tag + 1'b1;
      end
    end
  end

  // Piece registers
  logic  piece_clk;
  logic  bounds_load;
  logic  bounds_clk;

  assign bounds_load = walk_load | walk_step;

  clock_gate u_piece_gate (
    .clk          (clk),
    .enable       (walk_load),
    .test_enable  (test_enable),
    .gated_clk    (piece_clk)
  );

  clock_gate u_bounds_gate (
    .clk          (clk),
    .enable       (bounds_load),
    .test_enable  (test_enable),
    .gated_clk    (bounds_clk)
  );

  always_ff @(posedge piece_clk) begin
    walk_piece <= load_entry;
  end

  always_ff @(posedge bounds_clk) begin
    if (walk_load) begin
      walk_bounds <= load_bounds;
    end else begin
      walk_bounds <= walk_bounds & ~(64'd1 << bound_index);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_position  <= '0;
      walk_saturated <= block_saturated[0];
    end else if (walk_step) begin
      walk_position  <= {1'b0, bound_index};
      walk_saturated <= ~walk_saturated;
    end
  end

  // ===========================================================================
  // Item stage: address sums and output selection
  // ===========================================================================
  logic                 copy_free;
  logic                 record_space;
  logic                 ring_space;
  logic                 token_space;
  logic                 open_full;
  logic                 close_now;
  logic [6:0]           item_blocks;
  logic [LBA_BITS-1:0]  item_src_lba;
  logic [LBA_BITS-1:0]  item_dst_lba;
  record_t              item_record;
  clone_request_t       item_copy;
  logic [23:0]          copy_length;
  logic                 record_push;
  logic                 copy_push;
  logic                 token_push;
  logic [3:0]           open_count;
  logic [3:0]           record_count;
  logic [4:0]           token_count;
  logic [15:0]          ring_next;
  logic [15:0]          ring_used;
  logic [16:0]          ring_limit;
  logic                 ring_space_next;

  assign copy_free    = ~copy_valid | copy_ready;
  assign token_space  = token_count != 5'(TOKENS);
  assign ring_limit   = 17'd1 << cfg_ring_size_log2;
  assign record_space = (record_count != 4'(RECORDS)) & (~open_full | close_now);

  always_comb begin
    item_drain = 1'b0;
    if (item_valid) begin
      case (item.kind)
        ITEM_RECORD: item_drain = record_space & ring_space;
        ITEM_COPY:   item_drain = copy_free;
        ITEM_MORE:   item_drain = token_space & copy_free;
        ITEM_FINAL:  item_drain = token_space & copy_free & (open_count == '0);
      endcase
    end
  end

  assign record_push = item_drain & (item.kind == ITEM_RECORD);
  assign copy_push   = item_drain & (item.kind == ITEM_COPY);
  assign token_push  = item_drain & (item.kind[1] == 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else if (item_free) begin
      item_valid <= item_push;
    end
  end

  logic  item_load;
  logic  item_clk;

  assign item_load = item_free & item_push;

  clock_gate u_item_gate (
    .clk          (clk),
    .enable       (item_load),
    .test_enable  (test_enable),
    .gated_clk    (item_clk)
  );

  always_ff @(posedge item_clk) begin
    item <= item_next;
  end

  // Record and descriptor fields
  assign item_blocks  = item.run_end - item.run_start;
  assign item_src_lba = current.request.src_lba + LBA_BITS'(item.addend);
  assign item_dst_lba = current.request.dst_lba + LBA_BITS'(item.addend);

  assign item_record.reserved   = '0;
  assign item_record.seq        = item.seq;
  assign item_record.count      = item_blocks;
  assign item_record.physical   = item.physical;
  assign item_record.dst_lba    = item_dst_lba;
  assign item_record.dst_volume = current.request.dst_volume;

  always_comb begin
    if (item.body) begin
      copy_length = {15'd0, item_blocks, 2'b00};
    end else if (item.whole) begin
      copy_length = current.request.length;
    end else begin
      copy_length = 24'(item.length);
    end
  end

  assign item_copy.length     = copy_length;

  assign item_copy.dst_lba    = item_dst_lba;
  assign item_copy.src_lba    = item_src_lba;
  assign item_copy.dst_volume = current.request.dst_volume;
  assign item_copy.src_volume = current.request.src_volume;

  // ===========================================================================
  // Copy descriptor output
  // ===========================================================================
  logic copy_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid <= 1'b0;
    end else begin
      copy_valid <= copy_push | (copy_valid & ~copy_ready);
    end
  end

  clock_gate u_copy_gate (
    .clk          (clk),
    .enable       (copy_push),
    .test_enable  (test_enable),
    .gated_clk    (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_data <= item_copy;
  end

  // ===========================================================================
  // Record bursts
  // ===========================================================================
  logic [$bits(record_t)-1:0]  record_store [RECORDS];
  logic [RECORDS-1:0]        record_last;
  logic [2:0]                record_write;
  logic [RECORDS-1:0]        record_select;
  logic [2:0]                open_last;
  logic [15:0]               open_slot;
  logic [3:0]                open_tag;
  logic [3:0]                open_room;
  logic [3:0]                closed_beats;
  logic                      force_close;
  logic                      walk_starved;
  logic                      record_pop;
  logic [15:0]               ring_mask;
  logic [BURSTS-1:0][1:0]    burst_length;
  logic [BURSTS-1:0][3:0]    burst_tag;
  logic [4:0]                burst_write;
  logic [BURSTS-1:0]         burst_select;
  logic [1:0]                oldest_length;
  logic [3:0]                oldest_tag;
  logic [5:0]                burst_count;
  logic [15:0]               burst_error;

  // Bursts end at a 64-byte boundary, so never at the ring end or 4 KiB
  assign open_room    = 4'd4 - {2'b00, open_slot[1:0]};
  assign open_full    = (open_count != '0) & (open_count == open_room);
  assign walk_starved = (walk_state == WALK_PIECE) & ~walk_active & ~load_valid;
  assign force_close  = (item_valid & (item.kind == ITEM_FINAL))
                      | (item_valid & (item.kind == ITEM_RECORD) & ~ring_space)
                      | (walk_starved & ~(item_valid & (item.kind == ITEM_RECORD)));
  assign close_now    = (open_count != '0) & ~aw_valid & (burst_count != 6'(BURSTS)) & (open_full | force_close);
  assign ring_mask    = 16'((17'd1 << cfg_ring_size_log2) - 17'd1);

  // Ring room is registered from the index after this cycle's record, so the
  // subtract stays out of the walk's stall path. A consume update is seen one
  // cycle late, which only delays a record.
  assign ring_used       = ring_next + record_push - cfg_ring_consume;
  assign ring_space_next = {1'b0, ring_used} < ring_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_space <= 1'b0;
    end else begin
      ring_space <= ring_space_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_next     <= '0;
      open_count    <= '0;
      record_write  <= '0;
      record_select <= RECORDS'(1);
      record_count  <= '0;
      closed_beats  <= '0;
      aw_valid      <= 1'b0;
    end else begin
      ring_next    <= ring_next + record_push;
      record_write <= record_write + record_push;
      if (record_pop) begin
        record_select <= {record_select[RECORDS-2:0], record_select[RECORDS-1]};
      end
      record_count <= record_count + record_push - record_pop;
      closed_beats <= closed_beats + (close_now ? open_count : 4'd0) - record_pop;
      if (close_now) begin
        open_count <= {3'd0, record_push};
      end else begin
        open_count <= open_count + record_push;
      end
      if (close_now) begin
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push & ((open_count == '0) | close_now)) begin
      open_slot <= ring_next & ring_mask;
      open_tag  <= item.tag;
    end
    if (record_push) begin
      open_last <= record_write;
    end
  end

  logic  aw_clk;

  clock_gate u_aw_gate (
    .clk          (clk),
    .enable       (close_now),
    .test_enable  (test_enable),
    .gated_clk    (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= {cfg_ring_base, 6'd0} + {28'd0, open_slot, 4'd0};
    aw_len  <= 2'(open_count - 4'd1);
  end

  // Record store, with the last flag set when its burst closes
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic                        record_load;
    logic                        record_clk;
    logic [$bits(record_t)-1:0]  record_slot;

    assign record_load = record_push & (record_write == r);

    clock_gate u_record_gate (
      .clk          (clk),
      .enable       (record_load),
      .test_enable  (test_enable),
      .gated_clk    (record_clk)
    );

    always_ff @(posedge record_clk) begin
      record_slot <= item_record;
    end

    assign record_store[r] = record_slot;

    always_ff @(posedge clk) begin
      if (record_load) begin
        record_last[r] <= 1'b0;
      end else if (close_now & (open_last == r)) begin
        record_last[r] <= 1'b1;
      end
    end
  end

  assign w_valid    = (record_count != '0) & (closed_beats != '0);
  assign w_last     = |(record_last & record_select);
  assign record_pop = w_valid & w_ready;

  // Oldest record
  always_comb begin
    w_data = '0;
    for (int r = 0; r < RECORDS; r++) begin
      w_data = w_data | (record_store[r] & {$bits(record_t){record_select[r]}});
    end
  end

  // Bursts awaiting their write response
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_write  <= '0;
      burst_select <= BURSTS'(1);
      burst_count  <= '0;
      ring_produce <= '0;
      burst_error  <= '0;
    end else begin
      burst_write <= burst_write + close_now;
      if (b_valid) begin
        burst_select <= {burst_select[BURSTS-2:0], burst_select[BURSTS-1]};
      end
      burst_count <= burst_count + close_now - b_valid;
      if (b_valid) begin
        ring_produce <= ring_produce + 16'(oldest_length) + 16'd1;
      end
      if (request_pop) begin
        burst_error[request_tag + 4'd1] <= 1'b0;
      end
      if (b_valid & b_error) begin
        burst_error[oldest_tag] <= 1'b1;
      end
    end
  end

  // Burst slots
  for (genvar u = 0; u < BURSTS; u++) begin : g_burst
    logic        burst_load;
    logic        burst_clk;
    logic [1:0]  length_slot;
    logic [3:0]  tag_slot;

    assign burst_load = close_now & (burst_write == u);

    clock_gate u_burst_gate (
      .clk          (clk),
      .enable       (burst_load),
      .test_enable  (test_enable),
      .gated_clk    (burst_clk)
    );

    always_ff @(posedge burst_clk) begin
      length_slot <= 2'(open_count - 4'd1);
      tag_slot    <= open_tag;
    end

    assign burst_length[u] = length_slot;
    assign burst_tag[u]    = tag_slot;
  end

  // Oldest burst
  always_comb begin
    oldest_length = '0;
    oldest_tag    = '0;
    for (int u = 0; u < BURSTS; u++) begin
      oldest_length = oldest_length | (burst_length[u] & {2{burst_select[u]}});
      oldest_tag    = oldest_tag | (burst_tag[u] & {4{burst_select[u]}});
    end
  end

  // ===========================================================================
  // Completions
  // ===========================================================================
  token_t               token_store [TOKENS];
  token_t               token_item;
  token_t               token_head;
  logic [2:0]           token_write;
  logic [TOKENS-1:0]    token_select;
  logic                 token_pop;
  logic                 token_send;
  logic                 bursts_clear;
  logic                 cpl_in_ready;
  completion_t          cpl_formed;

  assign token_item.final_token           = item.kind == ITEM_FINAL;
  assign token_item.tag                   = item.tag;
  assign token_item.completion.copies     = item.copies;
  assign token_item.completion.status     = item.status;
  assign token_item.completion.seq        = item.seq;

  assign bursts_clear = (burst_count == '0) | (oldest_tag != token_head.tag);
  assign token_send   = (token_count != '0) & (~token_head.final_token | bursts_clear);
  assign token_pop    = token_send & cpl_in_ready;

  // A final completion turns to BUS if the engine is in error as it is formed
  always_comb begin
    cpl_formed = token_head.completion;
    if (token_head.final_token & (engine_error | burst_error[token_head.tag])) begin
      cpl_formed.status = STATUS_BUS;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_write  <= '0;
      token_select <= TOKENS'(1);
      token_count  <= '0;
    end else begin
      token_write <= token_write + token_push;
      if (token_pop) begin
        token_select <= {token_select[TOKENS-2:0], token_select[TOKENS-1]};
      end
      token_count <= token_count + token_push - token_pop;
    end
  end

  for (genvar t = 0; t < TOKENS; t++) begin : g_token
    logic    token_load;
    logic    token_clk;
    token_t  token_slot;

    assign token_load = token_push & (token_write == t);

    clock_gate u_token_gate (
      .clk          (clk),
      .enable       (token_load),
      .test_enable  (test_enable),
      .gated_clk    (token_clk)
    );

    always_ff @(posedge token_clk) begin
      token_slot <= token_item;
    end

    assign token_store[t] = token_slot;
  end

  // Oldest completion
  always_comb begin
    token_head = '0;
    for (int t = 0; t < TOKENS; t++) begin
      token_head = token_head | (token_store[t] & {$bits(token_t){token_select[t]}});
    end
  end

  skid_buffer #(.WIDTH(32)) u_cpl_buffer (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .in_valid     (token_send),
    .in_ready     (cpl_in_ready),
    .in_data      (cpl_formed),
    .out_valid    (cpl_valid),
    .out_ready    (cpl_ready),
    .out_data     (cpl_data)
  );

  // ===========================================================================
  // Idle
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= (request_count == '0) & (entry_count == '0) & ~load_valid & (walk_state == WALK_START)
            & ~item_valid & (record_count == '0) & (open_count == '0) & ~aw_valid & (burst_count == '0)
            & (token_count == '0) & ~copy_valid & ~cpl_valid & cpl_in_ready;
    end
  end

endmodule
