// =============================================================================
// refcount_bank.sv    Refcount line cache and counter update pipeline
// =============================================================================

module refcount_bank
  import clone_pkg::*;
#(
  parameter int NUM_BANKS = 8,
  parameter int BANK      = 0
) (
  input  logic           clk,
  input  logic           rst,
  input  logic           test_enable,

  // Line updates
  input  logic           in_valid,
  input  line_update_t   in_update,
  output logic           credit,
  output logic           ret_valid,
  output line_return_t   ret,

  // Control
  input  logic [47:4]    cfg_refcount_base,
  input  logic           flush_start,
  output logic           flush_done,
  output logic           idle,

  // Fills
  output logic           fill_valid,
  input  logic           fill_ready,
  output logic [47:4]    fill_addr,
  input  logic           r_valid,
  output logic           r_ready,
  input  logic [127:0]   r_data,
  input  logic           r_error,

  // Write-backs
  output logic           wb_valid,
  input  logic           wb_ready,
  output logic [47:4]    wb_addr,
  output logic [127:0]   wb_data,
  input  logic           b_valid,
  input  logic           b_error,
  output logic           wb_error_valid,
  output logic [47:4]    wb_error_addr,
  output logic [127:0]   wb_error_data
);

  // ---------------------------------------------------------------------------
  // Line key
  // ---------------------------------------------------------------------------
  // The key drops the line bits fixed by the bank number, which are
  // line[2:0] with 8 banks and line[0] with 6. The set is key[6:0] in every
  // case.
  localparam int KEY_SHIFT = (NUM_BANKS == 8) ? 3 : (NUM_BANKS == 6) ? 1 : 0;
  localparam int KEY_BITS  = LINE_BITS - KEY_SHIFT;
  localparam int TAG_BITS  = KEY_BITS - 7;
  localparam logic [LINE_BITS-1:0] BANK_LINE_BITS = (NUM_BANKS == 8) ? LINE_BITS'(BANK)
                                                  : (NUM_BANKS == 6) ? LINE_BITS'(BANK % 2) : '0;

  // With 6 banks the stored tag keeps line[0] below the key tag, so a tag
  // word reads {line[36:8], line[0]}. That bit is constant in a bank and is
  // left out of the compare.
  localparam int TAG_LOW   = (NUM_BANKS == 6) ? 1 : 0;

  typedef struct packed {
    logic [KEY_BITS-1:0]    key;
    logic [7:0]             mask;
    logic [ENTRY_BITS-1:0]  entry;
    logic [3:0]             index;
  } bank_update_t;

  // B0 to B2
  typedef struct packed {
    logic                   valid;
    logic                   held;
    logic [2:0]             slot;
    logic                   read;
    logic                   loop;
    logic                   bypass;
    logic                   write;
    logic                   way;
    bank_update_t           update;
  } stage_t;

  // B3 to B5
  typedef struct packed {
    logic                   valid;
    logic                   read;
    logic                   loop;
    logic                   bypass;
    logic                   write;
    logic                   way;
    logic [6:0]             set;
    logic [7:0]             mask;
    logic [ENTRY_BITS-1:0]  entry;
    logic [3:0]             index;
  } tail_t;

  // Line addresses are summed in two halves, with the low carry registered
  // between them.
  localparam int SUM_LOW_BITS  = 22;
  localparam int SUM_HIGH_BITS = 44 - SUM_LOW_BITS;

  function automatic logic [LINE_BITS-1:0] key_line(input logic [KEY_BITS-1:0] key);
    return (LINE_BITS'(key) << KEY_SHIFT) | BANK_LINE_BITS;
  endfunction

  function automatic logic [31:0] tag_field(input logic [TAG_BITS-1:0] tag);
    if (TAG_LOW != 0) begin
      return 32'({tag, BANK_LINE_BITS[0]});
    end
    return 32'(tag);
  endfunction

  function automatic logic [SUM_LOW_BITS:0] low_sum(input logic [47:4] base, input logic [KEY_BITS-1:0] key);
    logic [LINE_BITS-1:0] line;
    line = key_line(key);
    return (SUM_LOW_BITS+1)'(base[SUM_LOW_BITS+3:4]) + (SUM_LOW_BITS+1)'(line[SUM_LOW_BITS-1:0]);
  endfunction

  function automatic logic [SUM_HIGH_BITS-1:0] high_sum(input logic [47:4] base, input logic [KEY_BITS-1:0] key);
    logic [LINE_BITS-1:0] line;
    line = key_line(key);
    return base[47:SUM_LOW_BITS+4] + SUM_HIGH_BITS'(line[LINE_BITS-1:SUM_LOW_BITS]);
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Input FIFO
  bank_update_t           fifo_mem [6];
  logic [2:0]             fifo_head;
  logic [2:0]             fifo_count;
  logic [2:0]             fifo_tail;
  logic                   fifo_pop;
  bank_update_t           in_key_update;

  // Entry register
  logic                   candidate_valid;
  logic                   candidate_held;
  logic [2:0]             candidate_slot;
  bank_update_t           candidate_update;
  logic                   enter;

  // Hold queue
  logic [7:0]             slot_occupied;
  logic [7:0]             slot_reentered;
  logic [7:0]             slot_linked;
  logic [7:0]             slot_wake;
  logic [7:0]             slot_after;
  logic [7:0][7:0]        slot_older;
  logic [7:0][3:0]        slot_link;
  bank_update_t           slot_update [8];

  // Pipeline
  stage_t                 b0;
  stage_t                 b0_stage;
  logic                   b0_valid;
  stage_t                 b1;
  stage_t                 b2;
  tail_t                  b3;
  tail_t                  b4;
  tail_t                  b5;

  // Data registers
  logic [127:0]           operand;
  logic [127:0]           b5_data;
  logic [7:0]             b5_saturated;

  // Data SRAM reservations, bit k for the cycle k ahead
  logic [5:0]             booked;

  // Pending tag writes
  logic [1:0]             tag_pending;
  logic [1:0][6:0]        tag_pending_set;
  logic [1:0][63:0]       tag_pending_word;

  // Valid and LRU bits
  logic [127:0][1:0]      way_valid;
  logic [127:0]           lru;

  // Maintenance accesses of the data SRAM
  logic [3:1]             maint_valid;
  logic [3:1]             maint_fill;
  logic [3:1][7:0]        maint_address;
  logic [3:1][3:0]        maint_tentry;
  logic [3:1]             maint_has_entry;
  logic [3:1]             maint_buffer;
  logic [KEY_BITS-1:0]    maint_key;
  logic                   victim_capture;
  logic                   victim_capture_buffer;
  logic [3:0]             victim_capture_tentry;
  logic                   victim_capture_has_entry;

  // Write-back buffers
  localparam logic [2:0] WB_FREE     = 3'd0;
  localparam logic [2:0] WB_RESERVED = 3'd1;
  localparam logic [2:0] WB_LOADED   = 3'd2;
  localparam logic [2:0] WB_SENT     = 3'd3;
  localparam logic [2:0] WB_RELEASE  = 3'd4;

  logic [1:0][2:0]        wb_state;
  logic [1:0][47:4]       wb_buffer_addr;
  logic [1:0][127:0]      wb_buffer_data;
  logic [1:0][3:0]        wb_tentry;
  logic [1:0]             wb_has_entry;
  logic                   wb_alloc;
  logic [1:0]             wb_send_select;
  logic                   wb_send;
  logic                   wb_response;
  logic [1:0]             wb_error_select;

  // Fill path
  logic                   fill_stage_valid;
  logic [3:0]             fill_stage_tentry;
  logic [KEY_BITS-1:0]    fill_stage_key;
  logic [3:0]             fill_tentry;
  logic                   fill_stage_move;
  logic                   fill_sum_valid;
  logic                   fill_sum_move;
  logic [7:0][3:0]        fill_list;
  logic [2:0]             fill_list_head;
  logic [3:0]             fill_list_count;
  logic [127:0]           fill_buffer_data;
  logic                   fill_buffer_error;
  logic [3:0]             fill_buffer_tentry;
  logic                   fill_full;
  logic                   fill_claimed;

  // Flush
  localparam logic [1:0] FLUSH_IDLE  = 2'd0;
  localparam logic [1:0] FLUSH_READ  = 2'd1;
  localparam logic [1:0] FLUSH_WAY   = 2'd2;
  localparam logic [1:0] FLUSH_DRAIN = 2'd3;

  logic [1:0]             flush_state;
  logic [6:0]             flush_set;
  logic                   flush_way;
  logic                   flush_active;

  // SRAM ports
  logic                   tag_enable;
  logic                   tag_write;
  logic [6:0]             tag_address;
  logic [63:0]            tag_wdata;
  logic [63:0]            tag_rdata;
  logic                   data_enable;
  logic                   data_write;
  logic [7:0]             data_address;
  logic [127:0]           data_wdata;
  logic [127:0]           data_rdata;

  // Table contents
  logic [15:0][KEY_BITS-1:0] table_key;
  logic [15:0]            table_entry_way;
  logic [15:0]            table_used;
  logic [15:0]            table_fill;
  logic [15:0]            table_written;
  logic [15:0]            table_failed;
  logic [4:0]             table_free_count;
  logic [3:0]             table_free_first;
  logic [3:0]             table_free_second;
  logic                   table_empty;
  logic [15:0]            invalidate_entry;
  logic                   invalidate_valid;
  logic [6:0]             invalidate_set;
  logic                   invalidate_way;

  // ---------------------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------------------
  assign fifo_pop = enter && !candidate_held;
  logic [3:0] fifo_sum;

  assign fifo_sum = 4'(fifo_head) + 4'(fifo_count);
  assign fifo_tail = (fifo_sum >= 4'd6) ? 3'(fifo_sum - 4'd6) : 3'(fifo_sum);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_head <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_pop) begin
        fifo_head <= (fifo_head == 3'd5) ? 3'd0 : fifo_head + 3'd1;
      end
      fifo_count <= fifo_count + 3'(in_valid) - 3'(fifo_pop);
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_fifo
    logic entry_clock;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (in_valid && fifo_tail == 3'(i)),
      .test_enable  (test_enable),
      .gated_clk    (entry_clock)
    );

    bank_update_t stored;

    always_ff @(posedge entry_clock) begin
      stored <= in_key_update;
    end

    assign fifo_mem[i] = stored;
  end

  assign credit = fifo_pop;

  // ---------------------------------------------------------------------------
  // Hold queue eligibility
  // ---------------------------------------------------------------------------
  logic [7:0]             slot_in_candidate;
  logic [7:0]             slot_waiting;
  logic [7:0]             slot_busy;
  logic [7:0]             slot_open;
  logic [7:0]             slot_eligible;
  logic                   eligible_any;
  logic [2:0]             eligible_slot;
  logic [7:0]             eligible_grant;
  bank_update_t           eligible_update;
  logic [15:0]            table_open;
  logic [7:0]             slot_open_next;

  assign table_open = table_written | table_failed;

  // The open flag of a slot lags its entry by one cycle to keep the table
  // read out of the entry register path. A linked entry stays open until its
  // last held update has passed B1, so a set flag is never out of date.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_open_next[s] = slot_linked[s] && table_open[slot_link[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= '0;
    end else begin
      slot_open <= slot_open_next;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_in_candidate[s] = candidate_valid && candidate_held && candidate_slot == 3'(s);
      slot_waiting[s] = slot_occupied[s] && !slot_reentered[s] && !slot_in_candidate[s];
      slot_busy[s] = slot_occupied[s] && (slot_reentered[s] || slot_in_candidate[s]);
    end
    for (int s = 0; s < 8; s++) begin
      slot_eligible[s] = slot_waiting[s]
                       && (slot_older[s] & slot_waiting) == 8'd0
                       && ((slot_older[s] & slot_busy) == 8'd0 || (slot_linked[s] && slot_open[s]))
                       && (slot_linked[s] ? slot_open[s] : slot_wake[s]);
    end
    eligible_any = |slot_eligible;
  end

  // Round robin from the slot after the last one chosen, kept as a mask of
  // the slots above it. The grant is one-hot so the slot data select is an
  // AND-OR, which keeps the search short ahead of the entry register.
  always_comb begin
    logic [7:0] masked;
    logic [7:0] search;
    logic       below;
    masked = slot_eligible & slot_after;
    search = (masked != 8'd0) ? masked : slot_eligible;
    below = 1'b0;
    for (int s = 0; s < 8; s++) begin
      eligible_grant[s] = search[s] && !below;
      below = below || search[s];
    end
    eligible_slot = '0;
    eligible_update = '0;
    for (int s = 0; s < 8; s++) begin
      if (eligible_grant[s]) begin
        eligible_slot = eligible_slot | 3'(s);
      end
      eligible_update = eligible_update | ({$bits(bank_update_t){eligible_grant[s]}} & slot_update[s]);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry rules
  // ---------------------------------------------------------------------------
  logic [3:0]             free_slots;
  logic [1:0]             new_in_flight;
  logic                   rule_space;
  logic                   rule_tag;
  logic                   source_b0;
  logic                   source_b1;
  logic                   has_source;
  logic                   rule_line;
  logic                   rule_sram;
  logic                   maint_request;
  logic                   maint_book;
  logic                   tag_write_now;

  always_comb begin
    free_slots = '0;
    for (int s = 0; s < 8; s++) begin
      free_slots = free_slots + 4'(!slot_occupied[s]);
    end
  end

  assign new_in_flight = 2'(b0.valid && !b0.held) + 2'(b1.valid && !b1.held);
  assign rule_space = candidate_held || free_slots > 4'(new_in_flight);

  // A tag write is performed in every cycle without a B0 read.
  assign tag_write_now = !b0.valid && (|tag_pending);
  assign rule_tag = (2'(tag_pending[0]) + 2'(tag_pending[1]) - 2'(tag_write_now)) == 2'd0;

  // A held update takes only held updates as sources, because an input update
  // of its line ahead of it is always held at B1.
  assign source_b0 = b0.valid && b0.update.key == candidate_update.key && (b0.held || !candidate_held);
  assign source_b1 = b1.valid && b1.update.key == candidate_update.key && (b1.held || !candidate_held);
  assign has_source = source_b0 || source_b1;
  assign rule_line = has_source || !(b2.valid && b2.update.key == candidate_update.key);

  assign maint_book = maint_request && !booked[3];
  assign rule_sram = has_source || (!booked[3] && !maint_request);

  assign enter = candidate_valid && rule_space && rule_tag && rule_line && rule_sram;

  // ---------------------------------------------------------------------------
  // Entry register
  // ---------------------------------------------------------------------------
  logic [2:0]             fifo_left;
  logic                   fifo_offer;
  logic [5:0]             fifo_select;
  logic                   input_select;
  bank_update_t           offer_update;

  assign in_key_update.key = KEY_BITS'(in_update.line >> KEY_SHIFT);
  assign in_key_update.mask = in_update.mask;
  assign in_key_update.entry = in_update.entry;
  assign in_key_update.index = in_update.index;

  assign fifo_left = fifo_count - 3'(fifo_pop);
  assign fifo_offer = !flush_active && (fifo_left != 3'd0 || in_valid);

  // One-hot selects of the next update: an eligible held update, else the
  // FIFO entry after the head when the head enters B0 and the head when it
  // does not, else the arriving update. The pop decides late, so both FIFO
  // selects are decoded from registers ahead of it.
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      logic head;
      logic after_head;
      head = fifo_head == 3'(i) && fifo_count != 3'd0;
      after_head = fifo_head == 3'((i + 5) % 6) && fifo_count > 3'd1;
      fifo_select[i] = !eligible_any && (fifo_pop ? after_head : head);
    end
    input_select = !eligible_any && fifo_left == 3'd0;
    offer_update = eligible_update | ({$bits(bank_update_t){input_select}} & in_key_update);
    for (int i = 0; i < 6; i++) begin
      offer_update = offer_update | ({$bits(bank_update_t){fifo_select[i]}} & fifo_mem[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_held <= 1'b0;
      slot_after <= '0;
    end else if (candidate_valid && candidate_held && !enter) begin
      candidate_valid <= 1'b1;
    end else if (eligible_any) begin
      for (int s = 0; s < 8; s++) begin
        slot_after[s] <= |(eligible_grant & ((8'd1 << s) - 8'd1));
      end
      candidate_valid <= 1'b1;
      candidate_held <= 1'b1;
    end else begin
      candidate_valid <= fifo_offer;
      candidate_held <= 1'b0;
    end
  end

  logic candidate_load;
  logic candidate_clock;

  assign candidate_load = !(candidate_valid && candidate_held && !enter);

  clock_gate u_candidate_gate (
    .clk          (clk),
    .enable       (candidate_load),
    .test_enable  (test_enable),
    .gated_clk    (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    candidate_slot <= eligible_slot;
    candidate_update <= offer_update;
  end

  // ---------------------------------------------------------------------------
  // B0
  // ---------------------------------------------------------------------------
  logic b0_clock;

  // Only the valid bits of the stage registers are reset.
  always_ff @(posedge clk) begin
    b1 <= b0;
    if (rst) begin
      b0_valid <= 1'b0;
      b1.valid <= 1'b0;
    end else begin
      b0_valid <= enter;
    end
  end

  clock_gate u_b0_gate (
    .clk          (clk),
    .enable       (enter),
    .test_enable  (test_enable),
    .gated_clk    (b0_clock)
  );

  always_ff @(posedge b0_clock) begin
    b0_stage.valid <= 1'b1;
    b0_stage.held <= candidate_held;
    b0_stage.slot <= candidate_slot;
    b0_stage.read <= !has_source;
    b0_stage.loop <= source_b0;
    b0_stage.bypass <= !source_b0 && source_b1;
    b0_stage.write <= 1'b0;
    b0_stage.way <= 1'b0;
    b0_stage.update <= candidate_update;
  end

  always_comb begin
    b0 = b0_stage;
    b0.valid = b0_valid;
  end

  // ---------------------------------------------------------------------------
  // B0 lookup
  // ---------------------------------------------------------------------------
  // Everything that depends only on the line is looked up in B0 and corrected
  // in B1 for the decision that B1 makes in the same cycle.
  logic [6:0]             b0_set;
  logic [6:0]             lookup_set;
  logic [1:0]             b0_busy;

  logic [1:0]             pre_valid;
  logic                   pre_lru;
  logic [15:0]            pre_match;
  logic [15:0]            pre_set_match;
  logic [7:0]             pre_same_line;
  logic [7:0]             pre_older;
  logic [1:0]             pre_pending;
  logic                   pre_read;
  logic [1:0]             pre_busy;
  logic                   pre_same_set;
  logic                   pre_same_key;

  assign b0_set = b0.update.key[6:0];

  // No update enters B0 during a flush, so the walk reads the valid bits of
  // its set through the same lookup.
  assign lookup_set = flush_active ? flush_set : b0_set;

  // Ways used by updates that are in B3 to B5 in the next cycle
  always_comb begin
    b0_busy = '0;
    if (b2.valid && b2.write && b2.update.key[6:0] == b0_set) begin
      b0_busy[b2.way] = 1'b1;
    end
    if (b3.valid && b3.write && b3.set == b0_set) begin
      b0_busy[b3.way] = 1'b1;
    end
    if (b4.valid && b4.write && b4.set == b0_set) begin
      b0_busy[b4.way] = 1'b1;
    end
  end

  // Valid and LRU bits of the set, selected within groups of eight sets and
  // then among the groups
  logic [15:0]            lookup_high;
  logic [7:0]             lookup_low;
  logic [2:0]             lookup_bits;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      lookup_high[i] = lookup_set[6:3] == 4'(i);
    end
    for (int i = 0; i < 8; i++) begin
      lookup_low[i] = lookup_set[2:0] == 3'(i);
    end
    lookup_bits = '0;
    for (int g = 0; g < 16; g++) begin
      logic [2:0] group_bits;
      group_bits = '0;
      for (int i = 0; i < 8; i++) begin
        group_bits = group_bits | ({3{lookup_low[i]}} & {lru[8 * g + i], way_valid[8 * g + i]});
      end
      lookup_bits = lookup_bits | ({3{lookup_high[g]}} & group_bits);
    end
  end

  always_ff @(posedge clk) begin
    pre_valid <= lookup_bits[1:0];
    if (invalidate_valid && invalidate_set == b0_set) begin
      pre_valid[invalidate_way] <= 1'b0;
    end
    pre_lru <= lookup_bits[2];
    for (int e = 0; e < 16; e++) begin
      pre_match[e] <= table_used[e] && table_key[e] == b0.update.key;
      pre_set_match[e] <= table_used[e] && table_key[e][6:0] == b0_set;
    end
    for (int s = 0; s < 8; s++) begin
      pre_same_line[s] <= slot_occupied[s] && slot_update[s].key == b0.update.key;
    end
    pre_older <= '0;
    for (int s = 0; s < 8; s++) begin
      if (b0.slot == 3'(s)) begin
        pre_older <= slot_older[s];
      end
    end
    for (int p = 0; p < 2; p++) begin
      pre_pending[p] <= tag_pending[p] && tag_pending_set[p] == b0_set;
    end
    pre_read <= !(tag_pending[0] && tag_pending_set[0] == b0_set) && !(tag_pending[1] && tag_pending_set[1] == b0_set);
    pre_busy <= b0_busy;
    pre_same_set <= b1.valid && b1.update.key[6:0] == b0_set;
    pre_same_key <= b1.valid && b1.update.key == b0.update.key;
  end

  // ---------------------------------------------------------------------------
  // B1 corrections
  // ---------------------------------------------------------------------------
  logic                   prev_miss;
  logic [3:0]             prev_fill_index;
  logic                   prev_hold_new;
  logic [2:0]             prev_hold_slot;
  logic [4:1]             room_free;
  logic [1:0]             room_taken;
  logic [15:0]            used_last;
  logic [15:0]            fill_last;
  logic                   slot_freed_last;

  logic [6:0]             b1_set;
  logic [TAG_BITS-1:0]    b1_tag;
  logic                   b2_hit_same_set;
  logic [15:0]            match;
  logic                   table_match;
  logic [3:0]             table_index;
  logic                   table_written_match;
  logic                   table_failed_match;
  logic                   table_way;
  logic [1:0]             table_busy;
  logic [1:0]             pipe_busy;
  logic [1:0]             b1_valid_ways;
  logic                   b1_lru;
  logic [7:0]             same_line;
  logic [3:0]             same_line_count;
  logic                   older_held;
  logic                   set_missed;

  assign b1_set = b1.update.key[6:0];
  assign b1_tag = b1.update.key[KEY_BITS-1:7];
  assign b2_hit_same_set = pre_same_set && b2.valid && b2.write;

  // A FILL entry made by the previous miss is found through the same-line flag.
  always_comb begin
    match = pre_match & table_used;
    if (pre_same_key && prev_miss) begin
      match[prev_fill_index] = 1'b1;
    end
    table_match = |match;
    table_written_match = |(match & table_written);
    table_failed_match = |(match & table_failed);
    table_way = |(match & table_entry_way);
    table_index = '0;
    for (int e = 0; e < 16; e++) begin
      if (match[e]) begin
        table_index = table_index | 4'(e);
      end
    end
  end

  always_comb begin
    pipe_busy = pre_busy;
    if (b2_hit_same_set) begin
      pipe_busy[b2.way] = 1'b1;
    end
    table_busy = pipe_busy;
    for (int e = 0; e < 16; e++) begin
      if (pre_set_match[e] && table_fill[e]) begin
        table_busy[table_entry_way[e]] = 1'b1;
      end
    end
  end

  always_comb begin
    b1_valid_ways = pre_valid;
    // The set of a failed fill freed in the B0 cycle comes from the B0 set match.
    if (|(invalidate_entry & pre_set_match)) begin
      b1_valid_ways[invalidate_way] = 1'b0;
    end
    b1_lru = b2_hit_same_set ? !b2.way : pre_lru;
  end

  always_comb begin
    same_line = pre_same_line & slot_occupied;
    if (pre_same_key && prev_hold_new) begin
      same_line[prev_hold_slot] = 1'b1;
    end
    same_line_count = '0;
    for (int s = 0; s < 8; s++) begin
      same_line_count = same_line_count + 4'(same_line[s]);
    end
  end

  assign older_held = |(pre_older & slot_occupied);
  assign set_missed = pre_same_set && prev_miss;

  // ---------------------------------------------------------------------------
  // B1 tag compare
  // ---------------------------------------------------------------------------
  logic [63:0]            tag_word;
  logic [1:0]             tag_hit;

  // Pending tag writes replace the word read in B0. A set has at most one
  // pending write, so the three selects are one-hot.
  assign tag_word = ({64{pre_read}} & tag_rdata)
                  | ({64{pre_pending[0]}} & tag_pending_word[0])
                  | ({64{pre_pending[1]}} & tag_pending_word[1]);

  assign tag_hit[0] = b1_valid_ways[0] && tag_word[TAG_LOW +: TAG_BITS] == b1_tag;
  assign tag_hit[1] = b1_valid_ways[1] && tag_word[32 + TAG_LOW +: TAG_BITS] == b1_tag;

  // ---------------------------------------------------------------------------
  // B1 decision
  // ---------------------------------------------------------------------------
  logic                   hold_for_order;
  logic                   row_written;
  logic                   row_failed;
  logic                   row_tag_hit;
  logic                   row_miss;
  logic                   victim_way;
  logic                   victim_found;
  logic                   victim_valid;
  logic                   table_room;
  logic                   miss_allocate;
  logic                   b1_hit;
  logic                   b1_noop;
  logic                   b1_hold;
  logic                   hold_wake;
  logic                   b1_link;
  logic [3:0]             b1_link_index;
  logic                   b1_way;
  logic [TAG_BITS-1:0]    victim_tag;
  logic [63:0]            new_tag_word;
  logic                   hold_new;
  logic [2:0]             hold_new_slot;
  logic                   hold_free_found;
  logic                   slot_freed;
  logic                   wake;
  logic                   wb_done_valid;
  logic [3:0]             wb_done_index;

  assign hold_for_order = b1.held ? older_held : |same_line;

  assign row_written = table_match && b1.held && table_written_match;
  assign row_failed = table_match && b1.held && table_failed_match;
  assign row_tag_hit = !table_match && !set_missed && (|tag_hit);
  assign row_miss = !table_match && !set_missed && !(|tag_hit);

  // Victim way: an invalid way, else the LRU way, else the other way
  always_comb begin
    logic [1:0] evictable;
    evictable = b1_valid_ways & ~table_busy;
    victim_found = 1'b1;
    victim_valid = 1'b1;
    if (!b1_valid_ways[0]) begin
      victim_way = 1'b0;
      victim_valid = 1'b0;
    end else if (!b1_valid_ways[1]) begin
      victim_way = 1'b1;
      victim_valid = 1'b0;
    end else if (evictable[b1_lru]) begin
      victim_way = b1_lru;
    end else begin
      victim_way = !b1_lru;
      victim_found = evictable[!b1_lru];
    end
  end

  // Table room is the free count at the start of the B0 cycle, less the
  // entries taken in that cycle, found among four registered thresholds.
  assign table_room = room_free[3'(room_taken) + (victim_valid ? 3'd2 : 3'd1)];
  assign miss_allocate = b1.valid && !hold_for_order && row_miss && victim_found && table_room;

  assign b1_hit = b1.valid && !hold_for_order && (row_written || row_tag_hit);
  assign b1_noop = b1.valid && !hold_for_order && row_failed;
  assign b1_hold = b1.valid && !b1_hit && !b1_noop;

  assign b1_way = row_tag_hit ? tag_hit[1] : table_way;

  // A miss kept out of its ways by updates in B2 to B5 retries at once, since
  // those updates leave within four cycles and no wake event follows them.
  assign hold_wake = b1.valid && !hold_for_order && row_miss && !victim_found && (|pipe_busy);

  // A held update is linked to its line's entry, unless the entry ends now.
  always_comb begin
    b1_link = 1'b0;
    b1_link_index = table_index;
    if (miss_allocate) begin
      b1_link = 1'b1;
      b1_link_index = table_free_first;
    end else if (b1_hold && table_match) begin
      b1_link = !(wb_done_valid && wb_done_index == table_index);
    end
  end

  // The victim tag and the new tag word matter only for a miss, so the way
  // selects below are qualified by the valid bit instead of being exact
  // complements, which keeps each to one AND-OR gate a bit.
  logic                   victim_low;

  assign victim_low = b1.valid && !victim_way;
  assign victim_tag = ({TAG_BITS{victim_way}} & tag_word[32 + TAG_LOW +: TAG_BITS])
                    | ({TAG_BITS{victim_low}} & tag_word[TAG_LOW +: TAG_BITS]);
  assign new_tag_word[31:0] = ({32{victim_way}} & tag_word[31:0]) | ({32{victim_low}} & tag_field(b1_tag));
  assign new_tag_word[63:32] = ({32{victim_low}} & tag_word[63:32]) | ({32{victim_way}} & tag_field(b1_tag));

  assign hold_new = b1_hold && !b1.held;

  always_comb begin
    hold_free_found = 1'b0;
    hold_new_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (!slot_occupied[s]) begin
        hold_free_found = 1'b1;
        hold_new_slot = 3'(s);
      end
    end
  end

  assign slot_freed = b1.valid && b1.held && !b1_hold;
  // Wake event of the previous cycle: an entry freed or leaving FILL, or a
  // hold queue slot freed
  assign wake = (|(used_last & ~table_used)) || (|(fill_last & ~table_fill)) || slot_freed_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_miss <= 1'b0;
      prev_hold_new <= 1'b0;
      used_last <= '0;
      fill_last <= '0;
      slot_freed_last <= 1'b0;
      room_free <= '0;
      room_taken <= '0;
    end else begin
      prev_miss <= miss_allocate;
      prev_hold_new <= hold_new;
      used_last <= table_used;
      fill_last <= table_fill;
      slot_freed_last <= slot_freed;
      for (int k = 1; k <= 4; k++) begin
        room_free[k] <= table_free_count >= 5'(k);
      end
      room_taken <= 2'(miss_allocate) + 2'(miss_allocate && victim_valid);
    end
    prev_fill_index <= table_free_first;
    prev_hold_slot <= hold_new_slot;
  end

  // ---------------------------------------------------------------------------
  // In-flight line table
  // ---------------------------------------------------------------------------
  logic                   victim_pick_valid;
  logic [3:0]             victim_pick_index;
  logic [15:0]            victim_pick_entry;
  logic                   fill_pick_valid;
  logic [3:0]             fill_pick_index;
  logic [15:0]            fill_pick_entry;
  logic                   victim_book;
  logic                   fill_fail;
  logic                   fill_written;
  logic                   held_inc;
  logic [15:0]            held_inc_entry;
  logic                   held_dec;

  assign held_inc = b1_hold && !miss_allocate && b1_link && !(b1.held && slot_linked[b1.slot]);
  assign held_dec = b1.valid && !hold_for_order && (row_written || row_failed) && slot_linked[b1.slot];

  // A held count increment reaches the table one cycle late to keep the tag
  // compare out of the count registers. The table's free test adds the
  // pending increment, and an entry that takes an increment in B1 still holds
  // another update, so no entry is freed early or late.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_inc_entry <= '0;
    end else begin
      held_inc_entry <= {16{held_inc}} & match;
    end
  end

  inflight_table #(.KEY_BITS(KEY_BITS)) u_inflight_table (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .entry_key           (table_key),
    .entry_way           (table_entry_way),
    .entry_used          (table_used),
    .entry_fill          (table_fill),
    .entry_written       (table_written),
    .entry_failed        (table_failed),
    .free_count          (table_free_count),
    .free_first          (table_free_first),
    .free_second         (table_free_second),
    .empty               (table_empty),
    .held_inc_entry      (held_inc_entry),
    .held_dec_entry      ({16{held_dec}} & match),
    .fill_alloc_valid    (miss_allocate),
    .fill_alloc_key      (b1.update.key),
    .fill_alloc_way      (victim_way),
    .fill_alloc_wait     (victim_valid),
    .fill_alloc_held     (same_line_count + 4'(!b1.held)),
    .victim_alloc_valid  (miss_allocate && victim_valid),
    .victim_alloc_tag    (victim_tag),
    .victim_pick_valid   (victim_pick_valid),
    .victim_pick_index   (victim_pick_index),
    .victim_pick_entry   (victim_pick_entry),
    .victim_book_valid   (victim_book),
    .victim_done_valid   (victim_capture && victim_capture_has_entry),
    .victim_done_index   (victim_capture_tentry),
    .fill_pick_valid     (fill_pick_valid),
    .fill_pick_index     (fill_pick_index),
    .fill_pick_entry     (fill_pick_entry),
    .fill_take_valid     (fill_pick_valid && (!fill_stage_valid || fill_stage_move)),
    .fill_fail_valid     (fill_fail),
    .fill_fail_index     (fill_buffer_tentry),
    .fill_written_valid  (fill_written),
    .fill_written_index  (maint_tentry[3]),
    .wb_done_valid       (wb_done_valid),
    .wb_done_index       (wb_done_index),
    .invalidate_entry    (invalidate_entry),
    .invalidate_valid    (invalidate_valid)
  );

  // The last held update of a failed fill frees its entry in B1 and is in B2
  // in the next cycle, with the set and way to invalidate.
  assign invalidate_set = b2.update.key[6:0];
  assign invalidate_way = b2.way;

  // ---------------------------------------------------------------------------
  // Hold queue
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_occupied <= '0;
      slot_reentered <= '0;
      slot_linked <= '0;
      slot_wake <= '0;
      slot_older <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (wb_done_valid && slot_linked[s] && slot_link[s] == wb_done_index) begin
          slot_linked[s] <= 1'b0;
          slot_wake[s] <= 1'b1;
        end
        if (miss_allocate && same_line[s]) begin
          slot_linked[s] <= 1'b1;
          slot_link[s] <= table_free_first;
        end
      end

      if (enter && candidate_held) begin
        slot_reentered[candidate_slot] <= 1'b1;
      end

      // Re-entered update passes B1 or is held again
      if (b1.valid && b1.held) begin
        slot_reentered[b1.slot] <= 1'b0;
        if (!b1_hold) begin
          slot_occupied[b1.slot] <= 1'b0;
          slot_linked[b1.slot] <= 1'b0;
          for (int s = 0; s < 8; s++) begin
            slot_older[s][b1.slot] <= 1'b0;
          end
        end else if (b1_link) begin
          slot_linked[b1.slot] <= 1'b1;
          slot_link[b1.slot] <= b1_link_index;
        end else if (!slot_linked[b1.slot]) begin
          slot_wake[b1.slot] <= hold_wake;
        end
      end

      // Input update held
      if (hold_new) begin
        slot_occupied[hold_new_slot] <= 1'b1;
        slot_reentered[hold_new_slot] <= 1'b0;
        slot_older[hold_new_slot] <= same_line;
        slot_linked[hold_new_slot] <= b1_link;
        slot_link[hold_new_slot] <= b1_link_index;
        slot_wake[hold_new_slot] <= hold_wake;
      end

      // A wake event sets every wake bit one cycle later, ahead of any clear.
      if (wake) begin
        slot_wake <= '1;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic slot_clock;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (hold_new && hold_new_slot == 3'(s)),
      .test_enable  (test_enable),
      .gated_clk    (slot_clock)
    );

    bank_update_t stored;

    always_ff @(posedge slot_clock) begin
      stored <= b1.update;
    end

    assign slot_update[s] = stored;
  end

  // ---------------------------------------------------------------------------
  // Valid and LRU bits
  // ---------------------------------------------------------------------------
  // Invalidations and flush clears never meet, since a flush starts idle, so
  // both share one clear decoder. The decoders take {set, way} in two halves,
  // set[6:3] and {set[2:0], way}, and reset clears every bit through the
  // clear decoder.
  logic                   flush_clear;
  logic [6:0]             clear_set;
  logic                   clear_way;
  logic                   clear_valid;
  logic [15:0]            set_high;
  logic [15:0]            set_low;
  logic [15:0]            clear_high;
  logic [15:0]            clear_low;
  logic [7:0]             lru_low;
  logic                   lru_write;
  logic                   lru_value;

  assign clear_valid = invalidate_valid || flush_clear;
  assign clear_set = invalidate_valid ? invalidate_set : flush_set;
  assign clear_way = invalidate_valid ? invalidate_way : flush_way;
  assign lru_write = b1_hit || miss_allocate;
  assign lru_value = miss_allocate ? !victim_way : !b1_way;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      set_high[i] = b1_set[6:3] == 4'(i);
      set_low[i] = !rst && miss_allocate && {b1_set[2:0], victim_way} == 4'(i);
      clear_high[i] = rst || clear_set[6:3] == 4'(i);
      clear_low[i] = rst || (clear_valid && {clear_set[2:0], clear_way} == 4'(i));
    end
    for (int i = 0; i < 8; i++) begin
      lru_low[i] = b1_set[2:0] == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 128; s++) begin
      for (int w = 0; w < 2; w++) begin
        way_valid[s][w] <= (way_valid[s][w] && !(clear_high[s / 8] && clear_low[2 * (s % 8) + w]))
                        || (set_high[s / 8] && set_low[2 * (s % 8) + w]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lru <= '0;
    end else begin
      for (int s = 0; s < 128; s++) begin
        if (lru_write && set_high[s / 8] && lru_low[s % 8]) begin
          lru[s] <= lru_value;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pending tag writes
  // ---------------------------------------------------------------------------
  logic                   tag_write_select;
  logic [1:0]             tag_written;
  logic [1:0]             tag_merge;
  logic                   tag_alloc_found;
  logic                   tag_alloc;

  assign tag_write_select = !tag_pending[0];
  assign tag_written[0] = tag_write_now && !tag_write_select;
  assign tag_written[1] = tag_write_now && tag_write_select;

  // A write made in B1 of the previous cycle is in a set that B1 holds now,
  // so the pending sets found in B0 are exact.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      tag_merge[p] = pre_pending[p] && !tag_written[p];
    end
    tag_alloc_found = 1'b1;
    tag_alloc = 1'b0;
    if (!tag_pending[0] || tag_written[0]) begin
      tag_alloc = 1'b0;
    end else if (!tag_pending[1] || tag_written[1]) begin
      tag_alloc = 1'b1;
    end else begin
      tag_alloc_found = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pending <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (tag_written[p]) begin
          tag_pending[p] <= 1'b0;
        end
      end
      if (miss_allocate && !(|tag_merge)) begin
        tag_pending[tag_alloc] <= 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_tag_pending
    logic load;
    logic pending_clock;

    assign load = miss_allocate && (tag_merge[p] || (!(|tag_merge) && tag_alloc == 1'(p)));

    clock_gate u_gate (
      .clk          (clk),
      .enable       (load),
      .test_enable  (test_enable),
      .gated_clk    (pending_clock)
    );

    logic [6:0]  set;
    logic [63:0] word;

    always_ff @(posedge pending_clock) begin
      set <= b1_set;
      word <= new_tag_word;
    end

    assign tag_pending_set[p] = set;
    assign tag_pending_word[p] = word;
  end

  // ---------------------------------------------------------------------------
  // Tag SRAM
  // ---------------------------------------------------------------------------
  always_comb begin
    tag_enable = 1'b0;
    tag_write = 1'b0;
    tag_address = flush_set;
    tag_wdata = ({64{tag_pending[0]}} & tag_pending_word[0]) | ({64{tag_pending[1] && !tag_pending[0]}} & tag_pending_word[1]);
    if (b0.valid) begin
      tag_enable = 1'b1;
      tag_address = b0_set;
    end else if (tag_write_now) begin
      tag_enable = 1'b1;
      tag_write = 1'b1;
      tag_address = tag_pending_set[tag_write_select];
    end else if (flush_state == FLUSH_READ || flush_state == FLUSH_WAY) begin
      tag_enable = 1'b1;
    end
  end

  sram_128x64 u_tag_sram (
    .clk    (clk),
    .enable (tag_enable),
    .write  (tag_write),
    .addr   (tag_address),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  // ---------------------------------------------------------------------------
  // B2 to B5
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    b2 <= b1;
    b2.write <= b1_hit;
    b2.read <= b1.read && b1_hit;
    b2.way <= b1_way;
    b3.read <= b2.read;
    b3.loop <= b2.loop;
    b3.bypass <= b2.bypass;
    b3.write <= b2.write;
    b3.way <= b2.way;
    b3.set <= b2.update.key[6:0];
    b3.mask <= b2.update.mask;
    b3.entry <= b2.update.entry;
    b3.index <= b2.update.index;
    b4 <= b3;
    b5 <= b4;
    if (rst) begin
      b2.valid <= 1'b0;
      b3.valid <= 1'b0;
      b4.valid <= 1'b0;
      b5.valid <= 1'b0;
    end else begin
      b2.valid <= b1_hit || b1_noop;
      b3.valid <= b2.valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Data SRAM reservations
  // ---------------------------------------------------------------------------
  logic                   release_read;
  logic                   release_write;

  assign release_read = b1.valid && b1.read && !b1_hit;
  assign release_write = b1.valid && !b1_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      booked <= '0;
    end else begin
      booked[0] <= booked[1] && !release_read;
      booked[1] <= booked[2];
      booked[2] <= booked[3] || maint_book || (enter && !has_source);
      booked[3] <= booked[4] && !release_write;
      booked[4] <= booked[5];
      booked[5] <= enter;
    end
  end

  // ---------------------------------------------------------------------------
  // Maintenance accesses
  // ---------------------------------------------------------------------------
  logic                   fill_request;
  logic                   flush_request;
  logic                   wb_available;
  logic                   book_fill;
  logic                   book_victim;
  logic                   book_flush;

  assign wb_available = wb_state[wb_alloc] == WB_FREE;
  assign fill_request = fill_full && !fill_claimed && !fill_buffer_error;
  assign flush_request = flush_state == FLUSH_WAY && pre_valid[flush_way] && wb_available;
  assign maint_request = fill_request || (victim_pick_valid && wb_available) || flush_request;

  assign book_fill = maint_book && fill_request;
  assign book_victim = maint_book && !fill_request && victim_pick_valid && wb_available;
  assign book_flush = maint_book && !fill_request && !(victim_pick_valid && wb_available);
  assign victim_book = book_victim;
  assign flush_clear = book_flush;

  // Table reads for the next booking, one-hot. The table is empty during a
  // flush, so the flush terms are simply ORed in.
  logic [15:0]            maint_entry;
  logic [7:0]             maint_entry_address;
  logic [KEY_BITS-1:0]    victim_read_key;
  logic [KEY_BITS-1:0]    flush_key;

  assign flush_key = {({TAG_BITS{flush_active && flush_way}} & tag_rdata[32 + TAG_LOW +: TAG_BITS])
                    | ({TAG_BITS{flush_active && !flush_way}} & tag_rdata[TAG_LOW +: TAG_BITS]),
                      {7{flush_active}} & flush_set};

  always_comb begin
    maint_entry_address = {flush_set, flush_way} & {8{flush_active}};
    victim_read_key = '0;
    for (int e = 0; e < 16; e++) begin
      maint_entry[e] = fill_request ? fill_buffer_tentry == 4'(e) : victim_pick_entry[e];
      maint_entry_address = maint_entry_address | ({8{maint_entry[e]}} & {table_key[e][6:0], table_entry_way[e]});
      victim_read_key = victim_read_key | ({KEY_BITS{victim_pick_entry[e]}} & table_key[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      maint_valid <= '0;
    end else begin
      maint_valid <= {maint_valid[2:1], maint_book};
    end
    maint_fill[1] <= book_fill;
    maint_has_entry[1] <= !book_flush;
    maint_buffer[1] <= wb_alloc;
    maint_tentry[1] <= fill_request ? fill_buffer_tentry : victim_pick_index;
    maint_address[1] <= maint_entry_address;
    maint_key <= victim_read_key | flush_key;
    for (int m = 2; m <= 3; m++) begin
      maint_fill[m] <= maint_fill[m-1];
      maint_has_entry[m] <= maint_has_entry[m-1];
      maint_buffer[m] <= maint_buffer[m-1];
      maint_tentry[m] <= maint_tentry[m-1];
      maint_address[m] <= maint_address[m-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      victim_capture <= 1'b0;
    end else begin
      victim_capture <= maint_valid[3] && !maint_fill[3];
    end
    victim_capture_buffer <= maint_buffer[3];
    victim_capture_tentry <= maint_tentry[3];
    victim_capture_has_entry <= maint_has_entry[3];
  end

  assign fill_written = maint_valid[3] && maint_fill[3];

  // ---------------------------------------------------------------------------
  // Data SRAM
  // ---------------------------------------------------------------------------
  logic b5_access;
  logic b2_access;
  logic maint_access;

  assign b5_access = b5.valid && b5.write;
  assign b2_access = b2.valid && b2.write && b2.read;
  assign maint_access = maint_valid[3];

  // The write data select is one-hot, since a cycle has one access.
  assign data_wdata = ({128{b5_access}} & b5_data) | ({128{fill_written}} & fill_buffer_data);

  always_comb begin
    data_enable = b5_access || b2_access || maint_access;
    data_write = 1'b0;
    data_address = maint_address[3];
    if (b5_access) begin
      data_write = 1'b1;
      data_address = {b5.set, b5.way};
    end else if (b2_access) begin
      data_address = {b2.update.key[6:0], b2.way};
    end else if (maint_access) begin
      data_write = maint_fill[3];
    end
  end

  sram_256x128 u_data_sram (
    .clk    (clk),
    .enable (data_enable),
    .write  (data_write),
    .addr   (data_address),
    .wdata  (data_wdata),
    .rdata  (data_rdata)
  );

  // ---------------------------------------------------------------------------
  // B3 operand, B4 increment, B5 data
  // ---------------------------------------------------------------------------
  logic                   operand_load;
  logic                   operand_clock;
  logic                   b4_load;
  logic                   b4_clock;
  logic [127:0]           b4_source;
  logic [127:0]           b4_result;
  logic [7:0]             b4_full;
  logic [7:0]             b4_saturated;

  // One register serves the read data and the write bypass: in B3 an update
  // either has its read data on the SRAM output or its source in B5.
  assign operand_load = b3.valid && b3.write && (b3.read || b3.bypass);
  assign b4_load = b4.valid && b4.write;

  clock_gate u_operand_gate (
    .clk          (clk),
    .enable       (operand_load),
    .test_enable  (test_enable),
    .gated_clk    (operand_clock)
  );

  clock_gate u_b5_gate (
    .clk          (clk),
    .enable       (b4_load),
    .test_enable  (test_enable),
    .gated_clk    (b4_clock)
  );

  // Every update that writes has exactly one of read, bypass and loop set,
  // so the data selects below are one-hot AND-OR terms.
  always_ff @(posedge operand_clock) begin
    operand <= ({128{b3.read}} & data_rdata) | ({128{b3.bypass}} & b5_data);
  end

  // Same-line loop: the selects are flops, so only the select and the
  // increment lie between the B5 register and itself.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      b4_source[16*i +: 16] = ({16{b4.loop}} & b5_data[16*i +: 16]) | ({16{b4.read || b4.bypass}} & operand[16*i +: 16]);
      b4_full[i] = &b4_source[16*i +: 16];
      b4_saturated[i] = b4.mask[i] && b4_full[i];
      b4_result[16*i +: 16] = b4_source[16*i +: 16] + 16'(b4.mask[i] && !b4_full[i]);
    end
  end

  always_ff @(posedge b4_clock) begin
    b5_data <= b4_result;
  end

  always_ff @(posedge clk) begin
    b5_saturated <= b4.write ? b4_saturated : b4.mask;
  end

  // ---------------------------------------------------------------------------
  // Returns
  // ---------------------------------------------------------------------------
  assign ret_valid = b5.valid;
  assign ret.entry = b5.entry;
  assign ret.index = b5.index;
  assign ret.saturated = b5_saturated;

  // ---------------------------------------------------------------------------
  // Fill issue
  // ---------------------------------------------------------------------------
  logic fill_list_push;
  logic fill_beat;

  assign fill_sum_move = fill_sum_valid && (!fill_valid || fill_ready);
  assign fill_stage_move = fill_stage_valid && (!fill_sum_valid || fill_sum_move);
  assign fill_list_push = fill_valid && fill_ready;
  assign fill_beat = r_valid && r_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_stage_valid <= 1'b0;
      fill_sum_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if (!fill_stage_valid || fill_stage_move) begin
        fill_stage_valid <= fill_pick_valid;
      end
      if (!fill_sum_valid || fill_sum_move) begin
        fill_sum_valid <= fill_stage_valid;
      end
      if (fill_sum_move) begin
        fill_valid <= 1'b1;
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
    end
  end

  logic fill_stage_clock;

  clock_gate u_fill_stage_gate (
    .clk          (clk),
    .enable       (!fill_stage_valid || fill_stage_move),
    .test_enable  (test_enable),
    .gated_clk    (fill_stage_clock)
  );

  logic [KEY_BITS-1:0] fill_read_key;

  always_comb begin
    fill_read_key = '0;
    for (int e = 0; e < 16; e++) begin
      fill_read_key = fill_read_key | ({KEY_BITS{fill_pick_entry[e]}} & table_key[e]);
    end
  end

  always_ff @(posedge fill_stage_clock) begin
    fill_stage_tentry <= fill_pick_index;
    fill_stage_key <= fill_read_key;
  end

  logic [SUM_LOW_BITS:0]    fill_low_sum;
  logic                     fill_sum_clock;
  logic [SUM_LOW_BITS-1:0]  fill_sum_low;
  logic                     fill_sum_carry;
  logic [SUM_HIGH_BITS-1:0] fill_sum_high;
  logic [3:0]               fill_sum_tentry;

  assign fill_low_sum = low_sum(cfg_refcount_base, fill_stage_key);

  clock_gate u_fill_sum_gate (
    .clk          (clk),
    .enable       (fill_stage_move),
    .test_enable  (test_enable),
    .gated_clk    (fill_sum_clock)
  );

  always_ff @(posedge fill_sum_clock) begin
    fill_sum_low <= fill_low_sum[SUM_LOW_BITS-1:0];
    fill_sum_carry <= fill_low_sum[SUM_LOW_BITS];
    fill_sum_high <= high_sum(cfg_refcount_base, fill_stage_key);
    fill_sum_tentry <= fill_stage_tentry;
  end

  logic fill_address_clock;

  clock_gate u_fill_address_gate (
    .clk          (clk),
    .enable       (fill_sum_move),
    .test_enable  (test_enable),
    .gated_clk    (fill_address_clock)
  );

  always_ff @(posedge fill_address_clock) begin
    fill_addr <= {fill_sum_high + SUM_HIGH_BITS'(fill_sum_carry), fill_sum_low};
    fill_tentry <= fill_sum_tentry;
  end

  // Outstanding fills in issue order
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_list_head <= '0;
      fill_list_count <= '0;
    end else begin
      if (fill_beat) begin
        fill_list_head <= fill_list_head + 3'd1;
      end
      fill_list_count <= fill_list_count + 4'(fill_list_push) - 4'(fill_beat);
    end
    if (fill_list_push) begin
      fill_list[3'(fill_list_head + fill_list_count[2:0])] <= fill_tentry;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill data buffer
  // ---------------------------------------------------------------------------
  logic fill_buffer_clock;

  assign r_ready = !fill_full;
  assign fill_fail = fill_full && !fill_claimed && fill_buffer_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_full <= 1'b0;
      fill_claimed <= 1'b0;
    end else begin
      if (fill_beat) begin
        fill_full <= 1'b1;
      end else if (fill_written || fill_fail) begin
        fill_full <= 1'b0;
      end
      if (book_fill) begin
        fill_claimed <= 1'b1;
      end else if (fill_written) begin
        fill_claimed <= 1'b0;
      end
    end
  end

  clock_gate u_fill_buffer_gate (
    .clk          (clk),
    .enable       (fill_beat),
    .test_enable  (test_enable),
    .gated_clk    (fill_buffer_clock)
  );

  always_ff @(posedge fill_buffer_clock) begin
    fill_buffer_data <= r_data;
    fill_buffer_error <= r_error;
    fill_buffer_tentry <= fill_list[fill_list_head];
  end

  // ---------------------------------------------------------------------------
  // Write-back buffers
  // ---------------------------------------------------------------------------
  logic [1:0]             wb_load;
  logic [1:0]             wb_clock;
  logic                   wb_error_pending;

  // The send pointer is kept one-hot for the output selects.
  assign wb_send = wb_send_select[1];
  assign wb_valid = wb_state[wb_send] == WB_LOADED;
  assign wb_addr = ({44{wb_send_select[0]}} & wb_buffer_addr[0]) | ({44{wb_send_select[1]}} & wb_buffer_addr[1]);
  assign wb_data = ({128{wb_send_select[0]}} & wb_buffer_data[0]) | ({128{wb_send_select[1]}} & wb_buffer_data[1]);
  assign wb_done_valid = b_valid && wb_has_entry[wb_response];
  assign wb_done_index = wb_tentry[wb_response];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_state <= '0;
      wb_alloc <= 1'b0;
      wb_send_select <= 2'b01;
      wb_response <= 1'b0;
      wb_error_pending <= 1'b0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (wb_state[w] == WB_RELEASE) begin
          wb_state[w] <= WB_FREE;
        end
      end
      if (maint_book && !book_fill) begin
        wb_state[wb_alloc] <= WB_RESERVED;
        wb_alloc <= !wb_alloc;
      end
      if (victim_capture) begin
        wb_state[victim_capture_buffer] <= WB_LOADED;
      end
      if (wb_valid && wb_ready) begin
        wb_state[wb_send] <= WB_SENT;
        wb_send_select <= {wb_send_select[0], wb_send_select[1]};
      end
      if (b_valid) begin
        wb_state[wb_response] <= WB_RELEASE;
        wb_response <= !wb_response;
      end
      wb_error_pending <= b_valid && b_error;
    end
    if (maint_book && !book_fill) begin
      wb_has_entry[wb_alloc] <= !book_flush;
      wb_tentry[wb_alloc] <= victim_pick_index;
    end
    if (b_valid) begin
      wb_error_select <= {wb_response, !wb_response};
    end
  end

  // Write-back address halves, summed while the line is read
  logic [SUM_LOW_BITS:0]    maint_low_sum;
  logic                     maint_sum_clock;
  logic [SUM_LOW_BITS-1:0]  maint_sum_low;
  logic                     maint_sum_carry;
  logic [SUM_HIGH_BITS-1:0] maint_sum_high;
  logic [47:4]              maint_address_sum;

  assign maint_low_sum = low_sum(cfg_refcount_base, maint_key);

  clock_gate u_maint_sum_gate (
    .clk          (clk),
    .enable       (maint_valid[1] && !maint_fill[1]),
    .test_enable  (test_enable),
    .gated_clk    (maint_sum_clock)
  );

  always_ff @(posedge maint_sum_clock) begin
    maint_sum_low <= maint_low_sum[SUM_LOW_BITS-1:0];
    maint_sum_carry <= maint_low_sum[SUM_LOW_BITS];
    maint_sum_high <= high_sum(cfg_refcount_base, maint_key);
  end

  assign maint_address_sum = {maint_sum_high + SUM_HIGH_BITS'(maint_sum_carry), maint_sum_low};

  for (genvar w = 0; w < 2; w++) begin : g_wb_buffer
    logic address_clock;

    assign wb_load[w] = victim_capture && victim_capture_buffer == 1'(w);

    clock_gate u_address_gate (
      .clk          (clk),
      .enable       (maint_valid[2] && !maint_fill[2] && maint_buffer[2] == 1'(w)),
      .test_enable  (test_enable),
      .gated_clk    (address_clock)
    );

    logic [47:4] address;

    always_ff @(posedge address_clock) begin
      address <= maint_address_sum;
    end

    assign wb_buffer_addr[w] = address;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (wb_load[w]),
      .test_enable  (test_enable),
      .gated_clk    (wb_clock[w])
    );

    logic [127:0] data;

    always_ff @(posedge wb_clock[w]) begin
      data <= data_rdata;
    end

    assign wb_buffer_data[w] = data;
  end

  // The buffer is kept for one cycle after its response for the error outputs.
  assign wb_error_valid = wb_error_pending;
  assign wb_error_addr = ({44{wb_error_select[0]}} & wb_buffer_addr[0]) | ({44{wb_error_select[1]}} & wb_buffer_addr[1]);
  assign wb_error_data = ({128{wb_error_select[0]}} & wb_buffer_data[0]) | ({128{wb_error_select[1]}} & wb_buffer_data[1]);

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  // The tag SRAM and the valid bits are read at the flush set in every cycle
  // of the walk, so the tags and the valid bits of the set are at hand from
  // the second cycle on. A valid bit cleared by the walk is stale for one
  // cycle, in which the walk has moved to the other way.
  assign flush_active = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      flush_done <= 1'b0;
      flush_set <= '0;
      flush_way <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_READ;
            flush_done <= 1'b0;
            flush_set <= '0;
            flush_way <= 1'b0;
          end
        end
        FLUSH_READ: begin
          flush_state <= FLUSH_WAY;
        end
        FLUSH_WAY: begin
          if (!pre_valid[flush_way] || book_flush) begin
            flush_way <= !flush_way;
            if (flush_way) begin
              flush_set <= flush_set + 7'd1;
              flush_state <= (flush_set == 7'd127) ? FLUSH_DRAIN : FLUSH_READ;
            end
          end
        end
        default: begin
          if (maint_valid == '0 && !victim_capture && wb_state == '0) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else begin
      idle <= fifo_count == 3'd0 && !in_valid && !candidate_valid
           && !b0.valid && !b1.valid && !b2.valid && !b3.valid && !b4.valid && !b5.valid
           && slot_occupied == 8'd0 && table_empty && !invalidate_valid && tag_pending == 2'd0
           && maint_valid == '0 && !victim_capture && wb_state == '0
           && !fill_stage_valid && !fill_sum_valid && !fill_valid && fill_list_count == 4'd0 && !fill_full
           && !flush_active && !flush_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && fifo_count == 3'd6)) else $error("refcount_bank %0d: input FIFO overflow", BANK);
      assert (!(hold_new && !hold_free_found)) else $error("refcount_bank %0d: hold queue overflow", BANK);
      assert (32'(b5_access) + 32'(b2_access) + 32'(maint_access) <= 1) else $error("refcount_bank %0d: data SRAM cycle used twice", BANK);
      if (data_enable) begin
        assert (booked[0]) else $error("refcount_bank %0d: data SRAM access without a reservation", BANK);
      end
      if (maint_book || (enter && !has_source)) begin
        assert (!booked[3]) else $error("refcount_bank %0d: data SRAM cycle reserved twice", BANK);
      end
      assert (!(maint_book && enter && !has_source)) else $error("refcount_bank %0d: data SRAM cycle reserved twice", BANK);
      if (miss_allocate) begin
        assert (table_free_count >= (victim_valid ? 5'd2 : 5'd1)) else $error("refcount_bank %0d: no free table entries for a miss", BANK);
        assert (|tag_merge || tag_alloc_found) else $error("refcount_bank %0d: more than two tag writes pending", BANK);
      end
      if (b4.valid && b4.write && b4.loop) begin
        assert (b5.valid && b5.write && {b5.set, b5.way} == {b4.set, b4.way})
          else $error("refcount_bank %0d: loop bypass without its source", BANK);
      end
      if (b3.valid && b3.write && b3.bypass) begin
        assert (b5.valid && b5.write && {b5.set, b5.way} == {b3.set, b3.way})
          else $error("refcount_bank %0d: write bypass without its source", BANK);
      end
      if (invalidate_valid) begin
        assert (b2.valid && !b2.write) else $error("refcount_bank %0d: failed fill freed without its update in B2", BANK);
      end
      if (fill_beat) begin
        assert (fill_list_count != 4'd0) else $error("refcount_bank %0d: fill data without a fill", BANK);
      end
      if (fill_list_push) begin
        assert (fill_list_count != 4'd8 || fill_beat) else $error("refcount_bank %0d: outstanding fill list overflow", BANK);
      end
      if (b_valid) begin
        assert (wb_state[wb_response] == WB_SENT) else $error("refcount_bank %0d: write response without a write-back", BANK);
      end
      if (flush_start) begin
        assert (idle) else $error("refcount_bank %0d: flush started while busy", BANK);
      end
    end
  end

endmodule
