// =============================================================================
// inflight_table.sv    In-flight line table of a refcount bank
// =============================================================================

module inflight_table #(
  parameter int KEY_BITS = 34
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  // Entry contents
  output logic [15:0][KEY_BITS-1:0]  entry_key,
  output logic [15:0]                entry_way,
  output logic [15:0]                entry_used,
  output logic [15:0]                entry_fill,
  output logic [15:0]                entry_written,
  output logic [15:0]                entry_failed,
  output logic [4:0]                 free_count,
  output logic [3:0]                 free_first,
  output logic [3:0]                 free_second,
  output logic                       empty,

  // B1 commands, entries one-hot
  input  logic [15:0]                held_inc_entry,
  input  logic [15:0]                held_dec_entry,
  input  logic                       fill_alloc_valid,
  input  logic [KEY_BITS-1:0]        fill_alloc_key,
  input  logic                       fill_alloc_way,
  input  logic                       fill_alloc_wait,
  input  logic [3:0]                 fill_alloc_held,
  input  logic                       victim_alloc_valid,
  input  logic [KEY_BITS-8:0]        victim_alloc_tag,

  // Victim reads
  output logic                       victim_pick_valid,
  output logic [3:0]                 victim_pick_index,
  output logic [15:0]                victim_pick_entry,
  input  logic                       victim_book_valid,
  input  logic                       victim_done_valid,
  input  logic [3:0]                 victim_done_index,

  // Fills
  output logic                       fill_pick_valid,
  output logic [3:0]                 fill_pick_index,
  output logic [15:0]                fill_pick_entry,
  input  logic                       fill_take_valid,
  input  logic                       fill_fail_valid,
  input  logic [3:0]                 fill_fail_index,
  input  logic                       fill_written_valid,
  input  logic [3:0]                 fill_written_index,

  // Write responses
  input  logic                       wb_done_valid,
  input  logic [3:0]                 wb_done_index,

  // Failed fill freed in the previous cycle
  output logic [15:0]                invalidate_entry,
  output logic                       invalidate_valid
);

  // ---------------------------------------------------------------------------
  // States and fill steps
  // ---------------------------------------------------------------------------
  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] FILL   = 2'd1;
  localparam logic [1:0] VICTIM = 2'd2;
  localparam logic [1:0] WB     = 2'd3;

  localparam logic [2:0] VICTIM_WAIT = 3'd0;
  localparam logic [2:0] READY       = 3'd1;
  localparam logic [2:0] ISSUED      = 3'd2;
  localparam logic [2:0] WRITTEN     = 3'd3;
  localparam logic [2:0] FAILED      = 3'd4;

  logic [15:0][1:0]  state;
  logic [15:0][2:0]  step;
  logic [15:0][3:0]  held;
  logic [15:0][3:0]  partner;
  logic [7:0][3:0]   victim_order;
  logic [2:0]        victim_head;
  logic [3:0]        victim_count;

  logic [15:0][1:0]  state_next;
  logic [15:0][2:0]  step_next;
  logic [15:0][3:0]  held_next;
  logic [15:0]       release_next;
  logic [15:0]       released;
  logic [15:0]       held_load;
  logic [3:0]        held_load_value;

  logic [15:0]       free_first_entry;
  logic [15:0]       free_second_entry;
  logic [15:0]       fill_alloc_entry;
  logic [15:0]       victim_alloc_entry;
  logic [15:0]       fill_take_entry;
  logic [15:0]       fill_fail_entry;
  logic [15:0]       fill_written_entry;
  logic [15:0]       wb_done_entry;
  logic [15:0]       victim_done_entry;
  logic [15:0]       victim_ready_entry;

  // ---------------------------------------------------------------------------
  // Entry flags
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      entry_used[e] = state[e] != FREE;
      entry_fill[e] = state[e] == FILL;
      entry_written[e] = state[e] == FILL && step[e] == WRITTEN;
      entry_failed[e] = state[e] == FILL && step[e] == FAILED;
    end
  end

  always_comb begin
    free_count = '0;
    for (int e = 0; e < 16; e++) begin
      free_count = free_count + 5'(!entry_used[e]);
    end
  end

  // Two lowest free entries
  always_comb begin
    logic found_first;
    logic found_second;
    found_first = 1'b0;
    found_second = 1'b0;
    free_first = '0;
    free_second = '0;
    for (int e = 0; e < 16; e++) begin
      free_first_entry[e] = !entry_used[e] && !found_first;
      free_second_entry[e] = !entry_used[e] && found_first && !found_second;
      found_second = found_second || free_second_entry[e];
      found_first = found_first || !entry_used[e];
      if (free_first_entry[e]) begin
        free_first = free_first | 4'(e);
      end
      if (free_second_entry[e]) begin
        free_second = free_second | 4'(e);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Victim and fill choice
  // ---------------------------------------------------------------------------
  // Victims are read in the order of their misses, so none waits forever. A
  // VICTIM entry always has a FILL entry waiting for it, and the hold queue
  // bounds the FILL entries at eight, so eight places are enough.
  assign victim_pick_valid = victim_count != 4'd0;

  always_comb begin
    victim_pick_index = '0;
    for (int v = 0; v < 8; v++) begin
      victim_pick_index = victim_pick_index | ({4{victim_head == 3'(v)}} & victim_order[v]);
    end
    for (int e = 0; e < 16; e++) begin
      victim_pick_entry[e] = victim_pick_valid && victim_pick_index == 4'(e);
    end
  end

  // Lowest READY entry
  always_comb begin
    logic found;
    found = 1'b0;
    fill_pick_index = '0;
    for (int e = 0; e < 16; e++) begin
      fill_pick_entry[e] = state[e] == FILL && step[e] == READY && !found;
      found = found || fill_pick_entry[e];
      if (fill_pick_entry[e]) begin
        fill_pick_index = fill_pick_index | 4'(e);
      end
    end
    fill_pick_valid = found;
  end

  // ---------------------------------------------------------------------------
  // Command decoders
  // ---------------------------------------------------------------------------
  // The fill made ready by a victim read is found through the partner of the
  // VICTIM entry.
  always_comb begin
    logic [3:0] ready_index;
    ready_index = '0;
    for (int e = 0; e < 16; e++) begin
      fill_alloc_entry[e] = fill_alloc_valid && free_first_entry[e];
      victim_alloc_entry[e] = victim_alloc_valid && free_second_entry[e];
      fill_take_entry[e] = fill_take_valid && fill_pick_entry[e];
      fill_fail_entry[e] = fill_fail_valid && fill_fail_index == 4'(e);
      fill_written_entry[e] = fill_written_valid && fill_written_index == 4'(e);
      wb_done_entry[e] = wb_done_valid && wb_done_index == 4'(e);
      victim_done_entry[e] = victim_done_valid && victim_done_index == 4'(e);
      ready_index = ready_index | ({4{victim_done_entry[e]}} & partner[e]);
    end
    for (int e = 0; e < 16; e++) begin
      victim_ready_entry[e] = victim_done_valid && ready_index == 4'(e);
    end
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic       up;
      logic       down;
      logic [3:0] base;

      state_next[e] = state[e];
      step_next[e] = step[e];

      // A new FILL entry takes its held count one cycle after the miss, to
      // keep the tag compare out of the count registers. The count is not
      // tested or changed in that cycle, since the fill cannot be written yet
      // and the miss was the only update in B1. The count of a free entry is
      // zero, so the load is an OR.
      up = held_inc_entry[e] && !held_dec_entry[e];
      down = held_dec_entry[e] && !held_inc_entry[e];
      base = held[e] | ({4{held_load[e]}} & held_load_value);
      held_next[e] = base + {{3{down}}, up || down};

      // Fill steps
      if (victim_ready_entry[e] && state[e] == FILL && step[e] == VICTIM_WAIT) begin
        step_next[e] = READY;
      end
      if (fill_take_entry[e]) begin
        step_next[e] = ISSUED;
      end
      if (fill_fail_entry[e]) begin
        step_next[e] = FAILED;
      end
      if (fill_written_entry[e]) begin
        step_next[e] = WRITTEN;
      end

      // State changes. Only a VICTIM or WB entry can be freed with held
      // updates linked, and it is freed by its write response.
      if (victim_done_entry[e]) begin
        state_next[e] = WB;
      end
      if (state[e] == FILL && step_next[e] == WRITTEN && held_next[e] == 4'd0) begin
        state_next[e] = FREE;
      end
      release_next[e] = state[e] == FILL && step_next[e] == FAILED && held_next[e] == 4'd0;
      if (release_next[e]) begin
        state_next[e] = FREE;
      end
      if (wb_done_entry[e]) begin
        state_next[e] = FREE;
        held_next[e] = 4'd0;
      end

      // Allocation
      if (fill_alloc_entry[e]) begin
        state_next[e] = FILL;
        step_next[e] = fill_alloc_wait ? VICTIM_WAIT : READY;
      end
      if (victim_alloc_entry[e]) begin
        state_next[e] = VICTIM;
      end
    end
  end

  assign empty = entry_used == 16'd0;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= '0;
      step <= '0;
      held <= '0;
      victim_head <= '0;
      victim_count <= '0;
      released <= '0;
      held_load <= '0;
    end else begin
      state <= state_next;
      step <= step_next;
      held <= held_next;
      if (victim_book_valid) begin
        victim_head <= victim_head + 3'd1;
      end
      victim_count <= victim_count + 4'(victim_alloc_valid) - 4'(victim_book_valid);
      released <= release_next;
      held_load <= fill_alloc_entry;
    end
    held_load_value <= fill_alloc_held;
    if (victim_alloc_valid) begin
      victim_order[3'(victim_head + victim_count[2:0])] <= free_second;
    end
  end

  // A failed fill is freed by the last of its held updates as it passes B1,
  // so the bank takes the set and way to invalidate from that update in B2.
  // At most one entry is freed this way per cycle.
  assign invalidate_entry = released;
  assign invalidate_valid = |released;

  // Line, way and partner of a new entry, one clock gate per entry. A victim
  // is in the set of its miss, so only the tag has two sources, and their
  // selects are one-hot, which keeps the tag select to one gate a bit.
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (fill_alloc_entry[e] || victim_alloc_entry[e]),
      .test_enable  (test_enable),
      .gated_clk    (entry_clock)
    );

    logic [KEY_BITS-1:0] key;
    logic                way;
    logic [3:0]          fill_entry;

    always_ff @(posedge entry_clock) begin
      key[6:0] <= fill_alloc_key[6:0];
      key[KEY_BITS-1:7] <= ({(KEY_BITS-7){fill_alloc_entry[e]}} & fill_alloc_key[KEY_BITS-1:7])
                         | ({(KEY_BITS-7){victim_alloc_entry[e]}} & victim_alloc_tag);
      way <= fill_alloc_way;
      fill_entry <= free_first;
    end

    assign entry_key[e] = key;
    assign entry_way[e] = way;
    assign partner[e] = fill_entry;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic [15:0] alloc_in_use;
  logic [15:0] held_below_zero;
  logic [15:0] held_raised_free;

  always_comb begin
    alloc_in_use = (fill_alloc_entry | victim_alloc_entry) & entry_used;
    held_raised_free = held_inc_entry & ~entry_used;
    for (int e = 0; e < 16; e++) begin
      held_below_zero[e] = held_dec_entry[e] && !held_inc_entry[e] && held[e] == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (alloc_in_use == 16'd0) else $error("inflight_table: entries %h allocated while in use", alloc_in_use);
      assert (held_below_zero == 16'd0) else $error("inflight_table: held count of entries %h below 0", held_below_zero);
      assert (held_raised_free == 16'd0) else $error("inflight_table: held count of free entries %h raised", held_raised_free);
      assert ((released & (released - 16'd1)) == 16'd0) else $error("inflight_table: two failed fills freed in one cycle");
      if (victim_alloc_valid) begin
        assert (victim_count != 4'd8 || victim_book_valid) else $error("inflight_table: victim order list overflow");
      end
    end
  end

endmodule
