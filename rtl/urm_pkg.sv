// Shared sizes and transaction types
package urm_pkg;

  localparam int CHANNELS = 4;
  localparam int LANES = 4;
  localparam int BANKS = 4;

  // page pool
  localparam int PAGES = 128;
  localparam int PAGE_W = 7;
  localparam int WORDS_PER_PAGE = 16;
  localparam int LINES_PER_PAGE = 4;
  localparam int LANE_ADDR_W = 9;

  // copies of the reader's walk page, each selecting in one slice of the
  // pool's page tables
  localparam int META_COPIES = 8;

  // contexts
  localparam int CONTEXTS = 1024;
  localparam int CONTEXT_W = 10;
  localparam int BANK_ADDR_W = 8;

  // byte counts
  localparam int BYTES_W = 14;
  localparam int FRAME_WORDS_W = 11;
  localparam int MAX_FRAME_CAP = 4096;
  localparam int MAX_FRAME_RESET = 2000;

  // uplink beat
  localparam int BEAT_W = 128;
  localparam int KEEP_W = 16;
  localparam int UPLINK_USER_W = 13;

  typedef enum logic [1:0] {
    CONTEXT_IDLE = 2'd0,
    CONTEXT_IN_FRAME = 2'd1,
    CONTEXT_DISCARD = 2'd2,
    CONTEXT_STALE = 2'd3
  } context_state_e;

  // context word as stored in the context SRAM
  typedef struct packed {
    logic [1:0] age;
    context_state_e state;
    logic [1:0] channel;
    logic linked;
    logic [FRAME_WORDS_W-1:0] words;
    logic [PAGE_W-1:0] tail;
    logic [PAGE_W-1:0] head;
  } context_word_t;

  // end-of-fragment or flush operation, intake to context engine
  typedef struct packed {
    logic [CONTEXT_W-1:0] context_index;
    logic flush;
    logic last_fragment;
    logic errored;
    logic truncated;
    logic continued;
    logic has_pages;
    logic [PAGE_W-1:0] first_page;
    logic [PAGE_W-1:0] last_page;
    logic [BYTES_W-1:0] bytes;
  } fragment_op_t;

  // finished frame, context engine to completion queue and reader
  typedef struct packed {
    logic [PAGE_W-1:0] head;
    logic [BYTES_W-1:0] bytes;
    logic [CONTEXT_W-1:0] context_index;
  } completion_t;

  // page chain handed back to the free list
  typedef struct packed {
    logic [PAGE_W-1:0] head;
    logic [PAGE_W-1:0] tail;
  } release_t;

  // page metadata and link write, intake to page pool
  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [1:0] start_lane;
    logic [3:0] last_word;
    logic link_valid;
    logic [PAGE_W-1:0] next;
  } page_close_t;

  // page metadata read by the reader
  typedef struct packed {
    logic [PAGE_W-1:0] next;
    logic [1:0] start_lane;
    logic [3:0] last_word;
  } page_meta_t;

  // one channel's write slot, intake to page writer
  typedef struct packed {
    logic [LANES-1:0] lane_valid;
    logic [LANES-1:0][LANE_ADDR_W-1:0] address;
    logic [LANES-1:0][31:0] data;
  } write_slot_t;

  // uplink beat through the asynchronous FIFO
  typedef struct packed {
    logic [UPLINK_USER_W-1:0] user;
    logic last;
    logic [KEEP_W-1:0] keep;
    logic [BEAT_W-1:0] data;
  } uplink_beat_t;

  localparam int UPLINK_BEAT_W = $bits(uplink_beat_t);

endpackage
