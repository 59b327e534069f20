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

  // B1 commands
  input  logic                       held_inc_valid,
  input  logic [3:0]                 held_inc_index,
  input  logic                       held_dec_valid,
  input  logic [3:0]                 held_dec_index,
  input  logic                       fill_alloc_valid,
  input  logic [3:0]                 fill_alloc_index,
  input  logic [KEY_BITS-1:0]        fill_alloc_key,
  input  logic                       fill_alloc_way,
  input  logic                       fill_alloc_wait,
  input  logic [3:0]                 fill_alloc_held,
  input  logic                       victim_alloc_valid,
  input  logic [3:0]                 victim_alloc_index,
  input  logic [KEY_BITS-1:0]        victim_alloc_key,

  // Victim reads
  output logic                       victim_pick_valid,
  output logic [3:0]                 victim_pick_index,
  input  logic                       victim_book_valid,
  input  logic                       victim_done_valid,
  input  logic [3:0]                 victim_done_index,

  // Fills
  output logic                       fill_pick_valid,
  output logic [3:0]                 fill_pick_index,
  input  logic                       fill_take_valid,
  input  logic [3:0]                 fill_take_index,
  input  logic                       fill_fail_valid,
  input  logic [3:0]                 fill_fail_index,
  input  logic                       fill_written_valid,
  input  logic [3:0]                 fill_written_index,

  // Write responses
  input  logic                       wb_done_valid,
  input  logic [3:0]                 wb_done_index,

  // Way of a failed fill, one cycle after its entry is freed
  output logic [15:0]                invalidate_entry,
  output logic                       invalidate_valid,
  output logic [6:0]                 invalidate_set,
  output logic                       invalidate_way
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
      if (!entry_used[e]) begin
        if (found_first && !found_second) begin
          free_second = 4'(e);
          found_second = 1'b1;
        end
        if (!found_first) begin
          free_first = 4'(e);
          found_first = 1'b1;
        end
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
  assign victim_pick_index = victim_order[victim_head];

  always_comb begin
    fill_pick_valid = 1'b0;
    fill_pick_index = '0;
    for (int e = 15; e >= 0; e--) begin
      if (state[e] == FILL && step[e] == READY) begin
        fill_pick_valid = 1'b1;
        fill_pick_index = 4'(e);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      state_next[e] = state[e];
      step_next[e] = step[e];
      held_next[e] = held[e];

      // A new FILL entry takes its held count one cycle after the miss, to
      // keep the tag compare out of the count registers. The count is not
      // tested or changed in that cycle, since the fill cannot be written yet
      // and the miss was the only update in B1.
      if (held_load[e]) begin
        held_next[e] = held_load_value;
      end

      // Held count
      if (held_inc_valid && held_inc_index == 4'(e)) begin
        held_next[e] = held_next[e] + 4'd1;
      end
      if (held_dec_valid && held_dec_index == 4'(e)) begin
        held_next[e] = held_next[e] - 4'd1;
      end

      // Fill steps
      if (victim_done_valid && state[e] == FILL && step[e] == VICTIM_WAIT && partner[victim_done_index] == 4'(e)) begin
        step_next[e] = READY;
      end
      if (fill_take_valid && fill_take_index == 4'(e)) begin
        step_next[e] = ISSUED;
      end
      if (fill_fail_valid && fill_fail_index == 4'(e)) begin
        step_next[e] = FAILED;
      end
      if (fill_written_valid && fill_written_index == 4'(e)) begin
        step_next[e] = WRITTEN;
      end

      // State changes
      if (victim_done_valid && victim_done_index == 4'(e)) begin
        state_next[e] = WB;
      end
      if (state[e] == FILL && step_next[e] == WRITTEN && held_next[e] == 4'd0) begin
        state_next[e] = FREE;
      end
      release_next[e] = state[e] == FILL && step_next[e] == FAILED && held_next[e] == 4'd0;
      if (release_next[e]) begin
        state_next[e] = FREE;
      end
      if (wb_done_valid && wb_done_index == 4'(e)) begin
        state_next[e] = FREE;
      end
      if (state_next[e] == FREE) begin
        held_next[e] = 4'd0;
      end

      // Allocation
      if (fill_alloc_valid && fill_alloc_index == 4'(e)) begin
        state_next[e] = FILL;
        step_next[e] = fill_alloc_wait ? VICTIM_WAIT : READY;
      end
      if (victim_alloc_valid && victim_alloc_index == 4'(e)) begin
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
      for (int e = 0; e < 16; e++) begin
        held_load[e] <= fill_alloc_valid && fill_alloc_index == 4'(e);
      end
    end
    if (fill_alloc_valid) begin
      held_load_value <= fill_alloc_held;
    end
    if (victim_alloc_valid) begin
      victim_order[3'(victim_head + victim_count[2:0])] <= victim_alloc_index;
    end
  end

  // Way of a failed fill, read in the cycle after its entry is freed. The
  // entry can be taken again only at the end of that cycle, so its key and
  // way still hold, and at most one entry is freed this way per cycle.
  always_comb begin
    invalidate_entry = released;
    invalidate_valid = |released;
    invalidate_set = '0;
    invalidate_way = 1'b0;
    for (int e = 0; e < 16; e++) begin
      if (released[e]) begin
        invalidate_set = invalidate_set | entry_key[e][6:0];
        invalidate_way = invalidate_way | entry_way[e];
      end
    end
  end

  // Line, way and partner of a new entry, one clock gate per entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic load;
    logic victim;
    logic entry_clock;

    assign victim = victim_alloc_valid && victim_alloc_index == 4'(e);
    assign load = (fill_alloc_valid && fill_alloc_index == 4'(e)) || victim;

    clock_gate u_gate (
      .clk          (clk),
      .enable       (load),
      .test_enable  (test_enable),
      .gated_clk    (entry_clock)
    );

    logic [KEY_BITS-1:0] key;
    logic                way;
    logic [3:0]          fill_entry;

    always_ff @(posedge entry_clock) begin
      key <= victim ? victim_alloc_key : fill_alloc_key;
      way <= fill_alloc_way;
      fill_entry <= fill_alloc_index;
    end

    assign entry_key[e] = key;
    assign entry_way[e] = way;
    assign partner[e] = fill_entry;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < 16; e++) begin
        if ((fill_alloc_valid && fill_alloc_index == 4'(e)) || (victim_alloc_valid && victim_alloc_index == 4'(e))) begin
          assert (state[e] == FREE) else $error("inflight_table: entry %0d allocated while in use", e);
        end
        if (held_dec_valid && held_dec_index == 4'(e)) begin
          assert (held[e] != 4'd0 || (held_inc_valid && held_inc_index == 4'(e))) else $error("inflight_table: held count of entry %0d below 0", e);
        end
        if (held_inc_valid && held_inc_index == 4'(e)) begin
          assert (state[e] != FREE) else $error("inflight_table: held count of free entry %0d raised", e);
        end
      end
      assert ((released & (released - 16'd1)) == 16'd0) else $error("inflight_table: two failed fills freed in one cycle");
      if (victim_alloc_valid) begin
        assert (victim_count != 4'd8 || victim_book_valid) else $error("inflight_table: victim order list overflow");
      end
    end
  end

endmodule
