// =============================================================================
// extent_walker.sv    Source map walk, descriptor cache and line issue
// =============================================================================

module extent_walker
  import clone_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  // Requests from the intake
  input  logic                      in_valid,
  output logic                      in_ready,
  input  intake_request_t           in_request,

  // Configuration and control
  input  logic [47:3]               cfg_map_base,
  input  logic [4:0]                cfg_map_shift,
  input  logic                      cmd_invalidate,
  input  logic                      engine_error,

  // Headers and pieces to the commit unit
  output logic                      header_valid,
  input  logic                      header_ready,
  output request_header_t           header,
  output logic                      piece_valid,
  input  logic                      piece_ready,
  output piece_t                    piece,
  input  logic [ENTRY_BITS-1:0]     piece_entry,

  // Line updates to the crossbar
  output logic [LANES-1:0]          lane_valid,
  output line_update_t [LANES-1:0]  lane_update,
  input  logic                      lane_ready,

  // Descriptor reads
  output logic                      ar_valid,
  input  logic                      ar_ready,
  output logic [47:0]               ar_addr,
  input  logic                      r_valid,
  output logic                      r_ready,
  input  logic [127:0]              r_data,
  input  logic                      r_last,
  input  logic                      r_error,

  output logic                      idle
);

  localparam int GROUP_BITS  = 37;
  localparam int READS       = 4;
  localparam int QUEUE_DEPTH = 3;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_RUN,
    WALK_DRAIN,
    WALK_MISS,
    WALK_WAIT
  } walk_state_t;

  typedef enum logic [1:0] {
    ACTION_NONE,
    ACTION_EMPTY,
    ACTION_COPY,
    ACTION_SHARE
  } action_t;

  // Lookup result on its way to the overlap compare
  typedef struct packed {
    logic                  last;
    logic                  empty;
    logic                  force_copy;
    logic [5:0]            low;
    logic [6:0]            high;
    logic [21:0]           offset;
    logic                  mapped;
    logic                  fragmented;
    logic [5:0]            first;
    logic [6:0]            count;
    logic [PHYS_BITS-1:0]  physical;
  } lookup_t;

  // ---------------------------------------------------------------------------
  // Bank of a line
  // ---------------------------------------------------------------------------
  // Residues by digit sums, because 8 is 1 modulo 7 and 4 is 1 modulo 3.
  // The six-bank residue joins the low bit to the residue modulo 3.
  function automatic logic [2:0] residue7(input logic [LINE_BITS-1:0] line);
    logic [38:0]     padded;
    logic [7:0][3:0] level1;
    logic [3:0][4:0] level2;
    logic [1:0][5:0] level3;
    logic [6:0]      level4;
    logic [3:0]      fold1;
    logic [3:0]      fold2;
    padded = 39'(line);
    for (int i = 0; i < 6; i++) begin
      level1[i] = {1'b0, padded[6*i +: 3]} + {1'b0, padded[6*i+3 +: 3]};
    end
    level1[6] = {1'b0, padded[36 +: 3]};
    level1[7] = 4'd0;
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    level4 = {1'b0, level3[0]} + {1'b0, level3[1]};
    fold1  = {1'b0, level4[2:0]} + {1'b0, level4[5:3]} + {3'b0, level4[6]};
    fold2  = {1'b0, fold1[2:0]} + {3'b0, fold1[3]};
    if (fold2 >= 4'd7) begin
      fold2 = fold2 - 4'd7;
    end
    return fold2[2:0];
  endfunction

  function automatic logic [2:0] residue6(input logic [LINE_BITS-1:0] line);
    logic [39:0]     padded;
    logic [9:0][2:0] level1;
    logic [4:0][3:0] level2;
    logic [2:0][4:0] level3;
    logic [6:0]      level4;
    logic [3:0]      fold1;
    logic [2:0]      fold2;
    logic [2:0]      fold3;
    logic [1:0]      third;
    padded = 40'(line);
    for (int i = 0; i < 10; i++) begin
      level1[i] = {1'b0, padded[4*i +: 2]} + {1'b0, padded[4*i+2 +: 2]};
    end
    for (int i = 0; i < 5; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    level3[0] = {1'b0, level2[0]} + {1'b0, level2[1]};
    level3[1] = {1'b0, level2[2]} + {1'b0, level2[3]};
    level3[2] = {1'b0, level2[4]};
    level4 = {2'b0, level3[0]} + {2'b0, level3[1]} + {2'b0, level3[2]};
    fold1  = {2'b0, level4[1:0]} + {2'b0, level4[3:2]} + {2'b0, level4[5:4]} + {3'b0, level4[6]};
    fold2  = {1'b0, fold1[1:0]} + {1'b0, fold1[3:2]};
    fold3  = {1'b0, fold2[1:0]} + {2'b0, fold2[2]};
    case (fold3)
      3'd1,
      3'd4:    third = 2'd1;
      3'd2:    third = 2'd2;
      default: third = 2'd0;
    endcase
    case ({line[0], third})
      3'b001:  return 3'd4;
      3'b010:  return 3'd2;
      3'b100:  return 3'd3;
      3'b101:  return 3'd1;
      3'b110:  return 3'd5;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] bank_add(input logic [2:0] bank, input logic [3:0] step);
    logic [4:0] sum;
    sum = {2'b0, bank} + {1'b0, step};
    if (NUM_BANKS == 8) begin
      return sum[2:0];
    end
    if (sum >= 5'(2 * NUM_BANKS)) begin
      sum = sum - 5'(2 * NUM_BANKS);
    end else if (sum >= 5'(NUM_BANKS)) begin
      sum = sum - 5'(NUM_BANKS);
    end
    return sum[2:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Header and request setup
  // ---------------------------------------------------------------------------
  // The header is the intake's output register, so the request is not held
  // twice. Its offer follows in_valid, which hold may lower before a
  // transfer. engine_error is sampled with the transfer, which starts the
  // request.
  logic                   setup_valid;
  logic                   setup_empty;
  logic [BLOCK_BITS-1:0]  setup_block;
  logic [21:0]            setup_body_less;
  logic [VOL_BITS-1:0]    setup_volume;
  logic                   setup_clk;
  logic                   header_transfer;
  logic                   walk_load;

  assign header_valid    = in_valid & ~setup_valid;
  assign in_ready        = header_ready & ~setup_valid;
  assign header_transfer = header_valid & header_ready;

  assign header.error       = engine_error;
  assign header.seq         = in_request.seq;
  assign header.kind        = in_request.kind;
  assign header.head_length = in_request.head_length;
  assign header.tail_length = in_request.tail_length;
  assign header.request     = in_request.request;

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
    end else if (header_transfer) begin
      setup_valid <= 1'b1;
    end else if (walk_load) begin
      setup_valid <= 1'b0;
    end
  end

  clock_gate u_setup_gate (
    .clk          (clk),
    .enable       (header_transfer),
    .test_enable  (test_enable),
    .gated_clk    (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    setup_empty     <= (in_request.kind != KIND_SPLIT) | (in_request.body_blocks == '0) | engine_error;
    setup_block     <= in_request.request.src_lba[39:2] + BLOCK_BITS'(in_request.request.src_lba[1:0] != 2'd0);
    setup_body_less <= in_request.body_blocks - 22'd1;
    setup_volume    <= in_request.request.src_volume;
  end

  // ---------------------------------------------------------------------------
  // Read tracker
  // ---------------------------------------------------------------------------
  // Descriptor bursts in issue order. An entry lives from its address until
  // its tags are written, and loses its current bit on an invalidate, which
  // keeps the burst from installing.
  logic [READS-1:0]                   track_valid;
  logic [READS-1:0]                   track_current;
  logic [READS-1:0]                   track_filled;
  logic [READS-1:0]                   track_error;
  logic [GROUP_BITS-1:0]              track_group [READS];
  logic [3:0]                         track_ways [READS];
  logic [1:0]                         track_tail;
  logic [1:0]                         track_fill;
  logic [1:0]                         track_head;
  logic                               track_full;
  logic                               track_allocate;
  logic [GROUP_BITS-1:0]              track_new_group;
  logic                               track_complete;
  logic                               track_failed;
  logic [GROUP_BITS-1:0]              fill_group;
  logic [GROUP_BITS-1:0]              head_group;
  logic [3:0]                         head_ways;

  assign track_full = &track_valid;
  assign fill_group = track_group[track_fill];
  assign head_group = track_group[track_head];
  assign head_ways  = track_ways[track_head];

  // ---------------------------------------------------------------------------
  // Walk sequencer (W0)
  // ---------------------------------------------------------------------------
  // The position is the descriptor index itself. A body never leaves its
  // volume, so the chunk never carries into the volume bits.
  walk_state_t              walk_state;
  logic [39:0]              walk_index;
  logic [16:0]              walk_count;
  logic [16:0]              walk_last_count;
  logic [5:0]               walk_first_low;
  logic [6:0]               walk_last_high;
  logic                     walk_empty;
  logic                     walk_force;
  logic                     walk_stream;
  logic [1:0]               walk_wait_entry;
  logic                     walk_at_last;
  logic                     slot_is_last;
  logic [7:0]               slot_set;
  logic [GROUP_BITS-1:0]    slot_group;
  logic [READS-1:0]         slot_alias;
  logic [39:0]              lookup_index;
  logic [16:0]              lookup_count;
  logic [22:0]              load_span;
  logic [22:0]              load_group_span;
  logic [39:0]              load_index;

  logic                     fire;
  logic                     credit_ok;
  logic                     sram_taken;
  logic                     restore;
  logic                     slot_done;

  logic                     lookup_valid;
  logic [1:0]               queue_count;

  assign walk_at_last = walk_count == walk_last_count;
  assign slot_is_last = walk_empty | walk_at_last;
  assign slot_set     = walk_index[7:0];
  assign slot_group   = walk_index[39:3];
  assign load_span       = {1'b0, setup_body_less} + 23'(setup_block[5:0]);
  assign load_group_span = {1'b0, setup_body_less} + 23'(setup_block[8:0]);
  assign load_index      = (40'(setup_volume) << cfg_map_shift) | 40'(setup_block[BLOCK_BITS-1:6]);

  // A set whose group is in the tracker may hold new data under an old tag,
  // so its lookup is taken as a miss.
  always_comb begin
    for (int i = 0; i < READS; i++) begin
      slot_alias[i] = track_valid[i] & (track_group[i][4:0] == slot_group[4:0]);
    end
  end

  // A slot is read only when the queue is sure to take it a cycle later, so
  // the lookup stage never holds and the SRAM data never has to wait.
  assign credit_ok = ({1'b0, queue_count} + 3'(lookup_valid)) <= 3'(QUEUE_DEPTH - 1);
  assign fire      = (walk_state == WALK_RUN) & credit_ok & ~sram_taken;
  assign walk_load = setup_valid & ((walk_state == WALK_IDLE) | ((walk_state == WALK_DRAIN) & slot_done));

  // Tracker match, shared by the missed group and the prefetch group
  logic [GROUP_BITS-1:0]    prefetch_group;
  logic [GROUP_BITS-1:0]    match_group;
  logic [READS-1:0]         match;
  logic [READS-1:0]         match_alias;
  logic                     match_any;

  assign match_group = (walk_state == WALK_MISS) ? slot_group : prefetch_group;

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      match[i]       = track_valid[i] & (track_group[i] == match_group);
      match_alias[i] = track_valid[i] & (track_group[i][4:0] == match_group[4:0]);
    end
  end

  assign match_any = |match;

  // Prefetch window. prefetch_ahead is the prefetch group less the walk's
  // group, and prefetch_left is the body's last group less the prefetch
  // group.
  logic [3:0]               prefetch_ahead;
  logic [14:0]              prefetch_left;
  logic                     prefetch_behind;
  logic                     prefetch_wanted;
  logic                     prefetch_fetch;
  logic                     prefetch_skip;
  logic                     prefetch_step;
  logic                     demand_fetch;
  logic                     fetch_free;
  logic                     walk_group_step;
  logic                     walk_group_back;

  assign prefetch_behind = prefetch_ahead[3] | (prefetch_ahead == 4'd0);
  assign prefetch_wanted = walk_stream & ~walk_empty & (walk_state != WALK_IDLE) & (walk_state != WALK_MISS)
                         & ~prefetch_behind & (prefetch_ahead <= 4'd4) & ~prefetch_left[14];

  assign demand_fetch   = (walk_state == WALK_MISS) & ~match_any & ~(|match_alias) & ~track_full & fetch_free;
  assign prefetch_skip  = prefetch_wanted & match_any;
  assign prefetch_fetch = prefetch_wanted & ~match_any & ~(|match_alias) & ~track_full & fetch_free;
  assign prefetch_step  = ~walk_load & (prefetch_skip | prefetch_fetch | prefetch_behind);

  assign track_allocate  = demand_fetch | prefetch_fetch;
  assign track_new_group = match_group;

  assign walk_group_step = ~restore & fire & (walk_index[2:0] == 3'd7);
  assign walk_group_back = restore & (lookup_index[3] != walk_index[3]);

  always_ff @(posedge clk) begin
    if (walk_load) begin
      prefetch_group <= load_index[39:3];
      prefetch_ahead <= 4'd0;
      prefetch_left  <= {1'b0, load_group_span[22:9]};
    end else begin
      if (prefetch_step) begin
        prefetch_group <= prefetch_group + GROUP_BITS'(1);
        prefetch_left  <= prefetch_left - 15'd1;
      end
      prefetch_ahead <= prefetch_ahead + 4'(prefetch_step) - 4'(walk_group_step) + 4'(walk_group_back);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state      <= WALK_IDLE;
      walk_stream     <= 1'b0;
      walk_force      <= 1'b0;
      walk_wait_entry <= '0;
    end else begin
      if (walk_load) begin
        walk_state  <= WALK_RUN;
        walk_stream <= 1'b0;
        walk_force  <= 1'b0;
      end else if (restore) begin
        walk_state  <= WALK_MISS;
        walk_stream <= 1'b1;
      end else begin
        case (walk_state)
          WALK_RUN: begin
            if (fire) begin
              walk_force <= 1'b0;
              if (slot_is_last) begin
                walk_state <= WALK_DRAIN;
              end
            end
          end
          WALK_DRAIN: begin
            if (slot_done) begin
              walk_state <= WALK_IDLE;
            end
          end
          WALK_MISS: begin
            if (match_any | demand_fetch) begin
              walk_state <= WALK_WAIT;
            end
            if (demand_fetch) begin
              walk_wait_entry <= track_tail;
            end
            for (int i = 0; i < READS; i++) begin
              if (match[i]) begin
                walk_wait_entry <= 2'(i);
              end
            end
          end
          WALK_WAIT: begin
            // A failed burst turns the waiting chunk into a copy piece.
            if (~track_valid[walk_wait_entry]) begin
              walk_state <= WALK_RUN;
            end
            if (track_failed & (track_head == walk_wait_entry)) begin
              walk_force <= 1'b1;
            end
          end
          default: begin
            walk_state <= walk_state;
          end
        endcase
      end
    end
  end

  // Walk position
  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_index      <= load_index;
      walk_count      <= '0;
      walk_last_count <= load_span[22:6];
      walk_first_low  <= setup_block[5:0];
      walk_last_high  <= {1'b0, load_span[5:0]} + 7'd1;
      walk_empty      <= setup_empty;
    end else if (restore) begin
      walk_index <= lookup_index;
      walk_count <= lookup_count;
    end else if (fire) begin
      walk_index <= walk_index + 40'd1;
      walk_count <= walk_count + 17'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor read address
  // ---------------------------------------------------------------------------
  // map_base + 64 * group, in two halves. The map base is 64-byte aligned.
  logic                   address_valid;
  logic [15:0]            address_high;
  logic [21:0]            address_low;

  assign fetch_free = ~address_valid & ~ar_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      ar_valid      <= 1'b0;
    end else begin
      address_valid <= track_allocate;
      if (address_valid) begin
        ar_valid <= 1'b1;
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_allocate) begin
      address_high <= track_new_group[36:21];
      address_low  <= {1'b0, cfg_map_base[26:6]} + {1'b0, track_new_group[20:0]};
    end
    if (address_valid) begin
      ar_addr[5:0]   <= 6'd0;
      ar_addr[26:6]  <= address_low[20:0];
      ar_addr[47:27] <= cfg_map_base[47:27] + 21'(address_high) + 21'(address_low[21]);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // Every beat is written to the data SRAMs in the cycle after it arrives,
  // so read data is taken at any time. The two descriptors of a beat go to
  // different ways: the first to its set's LRU way, the second to the other.
  logic           beat_valid;
  logic [127:0]   beat_data;
  logic           beat_error;
  logic           beat_last;
  logic [1:0]     beat_number;
  logic           beat_clk;
  logic           beat_write;
  logic [7:0]     beat_set_even;
  logic [7:0]     beat_set_odd;
  logic           beat_way;
  logic [255:0]   cache_lru;

  assign r_ready       = 1'b1;
  assign beat_set_even = {fill_group[4:0], beat_number, 1'b0};
  assign beat_set_odd  = {fill_group[4:0], beat_number, 1'b1};
  assign beat_way      = cache_lru[beat_set_even];
  assign beat_write    = beat_valid & track_current[track_fill] & ~beat_error & ~track_error[track_fill];

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid  <= 1'b0;
      beat_number <= '0;
    end else begin
      beat_valid <= r_valid;
      if (beat_valid) begin
        beat_number <= beat_last ? 2'd0 : beat_number + 2'd1;
      end
    end
  end

  clock_gate u_beat_gate (
    .clk          (clk),
    .enable       (r_valid),
    .test_enable  (test_enable),
    .gated_clk    (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data  <= r_data;
    beat_error <= r_error;
    beat_last  <= r_last;
  end

  // ---------------------------------------------------------------------------
  // Tag install
  // ---------------------------------------------------------------------------
  // After the last beat, each of the eight tag words is read and written
  // back with the new tag in the way that took the data. The other way's
  // tag must be kept, and the tag SRAM has no write mask.
  logic           install_active;
  logic           install_write;
  logic [2:0]     install_number;
  logic [7:0]     install_set;
  logic           install_way;
  logic           install_ready;
  logic           install_skip;
  logic [63:0]    tag_read;
  logic [63:0]    tag_word;
  logic [31:0]    install_tag;
  logic           install_yield;
  logic           lookup_wanted;

  // After each tag write the install gives one cycle to a waiting lookup, so
  // lookups and installs share the tag SRAM while the issue stage drains.
  assign lookup_wanted  = (walk_state == WALK_RUN) & credit_ok & ~beat_valid;
  assign install_ready  = track_valid[track_head] & track_filled[track_head];
  assign install_skip   = install_ready & (~track_current[track_head] | track_error[track_head]);
  assign install_active = install_ready & ~install_skip & (install_write | ~install_yield | ~lookup_wanted);
  assign install_set    = {head_group[4:0], install_number};
  assign install_way    = head_ways[install_number[2:1]] ^ install_number[0];
  assign install_tag    = head_group[36:5];
  assign track_complete = install_skip | (install_active & install_write & (install_number == 3'd7));
  assign track_failed   = install_skip & track_current[track_head];
  assign sram_taken     = beat_valid | install_active;

  always_comb begin
    tag_word = tag_read;
    if (install_way) begin
      tag_word[63:32] = install_tag;
    end else begin
      tag_word[31:0] = install_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      install_yield <= 1'b0;
    end else begin
      install_yield <= install_active & install_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      install_write  <= 1'b0;
      install_number <= '0;
    end else if (install_active) begin
      install_write <= ~install_write;
      if (install_write) begin
        install_number <= install_number + 3'd1;
      end
    end else if (~install_ready | install_skip) begin
      install_write  <= 1'b0;
      install_number <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker update
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid   <= '0;
      track_current <= '0;
      track_filled  <= '0;
      track_error   <= '0;
      track_tail    <= '0;
      track_fill    <= '0;
      track_head    <= '0;
    end else begin
      if (track_allocate) begin
        track_valid[track_tail]   <= 1'b1;
        track_current[track_tail] <= 1'b1;
        track_filled[track_tail]  <= 1'b0;
        track_error[track_tail]   <= 1'b0;
        track_tail                <= track_tail + 2'd1;
      end
      if (beat_valid) begin
        if (beat_error) begin
          track_error[track_fill] <= 1'b1;
        end
        if (beat_last) begin
          track_filled[track_fill] <= 1'b1;
          track_fill               <= track_fill + 2'd1;
        end
      end
      if (track_complete) begin
        track_valid[track_head] <= 1'b0;
        track_head              <= track_head + 2'd1;
      end
      if (cmd_invalidate) begin
        track_current <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (track_allocate) begin
      track_group[track_tail] <= track_new_group;
    end
    if (beat_valid) begin
      track_ways[track_fill][beat_number] <= beat_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Cache SRAMs
  // ---------------------------------------------------------------------------
  logic           tag_enable;
  logic [7:0]     tag_address;
  logic           data0_enable;
  logic [7:0]     data0_address;
  logic [63:0]    data0_word;
  logic [63:0]    data0_read;
  logic           data1_enable;
  logic [7:0]     data1_address;
  logic [63:0]    data1_word;
  logic [63:0]    data1_read;

  assign tag_enable  = fire | install_active;
  assign tag_address = install_active ? install_set : slot_set;

  sram_256x64 u_tags (
    .clk     (clk),
    .enable  (tag_enable),
    .write   (install_active & install_write),
    .addr    (tag_address),
    .wdata   (tag_word),
    .rdata   (tag_read)
  );

  assign data0_enable  = fire | beat_write;
  assign data0_address = beat_write ? (beat_way ? beat_set_odd : beat_set_even) : slot_set;
  assign data0_word    = beat_way ? beat_data[127:64] : beat_data[63:0];
  assign data1_enable  = fire | beat_write;
  assign data1_address = beat_write ? (beat_way ? beat_set_even : beat_set_odd) : slot_set;
  assign data1_word    = beat_way ? beat_data[63:0] : beat_data[127:64];

  sram_256x64 u_way0 (
    .clk     (clk),
    .enable  (data0_enable),
    .write   (beat_write),
    .addr    (data0_address),
    .wdata   (data0_word),
    .rdata   (data0_read)
  );

  sram_256x64 u_way1 (
    .clk     (clk),
    .enable  (data1_enable),
    .write   (beat_write),
    .addr    (data1_address),
    .wdata   (data1_word),
    .rdata   (data1_read)
  );

  // ---------------------------------------------------------------------------
  // Valid and LRU bits
  // ---------------------------------------------------------------------------
  // A valid bit is set only with its tag write. A failed burst may already
  // have written data under a valid tag, so it clears every valid bit, as
  // an invalidate does. cache_lru holds the way to replace.
  logic [1:0][255:0]  cache_valid;
  logic               cache_clear;
  logic               lookup_hit_update;
  logic               lookup_hit_way;

  assign cache_clear = rst | cmd_invalidate | track_failed;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 256; s++) begin
        cache_valid[w][s] <= ~cache_clear & (cache_valid[w][s] | (install_active & install_write & (install_way == w[0]) & (install_set == 8'(s))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cmd_invalidate) begin
      cache_lru <= '0;
    end else if (lookup_hit_update) begin
      cache_lru[lookup_index[7:0]] <= ~lookup_hit_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup (W1)
  // ---------------------------------------------------------------------------
  logic                   lookup_kill;
  logic [1:0]             lookup_way_valid;
  logic                   lookup_force;
  logic                   lookup_block;
  logic                   lookup_clk;
  logic                   lookup_hit0;
  logic                   lookup_hit1;
  logic                   lookup_live;
  logic                   lookup_search;
  logic                   lookup_miss;
  logic                   lookup_enqueue;
  logic                   lookup_first;
  logic                   lookup_last;
  logic [21:0]            lookup_offset;
  extent_t                lookup_descriptor;
  lookup_t                lookup_result;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_kill  <= 1'b0;
    end else begin
      lookup_valid <= fire;
      lookup_kill  <= lookup_miss;
    end
  end

  clock_gate u_lookup_gate (
    .clk          (clk),
    .enable       (fire),
    .test_enable  (test_enable),
    .gated_clk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_index        <= walk_index;
    lookup_count        <= walk_count;
    lookup_way_valid[0] <= cache_valid[0][slot_set];
    lookup_way_valid[1] <= cache_valid[1][slot_set];
    lookup_force        <= walk_force;
    lookup_block        <= |slot_alias;
  end

  // The walk registers still hold the slot's request here, because the next
  // request loads only once the last slot has passed this stage.
  assign lookup_first  = lookup_count == '0;
  assign lookup_last   = walk_empty | (lookup_count == walk_last_count);
  assign lookup_offset = lookup_first ? 22'd0 : {lookup_count[15:0], 6'd0} - 22'(walk_first_low);

  assign lookup_hit0       = lookup_way_valid[0] & (tag_read[31:0] == lookup_index[39:8]);
  assign lookup_hit1       = lookup_way_valid[1] & (tag_read[63:32] == lookup_index[39:8]);
  assign lookup_hit_way    = ~lookup_hit0;
  assign lookup_live       = lookup_valid & ~lookup_kill;
  assign lookup_search     = ~walk_empty & ~lookup_force;
  assign lookup_miss       = lookup_live & lookup_search & (lookup_block | (~lookup_hit0 & ~lookup_hit1));
  assign lookup_enqueue    = lookup_live & ~lookup_miss;
  assign lookup_hit_update = lookup_live & lookup_search & ~lookup_block & (lookup_hit0 | lookup_hit1);
  assign lookup_descriptor = extent_t'(lookup_hit0 ? data0_read : data1_read);
  assign restore           = lookup_miss;
  assign slot_done         = lookup_enqueue;

  always_comb begin
    lookup_result.last       = lookup_last;
    lookup_result.empty      = walk_empty;
    lookup_result.force_copy = lookup_force;
    lookup_result.low        = lookup_first ? walk_first_low : 6'd0;
    lookup_result.high       = (lookup_count == walk_last_count) ? walk_last_high : 7'd64;
    lookup_result.offset     = lookup_offset;
    lookup_result.mapped     = lookup_descriptor.valid;
    lookup_result.fragmented = lookup_descriptor.fragmented;
    lookup_result.first      = lookup_descriptor.first;
    lookup_result.count      = lookup_descriptor.count;
    lookup_result.physical   = lookup_descriptor.physical;
  end

  // ---------------------------------------------------------------------------
  // Lookup queue
  // ---------------------------------------------------------------------------
  lookup_t [QUEUE_DEPTH-1:0]  queue_entry;
  logic                       queue_pop;
  logic                       queue_clk;
  logic [1:0]                 queue_write_index;
  logic                       overlap_free;

  assign queue_pop         = (queue_count != 2'd0) & overlap_free;
  assign queue_write_index = queue_count - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(lookup_enqueue) - 2'(queue_pop);
    end
  end

  clock_gate u_queue_gate (
    .clk          (clk),
    .enable       (lookup_enqueue | queue_pop),
    .test_enable  (test_enable),
    .gated_clk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (lookup_enqueue & (queue_write_index == 2'(i))) begin
        queue_entry[i] <= lookup_result;
      end else if (queue_pop & (i < QUEUE_DEPTH - 1)) begin
        queue_entry[i] <= queue_entry[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Overlap compare (W2)
  // ---------------------------------------------------------------------------
  // The chunk's part of the body [low, high) against the mapped blocks
  // [first, first + count). The bank residue of the descriptor's first line
  // is a separate cone in the same stage.
  lookup_t          overlap_head;
  logic [7:0]       overlap_end_mapped;
  logic             overlap_malformed;
  logic [5:0]       overlap_start;
  logic [6:0]       overlap_end;
  logic             overlap_some;
  action_t          overlap_action;
  logic [2:0]       overlap_residue;

  assign overlap_head       = queue_entry[0];
  assign overlap_end_mapped = {2'b0, overlap_head.first} + {1'b0, overlap_head.count};
  assign overlap_malformed  = (overlap_head.count == 7'd0) | (overlap_end_mapped > 8'd64);

  always_comb begin
    overlap_start = (overlap_head.low > overlap_head.first) ? overlap_head.low : overlap_head.first;
    overlap_end   = ({1'b0, overlap_head.high} < overlap_end_mapped) ? overlap_head.high : overlap_end_mapped[6:0];
    overlap_some  = {1'b0, overlap_start} < overlap_end;
    if (overlap_head.empty) begin
      overlap_action = ACTION_EMPTY;
    end else if (overlap_head.force_copy) begin
      overlap_action = ACTION_COPY;
    end else if (~overlap_head.mapped) begin
      overlap_action = ACTION_NONE;
    end else if (overlap_head.fragmented | overlap_malformed) begin
      overlap_action = ACTION_COPY;
    end else if (overlap_some) begin
      overlap_action = ACTION_SHARE;
    end else begin
      overlap_action = ACTION_NONE;
    end
    if ((overlap_action == ACTION_NONE) & overlap_head.last) begin
      overlap_action = ACTION_EMPTY;
    end
    if (overlap_action == ACTION_COPY) begin
      overlap_start = overlap_head.low;
      overlap_end   = overlap_head.high;
    end
  end

  if (NUM_BANKS == 7) begin : g_residue7
    assign overlap_residue = residue7(overlap_head.physical[PHYS_BITS-1:3]);
  end else if (NUM_BANKS == 6) begin : g_residue6
    assign overlap_residue = residue6(overlap_head.physical[PHYS_BITS-1:3]);
  end else begin : g_residue8
    assign overlap_residue = overlap_head.physical[5:3];
  end

  // ---------------------------------------------------------------------------
  // Piece arithmetic (W3)
  // ---------------------------------------------------------------------------
  logic                   form_valid;
  action_t                form_action;
  logic [5:0]             form_start;
  logic [6:0]             form_end;
  logic [5:0]             form_low;
  logic [5:0]             form_first;
  logic [PHYS_BITS-1:0]   form_physical;
  logic [2:0]             form_residue;
  logic [21:0]            form_offset;
  logic                   form_last;
  logic                   form_clk;
  logic                   form_move;
  logic                   piece_free;

  assign overlap_free = ~form_valid | form_move;
  assign form_move    = form_valid & piece_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      form_valid <= 1'b0;
    end else if (queue_pop) begin
      form_valid <= overlap_action != ACTION_NONE;
    end else if (form_move) begin
      form_valid <= 1'b0;
    end
  end

  clock_gate u_form_gate (
    .clk          (clk),
    .enable       (queue_pop),
    .test_enable  (test_enable),
    .gated_clk    (form_clk)
  );

  always_ff @(posedge form_clk) begin
    form_action   <= overlap_action;
    form_start    <= overlap_start;
    form_end      <= overlap_end;
    form_low      <= overlap_head.low;
    form_first    <= overlap_head.first;
    form_physical <= overlap_head.physical;
    form_residue  <= overlap_residue;
    form_offset   <= overlap_head.offset;
    form_last     <= overlap_head.last;
  end

  // The upper physical bits and their increment form in parallel with the
  // low sum, which then selects one of them.
  logic [5:0]             form_delta;
  logic [6:0]             form_low_sum;
  logic [PHYS_BITS-7:0]   form_physical_next;
  logic [PHYS_BITS-1:0]   form_piece_physical;
  logic [6:0]             form_blocks;
  logic [3:0]             form_line_step;
  logic [2:0]             form_bank;
  piece_t                 form_piece;

  assign form_delta          = form_start - form_first;
  assign form_low_sum        = {1'b0, form_physical[5:0]} + {1'b0, form_delta};
  assign form_physical_next  = form_physical[PHYS_BITS-1:6] + (PHYS_BITS-6)'(1);
  assign form_piece_physical = {form_low_sum[6] ? form_physical_next : form_physical[PHYS_BITS-1:6], form_low_sum[5:0]};
  assign form_blocks         = form_end - {1'b0, form_start};
  assign form_line_step      = 4'(({4'b0, form_physical[2:0]} + {1'b0, form_delta}) >> 3);

  if (NUM_BANKS == 8) begin : g_bank8
    assign form_bank = form_piece_physical[5:3];
  end else begin : g_bank67
    assign form_bank = bank_add(form_residue, form_line_step);
  end

  always_comb begin
    logic [6:0] end_position;
    end_position          = {4'b0, form_low_sum[2:0]} + form_blocks - 7'd1;
    form_piece.last_piece = form_last;
    form_piece.copy       = form_action == ACTION_COPY;
    form_piece.empty      = form_action == ACTION_EMPTY;
    form_piece.offset     = (form_action == ACTION_EMPTY) ? 22'd0 : form_offset + 22'(form_start - form_low);
    form_piece.physical   = (form_action == ACTION_SHARE) ? form_piece_physical : '0;
    form_piece.blocks     = (form_action == ACTION_EMPTY) ? 7'd0 : form_blocks;
    form_piece.lines      = (form_action == ACTION_SHARE) ? end_position[6:3] + 4'd1 : 4'd0;
  end

  // ---------------------------------------------------------------------------
  // Piece register
  // ---------------------------------------------------------------------------
  // The commit entry is taken here while the previous piece's updates are
  // issued below. lane_ready is a flop in the crossbar, so the register may
  // be refilled in the cycle its piece moves to the issue stage.
  logic                         piece_held;
  logic                         piece_sent;
  piece_t                       piece_data;
  logic [2:0]                   piece_bank;
  logic [ENTRY_BITS-1:0]        piece_held_entry;
  logic                         piece_clk;
  logic                         piece_transfer;
  logic                         piece_leave;
  logic                         piece_to_issue;
  logic [ENTRY_BITS-1:0]        piece_entry_now;
  logic                         issue_free;

  assign piece_valid     = piece_held & ~piece_sent;
  assign piece           = piece_data;
  assign piece_transfer  = piece_valid & piece_ready;
  assign piece_to_issue  = piece_data.lines != 4'd0;
  assign piece_leave     = piece_held & (piece_sent | piece_transfer) & (~piece_to_issue | issue_free);
  assign piece_free      = ~piece_held | piece_leave;
  assign piece_entry_now = piece_sent ? piece_held_entry : piece_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      piece_held <= 1'b0;
      piece_sent <= 1'b0;
    end else begin
      if (form_move) begin
        piece_held <= 1'b1;
      end else if (piece_leave) begin
        piece_held <= 1'b0;
      end
      if (form_move | piece_leave) begin
        piece_sent <= 1'b0;
      end else if (piece_transfer) begin
        piece_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (piece_transfer) begin
      piece_held_entry <= piece_entry;
    end
  end

  clock_gate u_piece_gate (
    .clk          (clk),
    .enable       (form_move),
    .test_enable  (test_enable),
    .gated_clk    (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    piece_data <= form_piece;
    piece_bank <= form_bank;
  end

  // ---------------------------------------------------------------------------
  // Line issue (W4)
  // ---------------------------------------------------------------------------
  // The issue register keeps the next line to send and its index. Lanes add
  // 0 to 3, so the upper line bits are either kept or incremented once.
  logic                         issue_valid;
  logic [LINE_BITS-1:0]         issue_line;
  logic [LINE_BITS-1:2]         issue_line_next;
  logic [2:0]                   issue_bank;
  logic [3:0]                   issue_index;
  logic [3:0]                   issue_last_index;
  logic [2:0]                   issue_first_low;
  logic [2:0]                   issue_last_low;
  logic [ENTRY_BITS-1:0]        issue_entry;
  logic                         issue_go;
  logic                         issue_final;
  logic                         issue_load;
  logic                         issue_clk;
  logic [6:0]                   piece_end;

  assign issue_go        = issue_valid & lane_ready;
  assign issue_final     = issue_last_index < issue_index + 4'(LANES);
  assign issue_free      = ~issue_valid | (issue_go & issue_final);
  assign issue_load      = piece_leave & piece_to_issue;
  assign issue_line_next = issue_line[LINE_BITS-1:2] + (LINE_BITS-2)'(1);
  assign piece_end       = 7'(piece_data.physical[2:0]) + piece_data.blocks - 7'd1;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [2:0]  line_sum;
    logic [3:0]  index;
    logic [7:0]  first_mask;
    logic [7:0]  last_mask;

    assign line_sum   = {1'b0, issue_line[1:0]} + 3'(k);
    assign index      = issue_index + 4'(k);
    assign first_mask = (index == 4'd0) ? (8'hFF << issue_first_low) : 8'hFF;
    assign last_mask  = (index == issue_last_index) ? (8'hFF >> (3'd7 - issue_last_low)) : 8'hFF;

    assign lane_valid[k]        = issue_valid & (index <= issue_last_index);
    assign lane_update[k].line  = {line_sum[2] ? issue_line_next : issue_line[LINE_BITS-1:2], line_sum[1:0]};
    assign lane_update[k].mask  = first_mask & last_mask;
    assign lane_update[k].entry = issue_entry;
    assign lane_update[k].index = index;

    if (NUM_BANKS == 8) begin : g_bank8
      assign lane_update[k].bank = lane_update[k].line[2:0];
    end else begin : g_bank67
      assign lane_update[k].bank = bank_add(issue_bank, 4'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
    end else if (issue_go & issue_final) begin
      issue_valid <= 1'b0;
    end
  end

  clock_gate u_issue_gate (
    .clk          (clk),
    .enable       (issue_load | issue_go),
    .test_enable  (test_enable),
    .gated_clk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (issue_load) begin
      issue_line       <= piece_data.physical[PHYS_BITS-1:3];
      issue_bank       <= piece_bank;
      issue_index      <= 4'd0;
      issue_last_index <= piece_data.lines - 4'd1;
      issue_first_low  <= piece_data.physical[2:0];
      issue_last_low   <= piece_end[2:0];
      issue_entry      <= piece_entry_now;
    end else begin
      issue_line  <= {issue_line_next, issue_line[1:0]};
      issue_bank  <= bank_add(issue_bank, 4'(LANES));
      issue_index <= issue_index + 4'(LANES);
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign idle = ~setup_valid & (walk_state == WALK_IDLE) & ~lookup_valid & (queue_count == 2'd0)
              & ~form_valid & ~piece_held & ~issue_valid
              & ~(|track_valid) & ~address_valid & ~ar_valid & ~beat_valid;

endmodule
