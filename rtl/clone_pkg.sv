// =============================================================================
// clone_pkg.sv    Shared sizes, formats and message types
// =============================================================================

package clone_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int VOL_BITS    = 12;
  localparam int LBA_BITS    = 40;
  localparam int LEN_BITS    = 24;
  localparam int PHYS_BITS   = 40;
  localparam int LINE_BITS   = 37;
  localparam int BLOCK_BITS  = 38;   // logical 16 KiB block number, lba[39:2]
  localparam int SEQ_BITS    = 16;
  localparam int ADDR_BITS   = 48;
  localparam int ID_BITS     = 4;
  localparam int LANES       = 4;
  localparam int ENTRIES     = 32;   // commit entries
  localparam int ENTRY_BITS  = 5;
  localparam int MAX_BANKS   = 8;

  // AXI IDs
  localparam logic [3:0] ID_WALKER = 4'd8;
  localparam logic [3:0] ID_RECORD = 4'd9;

  // Completion status
  localparam logic [3:0] STATUS_OK      = 4'd0;
  localparam logic [3:0] STATUS_MORE    = 4'd1;
  localparam logic [3:0] STATUS_ADDRESS = 4'd2;
  localparam logic [3:0] STATUS_BUS     = 4'd3;

  // ---------------------------------------------------------------------------
  // External formats
  // ---------------------------------------------------------------------------

  // Clone request and copy descriptor, source volume in the low bits
  typedef struct packed {
    logic [LEN_BITS-1:0]  length;
    logic [LBA_BITS-1:0]  dst_lba;
    logic [LBA_BITS-1:0]  src_lba;
    logic [VOL_BITS-1:0]  dst_volume;
    logic [VOL_BITS-1:0]  src_volume;
  } clone_request_t;

  // Extent descriptor in the source map
  typedef struct packed {
    logic                 valid;
    logic [8:0]           reserved;
    logic                 fragmented;
    logic [5:0]           first;
    logic [6:0]           count;
    logic [PHYS_BITS-1:0] physical;
  } extent_t;

  // Destination record in the ring
  typedef struct packed {
    logic [12:0]          reserved;
    logic [SEQ_BITS-1:0]  seq;
    logic [6:0]           count;
    logic [PHYS_BITS-1:0] physical;
    logic [LBA_BITS-1:0]  dst_lba;
    logic [VOL_BITS-1:0]  dst_volume;
  } record_t;

  // Completion
  typedef struct packed {
    logic [11:0]          copies;
    logic [3:0]           status;
    logic [SEQ_BITS-1:0]  seq;
  } completion_t;

  // ---------------------------------------------------------------------------
  // Internal messages
  // ---------------------------------------------------------------------------

  // Request kinds after intake split
  typedef enum logic [1:0] {
    KIND_SPLIT    = 2'd0,   // head, body and tail
    KIND_COPY_ALL = 2'd1,   // source and destination differ modulo 4
    KIND_ADDRESS  = 2'd2,   // reaches past a volume
    KIND_EMPTY    = 2'd3    // zero length
  } request_kind_t;

  // Intake to walker
  typedef struct packed {
    logic [SEQ_BITS-1:0]   seq;
    request_kind_t         kind;
    logic [1:0]            head_length;   // LBAs before the first block boundary
    logic [1:0]            tail_length;   // LBAs after the last block boundary
    logic [21:0]           body_blocks;   // whole 16 KiB blocks
    clone_request_t        request;
  } intake_request_t;

  // Walker to commit unit, once per request ahead of its pieces
  typedef struct packed {
    logic                  error;         // started while the engine was in error: no effects, status BUS
    logic [SEQ_BITS-1:0]   seq;
    request_kind_t         kind;
    logic [1:0]            head_length;
    logic [1:0]            tail_length;
    clone_request_t        request;
  } request_header_t;

  // Walker to commit unit, one per piece in walk order
  typedef struct packed {
    logic                  last_piece;    // last piece of its request
    logic                  copy;          // fragmented or malformed chunk
    logic                  empty;         // no blocks: closes a request with no pieces
    logic [21:0]           offset;        // first block, counted from the body's start
    logic [PHYS_BITS-1:0]  physical;      // physical block of the first block
    logic [6:0]            blocks;        // 1 to 64, 0 when empty
    logic [3:0]            lines;         // line updates issued, 0 to 9
  } piece_t;

  // Line update, walker lane to bank
  typedef struct packed {
    logic [2:0]            bank;
    logic [LINE_BITS-1:0]  line;
    logic [7:0]            mask;
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            index;
  } line_update_t;

  // Bank return to commit unit
  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0]            index;
    logic [7:0]            saturated;
  } line_return_t;

endpackage
