// =============================================================================
// intake.sv    Request queue, numbering and split
// =============================================================================

module intake
  import clone_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  // Request port
  input  logic             clone_req_valid,
  output logic             clone_req_ready,
  input  logic [127:0]     clone_req_data,

  // Control
  input  logic [4:0]       cfg_map_shift,
  input  logic             engine_error,
  input  logic             hold,

  // To the walker
  output logic             out_valid,
  input  logic             out_ready,
  output intake_request_t  out_request,
  output logic             empty
);

  localparam int DEPTH    = 32;

  // ---------------------------------------------------------------------------
  // Input register and queue write
  // ---------------------------------------------------------------------------
  logic          stage_valid;
  logic          stage_second;
  logic [127:0]  stage_data;
  logic          stage_clk;
  logic          accept_ready;
  logic          accept;
  logic          stage_valid_next;
  logic          stage_second_next;
  logic          word_written;
  logic [4:0]    write_slot;
  logic [5:0]    allocated;
  logic [5:0]    allocated_next;
  logic [5:0]    stored;
  logic          release_slot;

  assign clone_req_ready = accept_ready & ~engine_error;
  assign accept          = clone_req_valid & clone_req_ready;
  assign word_written    = stage_valid & stage_second;

  always_comb begin
    stage_valid_next  = stage_valid;
    stage_second_next = stage_second;
    if (accept) begin
      stage_valid_next  = 1'b1;
      stage_second_next = 1'b0;
    end else if (word_written) begin
      stage_valid_next  = 1'b0;
      stage_second_next = 1'b0;
    end else if (stage_valid) begin
      stage_second_next = 1'b1;
    end
  end

  always_comb begin
    allocated_next = allocated;
    if (accept & ~release_slot) begin
      allocated_next = allocated + 6'd1;
    end else if (~accept & release_slot) begin
      allocated_next = allocated - 6'd1;
    end
  end

  // Ready is computed from the next state, so the port sees a flop and the
  // register never needs a second entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= 1'b0;
      stage_second <= 1'b0;
      accept_ready <= 1'b0;
      allocated    <= '0;
      write_slot   <= '0;
    end else begin
      stage_valid  <= stage_valid_next;
      stage_second <= stage_second_next;
      accept_ready <= (allocated_next != 6'(DEPTH)) & (~stage_valid_next | stage_second_next);
      allocated    <= allocated_next;
      if (word_written) begin
        write_slot <= write_slot + 5'd1;
      end
    end
  end

  clock_gate u_stage_gate (
    .clk          (clk),
    .enable       (accept),
    .test_enable  (test_enable),
    .gated_clk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= clone_req_data;
  end

  // ---------------------------------------------------------------------------
  // Queue SRAM
  // ---------------------------------------------------------------------------
  logic          read_first;
  logic          read_second;
  logic [4:0]    read_slot;
  logic [63:0]   read_data;
  logic [5:0]    write_address;
  logic [5:0]    read_address;
  logic [63:0]   write_word;

  assign write_address = {write_slot, stage_second};
  assign write_word    = stage_second ? stage_data[127:64] : stage_data[63:0];
  assign read_address  = {read_slot, read_second};

  sram_64x64_2p u_queue (
    .clk    (clk),
    .write  (stage_valid),
    .waddr  (write_address),
    .wdata  (write_word),
    .read   (read_first | read_second),
    .raddr  (read_address),
    .rdata  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Queue read
  // ---------------------------------------------------------------------------
  // The low word is read first and held. The high word is read only when
  // the split register is sure to be free a cycle later, and is used
  // straight from the SRAM output in that cycle.
  logic          low_pending;
  logic          high_arrives;
  logic          capture_low;
  logic          out_transfer;
  logic          split_valid;
  logic          output_valid;

  assign release_slot = read_second;
  assign read_first   = ~low_pending & (stored != 6'd0);
  assign read_second  = low_pending & (~split_valid | ~output_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      low_pending  <= 1'b0;
      high_arrives <= 1'b0;
      capture_low  <= 1'b0;
      read_slot    <= '0;
      stored       <= '0;
    end else begin
      if (read_first) begin
        low_pending <= 1'b1;
      end else if (read_second) begin
        low_pending <= 1'b0;
      end
      high_arrives <= read_second;
      capture_low  <= read_first;
      if (read_second) begin
        read_slot <= read_slot + 5'd1;
      end
      if (word_written & ~release_slot) begin
        stored <= stored + 6'd1;
      end else if (~word_written & release_slot) begin
        stored <= stored - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  logic [63:0]     capture_low_word;
  clone_request_t  capture_request;
  logic            capture_low_clk;

  assign capture_request = clone_request_t'({read_data, capture_low_word});

  clock_gate u_capture_low_gate (
    .clk          (clk),
    .enable       (capture_low),
    .test_enable  (test_enable),
    .gated_clk    (capture_low_clk)
  );

  always_ff @(posedge capture_low_clk) begin
    capture_low_word <= read_data;
  end

  // ---------------------------------------------------------------------------
  // Split, first stage: low sums
  // ---------------------------------------------------------------------------
  logic            split_clk;
  clone_request_t  split_request;
  logic            split_source_carry;
  logic            split_dest_carry;
  logic            split_source_low;
  logic            split_dest_low;
  logic            split_move;
  logic            output_free;
  logic [24:0]     source_low_sum;
  logic [24:0]     dest_low_sum;

  assign split_move = split_valid & output_free;

  assign source_low_sum = {1'b0, capture_request.src_lba[23:0]} + {1'b0, capture_request.length};
  assign dest_low_sum   = {1'b0, capture_request.dst_lba[23:0]} + {1'b0, capture_request.length};

  // a + b is 0 modulo 2**24 exactly when a ^ b equals (a | b) << 1, so the
  // zero test needs no carry chain.

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
    end else if (high_arrives) begin
      split_valid <= 1'b1;
    end else if (split_move) begin
      split_valid <= 1'b0;
    end
  end

  clock_gate u_split_gate (
    .clk          (clk),
    .enable       (high_arrives),
    .test_enable  (test_enable),
    .gated_clk    (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_request      <= capture_request;
    split_source_carry <= source_low_sum[24];
    split_dest_carry   <= dest_low_sum[24];
    split_source_low   <= (capture_request.src_lba[23:0] ^ capture_request.length) != ((capture_request.src_lba[23:0] | capture_request.length) << 1);
    split_dest_low     <= (capture_request.dst_lba[23:0] ^ capture_request.length) != ((capture_request.dst_lba[23:0] | capture_request.length) << 1);
  end

  // ---------------------------------------------------------------------------
  // Volume limit masks
  // ---------------------------------------------------------------------------
  // Sum bit 24 + j against bit map_shift + 8, for j = 0 to 16.
  logic [16:0]  limit_above;
  logic [16:0]  limit_at;
  logic [16:0]  limit_below;
  logic [4:0]   limit_shift;

  always_comb begin
    limit_shift = cfg_map_shift;
    if (cfg_map_shift < 5'd16) begin
      limit_shift = 5'd16;
    end else if (cfg_map_shift > 5'd28) begin
      limit_shift = 5'd28;
    end
    for (int j = 0; j < 17; j++) begin
      limit_above[j] = 5'(j) > limit_shift - 5'd16;
      limit_at[j]    = 5'(j) == limit_shift - 5'd16;
      limit_below[j] = 5'(j) < limit_shift - 5'd16;
    end
  end

  // ---------------------------------------------------------------------------
  // Split, second stage: block counts, volume check and kind
  // ---------------------------------------------------------------------------
  logic [1:0]      head_full;
  logic            head_borrow;
  logic [21:0]     length_blocks;
  logic            no_block;
  logic [1:0]      split_head;
  logic [1:0]      split_tail;
  logic [21:0]     split_body;

  assign head_full     = 2'd0 - split_request.src_lba[1:0];
  assign head_borrow   = split_request.length[1:0] < head_full;
  assign length_blocks = split_request.length[23:2];
  assign no_block      = (length_blocks == 22'd0) | ((length_blocks == 22'd1) & head_borrow);
  assign split_body    = length_blocks - 22'(head_borrow);
  assign split_tail    = split_request.length[1:0] - head_full;
  assign split_head    = head_full;

  // ---------------------------------------------------------------------------
  // Split, second stage: volume check and kind
  // ---------------------------------------------------------------------------
  logic [16:0]      source_high_sum;
  logic [16:0]      dest_high_sum;
  logic             source_past;
  logic             dest_past;
  request_kind_t    kind;
  logic             output_clk;
  request_kind_t    output_kind;
  logic [1:0]       output_head;
  logic [1:0]       output_tail;
  logic [21:0]      output_body;
  clone_request_t   output_payload;
  logic [15:0]      seq;

  assign source_high_sum = {1'b0, split_request.src_lba[39:24]} + 17'(split_source_carry);
  assign dest_high_sum   = {1'b0, split_request.dst_lba[39:24]} + 17'(split_dest_carry);

  // lba + length > 2 ** (map_shift + 8)
  assign source_past = (|(source_high_sum & limit_above))
                     | ((|(source_high_sum & limit_at)) & (split_source_low | (|(source_high_sum & limit_below))));
  assign dest_past   = (|(dest_high_sum & limit_above))
                     | ((|(dest_high_sum & limit_at)) & (split_dest_low | (|(dest_high_sum & limit_below))));

  always_comb begin
    if (split_request.length == '0) begin
      kind = KIND_EMPTY;
    end else if (source_past | dest_past) begin
      kind = KIND_ADDRESS;
    end else if ((split_request.src_lba[1:0] != split_request.dst_lba[1:0]) | no_block) begin
      kind = KIND_COPY_ALL;
    end else begin
      kind = KIND_SPLIT;
    end
  end

  // hold masks the offer in the cycle it rises, so out_valid may fall before
  // a transfer. A flush must stop every start from that cycle on.
  assign output_free  = ~output_valid | out_transfer;
  assign out_valid    = output_valid & ~hold;
  assign out_transfer = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      seq          <= '0;
    end else begin
      if (split_move) begin
        output_valid <= 1'b1;
      end else if (out_transfer) begin
        output_valid <= 1'b0;
      end
      if (out_transfer) begin
        seq <= seq + 16'd1;
      end
    end
  end

  clock_gate u_output_gate (
    .clk          (clk),
    .enable       (split_move),
    .test_enable  (test_enable),
    .gated_clk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_kind    <= kind;
    output_payload <= split_request;
    if (kind == KIND_SPLIT) begin
      output_head <= split_head;
      output_tail <= split_tail;
      output_body <= split_body;
    end else begin
      output_head <= '0;
      output_tail <= '0;
      output_body <= '0;
    end
  end

  // The number is given as the request leaves, so it follows the order taken.
  always_comb begin
    out_request.seq         = seq;
    out_request.kind        = output_kind;
    out_request.head_length = output_head;
    out_request.tail_length = output_tail;
    out_request.body_blocks = output_body;
    out_request.request     = output_payload;
  end

  assign empty = ~stage_valid & (allocated == 6'd0) & ~low_pending & ~high_arrives & ~split_valid & ~output_valid;

endmodule
