// =============================================================================
// lane_crossbar.sv    Lane to bank crossbar and return path
// =============================================================================

module lane_crossbar
  import clone_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           test_enable,

  // Walker lanes
  input  logic [LANES-1:0]               lane_valid,
  input  line_update_t [LANES-1:0]       lane_update,
  output logic                           lane_ready,

  // Bank inputs
  output logic [NUM_BANKS-1:0]           bank_valid,
  output line_update_t [NUM_BANKS-1:0]   bank_update,
  input  logic [NUM_BANKS-1:0]           bank_credit,

  // Returns
  input  logic [NUM_BANKS-1:0]           bank_ret_valid,
  input  line_return_t [NUM_BANKS-1:0]   bank_ret,
  output logic [NUM_BANKS-1:0]           commit_ret_valid,
  output line_return_t [NUM_BANKS-1:0]   commit_ret
);

  // Bank input FIFO depth
  localparam int CREDITS = 6;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]         credit_far;
  logic [NUM_BANKS-1:0]         credit_near;
  logic [NUM_BANKS-1:0][2:0]    credit_count;
  logic [NUM_BANKS-1:0][2:0]    credit_count_next;
  logic [NUM_BANKS-1:0]         credit_take;
  logic [NUM_BANKS-1:0]         credit_left;
  logic                         group_move;

  assign group_move = lane_ready & (|lane_valid);

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_take[b] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] & (lane_update[k].bank == 3'(b))) begin
          credit_take[b] = lane_ready;
        end
      end
      credit_count_next[b] = credit_count[b] - 3'(credit_take[b]) + 3'(credit_near[b]);
      credit_left[b]       = (credit_count_next[b] != 3'd0) | credit_far[b];
    end
  end

  // lane_ready is a flop so that it starts no long path in the walker. It
  // holds when every bank keeps a credit for the next cycle, counting the
  // credit that moves to the near register then. The loop is five cycles,
  // one short of the six credits.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_far   <= '0;
      credit_near  <= '0;
      lane_ready   <= 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        credit_count[b] <= 3'(CREDITS);
      end
    end else begin
      credit_far   <= bank_credit;
      credit_near  <= credit_far;
      credit_count <= credit_count_next;
      lane_ready   <= &credit_left;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane entry registers
  // ---------------------------------------------------------------------------
  // The lanes of a group carry consecutive lines and indices of one piece,
  // so only lane 0 keeps its line, index and entry.
  logic [LANES-1:0]             entry_valid;
  logic [LANES-1:0][2:0]        entry_bank;
  logic [LANES-1:0][7:0]        entry_mask;
  logic [LINE_BITS-1:0]         entry_line;
  logic [3:0]                   entry_index;
  logic [ENTRY_BITS-1:0]        entry_entry;
  logic                         entry_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= lane_valid & {LANES{lane_ready}};
    end
  end

  clock_gate u_entry_gate (
    .clk          (clk),
    .enable       (group_move),
    .test_enable  (test_enable),
    .gated_clk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int k = 0; k < LANES; k++) begin
      entry_bank[k] <= lane_update[k].bank;
      entry_mask[k] <= lane_update[k].mask;
    end
    entry_line  <= lane_update[0].line;
    entry_index <= lane_update[0].index;
    entry_entry <= lane_update[0].entry;
  end

  // ---------------------------------------------------------------------------
  // Routing and bank-side registers
  // ---------------------------------------------------------------------------
  logic [LINE_BITS-1:2]         line_next;

  assign line_next = entry_line[LINE_BITS-1:2] + (LINE_BITS-2)'(1);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [LANES-1:0]  select;
    logic [1:0]        lane;
    logic [2:0]        low_sum;
    logic [7:0]        mask;
    logic              route;
    logic              bank_clk;
    line_update_t      bank_held;

    always_comb begin
      lane = 2'd0;
      mask = 8'd0;
      for (int k = 0; k < LANES; k++) begin
        select[k] = entry_valid[k] & (entry_bank[k] == 3'(b));
        if (select[k]) begin
          lane = lane | 2'(k);
          mask = mask | entry_mask[k];
        end
      end
    end

    assign route   = |select;
    assign low_sum = {1'b0, entry_line[1:0]} + {1'b0, lane};

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_valid[b] <= 1'b0;
      end else begin
        bank_valid[b] <= route;
      end
    end

    clock_gate u_bank_gate (
      .clk          (clk),
      .enable       (route),
      .test_enable  (test_enable),
      .gated_clk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_held.line  <= {low_sum[2] ? line_next : entry_line[LINE_BITS-1:2], low_sum[1:0]};
      bank_held.mask  <= mask;
      bank_held.entry <= entry_entry;
      bank_held.index <= entry_index + 4'(lane);
    end

    assign bank_update[b] = '{
      bank:  3'(b),
      line:  bank_held.line,
      mask:  bank_held.mask,
      entry: bank_held.entry,
      index: bank_held.index
    };
  end

  // ---------------------------------------------------------------------------
  // Returns
  // ---------------------------------------------------------------------------
  logic [NUM_BANKS-1:0]         return_valid;
  line_return_t [NUM_BANKS-1:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid     <= '0;
      commit_ret_valid <= '0;
    end else begin
      return_valid     <= bank_ret_valid;
      commit_ret_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_data <= bank_ret;
    commit_ret  <= return_data;
  end

endmodule
