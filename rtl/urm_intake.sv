// One channel intake. Beats enter an 8-word FIFO, and the head words leave
// as write slots of up to four words that continue the channel's lane
// rotation and may straddle two pages of a fragment. A non-LF fragment that
// ends short of a full page keeps the page open (held) for the next fragment
// of its context. A fragment of another context parks the held page in a
// small table, and a later fragment of a parked context brings its page
// back into the hold and moves the lane pointer to the page's next position.
// With the table full, the held page is handed on instead, folded into the
// kept fragment's op while that op still waits and otherwise with a flush
// op, as held and parked pages are when an ageing pass finds them unused. A
// slot that ends a fragment also carries the next fragment's first words
// when they are in the FIFO and the spare page is at hand, onto the spare
// only while nothing is parked. A fresh fragment starts on the spare page
// and is cut, with the rest of it dropped, when no page is left. The last
// slot loads the end-of-fragment op, and we close each page towards the
// pool when it is left full or when a fragment ends in it, held or not.
module urm_intake
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_enable,
  input  logic age_pass,

  // channel input
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [31:0] s_axis_tdata,
  input  logic [3:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [11:0] s_axis_tuser,

  // page allocation
  output logic alloc_request,
  input  logic alloc_grant,
  input  logic [PAGE_W-1:0] alloc_page,
  input  logic pool_empty_next,

  // write slot
  output logic slot_request,
  output write_slot_t slot,
  input  logic slot_grant,

  // page metadata
  output logic page_close_valid,
  output page_close_t page_close,

  // end of fragment
  output logic op_valid,
  output logic op_waiting,
  output fragment_op_t op,
  input  logic op_ready
);

  localparam int FIFO_DEPTH = 8;
  localparam int SLOT_WORDS = 4;
  localparam int PARKED = 3;

  typedef struct packed {
    logic [11:0] user;
    logic same_context;
    logic fragment_lf;
    logic last;
    logic keep_error;
    logic [2:0] byte_count;
    logic [31:0] data;
  } fifo_entry_t;

  // per-word fields needed before the grant
  typedef struct packed {
    logic fragment_lf;
    logic last;
    logic keep_error;
    logic [2:0] byte_count;
  } word_flags_t;

  // fragment fields fixed at its first word
  typedef struct packed {
    logic [CONTEXT_W-1:0] context_index;
    logic last_fragment;
    logic [PAGE_W-1:0] first_page;
    logic [1:0] start_lane;
    logic continued;
  } fragment_header_t;

  // fragment fields that move with every word taken
  typedef struct packed {
    logic [BYTES_W-1:0] bytes;
    logic errored;
    logic [4:0] page_words;
  } fragment_progress_t;

  // input beat checks
  logic accept;
  logic input_in_fragment;
  logic input_last_fragment;
  logic input_seen;
  logic [CONTEXT_W-1:0] input_context;
  logic beat_same_context;
  logic beat_last_fragment;
  logic beat_keep_ok;
  fifo_entry_t input_entry;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign beat_last_fragment = input_in_fragment ? input_last_fragment : s_axis_tuser[10];

  // A first beat of the context of the channel's previous fragment may
  // continue that fragment's held page.
  assign beat_same_context = !input_in_fragment && input_seen && (s_axis_tuser[CONTEXT_W-1:0] == input_context);

  always_comb begin
    if (s_axis_tlast && beat_last_fragment) begin
      beat_keep_ok = (s_axis_tkeep == 4'b0001) || (s_axis_tkeep == 4'b0011) || (s_axis_tkeep == 4'b0111) || (s_axis_tkeep == 4'b1111);
    end else begin
      beat_keep_ok = (s_axis_tkeep == 4'b1111);
    end
  end

  always_comb begin
    input_entry.user = s_axis_tuser;
    input_entry.same_context = beat_same_context;
    input_entry.fragment_lf = beat_last_fragment;
    input_entry.last = s_axis_tlast;
    input_entry.keep_error = !beat_keep_ok;
    input_entry.byte_count = 3'(s_axis_tkeep[0]) + 3'(s_axis_tkeep[1]) + 3'(s_axis_tkeep[2]) + 3'(s_axis_tkeep[3]);
    input_entry.data = s_axis_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_in_fragment <= 1'b0;
      input_last_fragment <= 1'b0;
      input_seen <= 1'b0;
      input_context <= '0;
    end else if (accept) begin
      input_in_fragment <= !s_axis_tlast;
      if (!input_in_fragment) begin
        input_last_fragment <= s_axis_tuser[10];
        input_seen <= 1'b1;
        input_context <= s_axis_tuser[CONTEXT_W-1:0];
      end
    end
  end

  // input FIFO storage
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fifo_count;
  fifo_entry_t fifo_entries [FIFO_DEPTH];

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clk;
    fifo_entry_t stored;

    urm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(accept && (write_pointer == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= input_entry;
      end
    end

    assign fifo_entries[entry] = stored;
  end

  // fragment state
  logic fragment_active;
  logic dropping;
  logic has_pages;
  logic [PAGE_W-1:0] current_page;
  logic [1:0] lane_pointer;
  logic spare_valid;
  logic [PAGE_W-1:0] spare_page;
  logic input_gap;
  fragment_header_t header;
  fragment_progress_t progress;

  // The page of the channel's last fragment, kept for its next fragment of
  // the same context. The page, its position and the lane pointer stay
  // where the fragment left them.
  logic held;
  logic held_recent;
  logic flush_pending;
  logic [CONTEXT_W-1:0] held_context;
  logic [PAGE_W-1:0] held_page;
  logic [1:0] held_start_lane;
  logic op_load;
  logic op_loaded;

  // Parked holds, each a page of an open frame that a fragment of another
  // context moved out of the hold. A context is held or parked at most once.
  logic [PARKED-1:0] parked_valid;
  logic [PARKED-1:0] parked_recent;
  logic [PARKED-1:0] parked_pending;
  logic [PARKED-1:0][CONTEXT_W-1:0] parked_context;
  logic [PARKED-1:0][PAGE_W-1:0] parked_page;
  logic [PARKED-1:0][1:0] parked_start_lane;
  logic [PARKED-1:0][3:0] parked_fill;

  // The head word's compare with the parked contexts, registered. It holds
  // for the current head and table only while parked_known is set, which
  // takes a cycle after the head or an entry changes.
  logic [PARKED-1:0] parked_hit;
  logic parked_known;

  // The held page was brought back for the head word, which continues it.
  logic restored;

  // The decision's view of the head word: known to have no parked entry.
  logic head_clear;

  // park, swap, restore and the flush of an entry
  logic head_waiting;
  logic other_head;
  logic [PARKED-1:0] head_match;
  logic hit_any;
  logic head_clear_now;
  logic park_now;
  logic swap_now;
  logic restore_now;
  logic [PARKED-1:0] free_select;
  logic [PARKED-1:0] age_ready;
  logic [PARKED-1:0] age_select;
  logic parked_flush_now;
  logic [PARKED-1:0] flush_mask;
  logic [PARKED-1:0] parked_valid_next;
  logic [1:0] outcome_restored;
  logic [1:0] outcome_head_clear;

  // the parked entry that the head word hits
  logic [CONTEXT_W-1:0] restore_context;
  logic [PAGE_W-1:0] restore_page;
  logic [1:0] restore_start_lane;
  logic [3:0] restore_fill;
  logic restore_recent;
  logic [SLOT_WORDS-1:0] restore_beyond;
  fragment_op_t parked_flush_op;

  // pages the current fragment has left, for the op of a fragment that
  // keeps its last page
  logic crossed;
  logic [PAGE_W-1:0] previous_page;

  // Same-context flags of the five head words. A beat's flag is formed from
  // the port, so it is marked unknown to the slot decision for the cycle
  // after it arrives.
  logic [SLOT_WORDS:0] window_same;
  logic [SLOT_WORDS:0] window_known;

  // head words of the current fragment
  logic [11:0] head_user;
  logic [SLOT_WORDS-1:0] word_ok;
  logic [SLOT_WORDS-1:0] word_last;
  logic fragment_end;

  // The flags of the four head words have a register of their own to keep
  // the read pointer mux out of the slot request path.
  word_flags_t [SLOT_WORDS-1:0] window;

  assign head_user = fifo_entries[read_pointer].user;

  // Word j of a slot needs the next page when beyond_page[j] is set. It is
  // registered because it starts the slot request path.
  logic [4:0] position;
  logic [SLOT_WORDS-1:0] beyond_page;


  // slot decision inputs
  typedef struct packed {
    logic [3:0] count;
    logic [SLOT_WORDS-1:0] last;
    logic [SLOT_WORDS-1:0] lf;
    logic [SLOT_WORDS:0] same;
    logic [SLOT_WORDS:0] known;
    logic fragment_active;
    logic held;
    logic flush_pending;
    logic dropping;
    logic [SLOT_WORDS-1:0] beyond_page;
    logic spare_valid;
    logic input_gap;
    logic [1:0] lane_pointer;
    logic restored;
    logic head_clear;
    logic parked_empty;
    logic parked_full;
  } slot_state_t;

  // slot decision
  typedef struct packed {
    logic [SLOT_WORDS-1:0] word_ok;
    logic [SLOT_WORDS-1:0] word_last;
    logic [SLOT_WORDS-1:0] next_ok;
    logic [SLOT_WORDS-1:0] own_take;
    logic [2:0] own_count;
    logic [2:0] take_count;
    logic request;
    logic continuing;
    logic continue_carry;
    logic flush_now;
    logic fold_now;
    logic cut_in_slot;
    logic cut_without_slot;
    logic [LANES-1:0] lane_valid;
    logic [LANES-1:0] lane_carried;
  } slot_decision_t;

  // The cuts here still lack the pool's empty flag, and the request lacks
  // the cut and the wait for the op register. Both come late and are
  // applied by finish_decision.
  function automatic slot_decision_t decide_slot(slot_state_t state);
    slot_decision_t result;
    logic no_last_before;
    logic fragment_end;
    logic crossing;
    logic spare_missing;
    logic carry;
    logic end_seen;
    logic next_open;
    logic [SLOT_WORDS-1:0] take;
    logic [1:0] word_index;
    logic has_page;
    logic next_same;
    logic held_head;

    // With a page held, the head word continues it when it is of the same
    // context or the page was brought back for it. A word of another
    // context waits while the held page is parked or swapped, which is done
    // beside the decision, or flushed when the table is full and the word
    // has no entry. The flush of a page that an ageing pass found unused
    // waits too. A word that has just arrived waits a cycle for its flag.
    held_head = !state.fragment_active && state.held && (state.count != 4'd0);
    result.continuing = held_head && ((state.known[0] && state.same[0]) || state.restored);
    result.flush_now = !state.fragment_active && state.held && !result.continuing
        && ((held_head && state.known[0] && state.head_clear && state.parked_full) || (state.flush_pending && !held_head));
    has_page = state.fragment_active || result.continuing;

    // words of the current fragment; a fresh start waits until its context
    // is known to have no parked page
    no_last_before = 1'b1;
    for (int j = 0; j < SLOT_WORDS; j++) begin
      result.word_ok[j] = no_last_before && (state.count > 4'(j)) && !(held_head && !result.continuing)
          && !(!state.fragment_active && !state.held && !state.head_clear);
      no_last_before = no_last_before && !state.last[j];
    end
    result.word_last = result.word_ok & state.last;
    fragment_end = |result.word_last;
    next_same = |({result.word_last, 1'b0} & state.known & state.same) && !(|(result.word_last & state.lf));

    // spare page
    crossing = has_page && (|(result.word_ok & state.beyond_page));
    spare_missing = result.word_ok[0] && !state.dropping && (!has_page || crossing) && !state.spare_valid;

    // The next fragment can follow the end in the same slot when the ending
    // fragment was under way before this slot and opened no page in it. One
    // known to be of the same context goes on in the ending fragment's page
    // as far as the page reaches. Any other takes the spare, which must be
    // free, and only while nothing is parked, since its context may have a
    // parked page. Its own last word always waits for a later slot, which
    // keeps one op per slot.
    result.continue_carry = fragment_end && state.fragment_active && !state.dropping && !crossing && next_same;
    carry = fragment_end && state.fragment_active && !state.dropping && !crossing
        && (next_same || (state.spare_valid && state.parked_empty));
    end_seen = 1'b0;
    next_open = 1'b1;
    for (int j = 0; j < SLOT_WORDS; j++) begin
      result.next_ok[j] = carry && end_seen && next_open && (state.count > 4'(j)) && !state.last[j]
          && !(result.continue_carry && state.beyond_page[j]);
      if (end_seen && state.last[j]) begin
        next_open = 1'b0;
      end
      end_seen = end_seen || result.word_last[j];
    end

    // With no page left the words that still fit are written and the rest
    // of the fragment is dropped. A cut at a fragment start or on a full
    // page writes nothing, so it takes effect without a slot.
    result.request = result.word_ok[0] && !state.dropping && !spare_missing && (result.word_ok[3] || fragment_end || state.input_gap);
    result.cut_in_slot = spare_missing && has_page && !state.beyond_page[0];
    result.cut_without_slot = spare_missing && !(has_page && !state.beyond_page[0]);

    // The lanes and the words popped leave out the words beyond the page
    // whenever the spare is missing, not only when the pool is empty.
    // Without the spare a slot is offered only as a cut, so they differ only
    // when nothing is asked or popped.
    result.own_take = result.word_ok & ~(state.beyond_page & {SLOT_WORDS{spare_missing}});
    take = result.own_take | result.next_ok;
    result.own_count = 3'($countones(result.own_take));
    result.take_count = 3'($countones(take));
    for (int lane = 0; lane < LANES; lane++) begin
      word_index = 2'(lane) - state.lane_pointer;
      result.lane_valid[lane] = take[word_index] && !state.dropping;
      result.lane_carried[lane] = result.next_ok[word_index];
    end
    return result;
  endfunction

  // A fragment end waits while the op register is full. A cut slot never
  // takes its fragment's last word, so the wait leaves it alone. A flush
  // that finds the op of the fragment that kept the page still waiting
  // folds the page into that op instead of waiting for the register.
  function automatic slot_decision_t finish_decision(slot_decision_t formed, logic page_missing, logic op_waiting,
                                                     logic op_foldable);
    slot_decision_t result;
    result = formed;
    result.request = (formed.request && !((|formed.word_last) && op_waiting)) || (formed.cut_in_slot && page_missing);
    result.flush_now = formed.flush_now && !op_waiting;
    result.fold_now = formed.flush_now && op_waiting && op_foldable;
    result.cut_in_slot = formed.cut_in_slot && page_missing;
    result.cut_without_slot = formed.cut_without_slot && page_missing;
    return result;
  endfunction

  // The decision is registered from the next state (below), so that the
  // page writer sees the request and its lanes straight from flops.
  slot_decision_t decision;
  slot_decision_t decision_next;

  assign position = (fragment_active || (held && decision.continuing)) ? progress.page_words : 5'd0;

  assign word_ok = decision.word_ok;
  assign word_last = decision.word_last;
  assign fragment_end = |word_last;

  logic [SLOT_WORDS-1:0] window_lf;
  logic [SLOT_WORDS:0] window_present;

  always_comb begin
    for (int j = 0; j < SLOT_WORDS; j++) begin
      window_lf[j] = window[j].fragment_lf;
    end
    for (int j = 0; j <= SLOT_WORDS; j++) begin
      window_present[j] = fifo_count > 4'(j);
    end
  end

  // spare page and cut
  logic crossing;
  logic no_page;
  logic cut_slot;
  logic cut_now;

  // beyond_page holds a held page's room while no fragment is active, which
  // only a fragment that continues that page may cross.
  assign crossing = (fragment_active || (held && decision.continuing)) && (|(word_ok & beyond_page));
  assign cut_slot = decision.cut_in_slot;
  assign cut_now = decision.cut_without_slot;

  // next fragment in the slot
  logic [SLOT_WORDS-1:0] next_ok;
  logic carrying;

  // A carried start of the same context stays in the ending fragment's
  // page, and any other takes the spare.
  logic spare_carrying;
  logic passing;

  assign next_ok = decision.next_ok;
  assign carrying = |next_ok;
  assign spare_carrying = carrying && !decision.continue_carry;
  assign passing = carrying && decision.continue_carry;

  // Words taken by the slot or the drop. Their counts come with the
  // decision register, which keeps the count adders out of the pop and
  // the next decision.
  logic [SLOT_WORDS-1:0] own_take;
  logic [SLOT_WORDS-1:0] take;
  logic [2:0] own_count;
  logic [2:0] next_count;
  logic [2:0] take_count;
  logic taken_end;

  assign own_take = decision.own_take;
  assign take = own_take | next_ok;
  assign own_count = decision.own_count;
  assign next_count = 3'(next_ok[1]) + 3'(next_ok[2]) + 3'(next_ok[3]);
  assign take_count = decision.take_count;
  assign taken_end = |(own_take & word_last);

  // slot request and pops
  logic requesting;
  logic slot_taken;
  logic drop_pop;
  logic popping;
  logic fragment_done;
  logic cross_now;
  logic start_fragment;

  // A fragment with no page of its own and none held starts on the spare.
  logic fresh;

  assign fresh = !fragment_active && !held;
  assign slot_taken = requesting && slot_grant;
  assign drop_pop = dropping && word_ok[0] && !(fragment_end && op_loaded);
  assign popping = slot_taken || drop_pop;
  assign fragment_done = popping && taken_end;
  assign cross_now = crossing && !cut_slot;
  assign start_fragment = !fragment_active && (slot_taken || cut_now);

  // The writer's grant comes back from across the gap late in the cycle, so
  // every next state that the slot decision reads is formed for a slot held
  // (outcome 0) and a slot taken (outcome 1), and the grant selects.
  logic [1:0] outcome_taken;
  logic [1:0] outcome_popping;
  logic [1:0] outcome_done;

  assign outcome_taken = {requesting, 1'b0};
  assign outcome_popping = outcome_taken | {2{drop_pop}};
  assign outcome_done = outcome_popping & {2{taken_end}};

  // slot lanes and addresses
  logic [4:0] new_position;

  assign new_position = position + 5'(own_count);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] word_index;
      logic [2:0] page_line;
      logic [PAGE_W-1:0] lane_page;
      word_index = 2'(lane) - lane_pointer;
      page_line = 3'((position + 5'(word_index)) >> 2);
      if (decision.lane_carried[lane] && !decision.continue_carry) begin
        page_line = 3'd0;
      end
      if (fresh || page_line[2] || (decision.lane_carried[lane] && !decision.continue_carry)) begin
        lane_page = spare_page;
      end else begin
        lane_page = current_page;
      end
      slot.lane_valid[lane] = decision.lane_valid[lane];
      slot.address[lane] = {lane_page, page_line[1:0]};
      slot.data[lane] = fifo_entries[3'(read_pointer + 3'(word_index))].data;
    end
  end

  // page room after the slot
  logic [4:0] page_words_after_slot;
  logic [SLOT_WORDS-1:0] beyond_after_slot;

  assign page_words_after_slot = cross_now ? {1'b0, new_position[3:0]} : new_position;

  logic [SLOT_WORDS-1:0] beyond_after_carry;

  always_comb begin
    for (int j = 0; j < SLOT_WORDS; j++) begin
      beyond_after_slot[j] = (page_words_after_slot + 5'(j)) >= 5'd16;
      beyond_after_carry[j] = (new_position + 5'(next_count) + 5'(j)) >= 5'd16;
    end
  end

  // A written slot that ends a non-LF fragment keeps its page when the
  // page has room left and the word after the end is absent or of the same
  // context.
  logic end_lf;
  logic next_present;
  logic next_other;
  logic keep;

  assign end_lf = |(word_last & window_lf);
  assign next_present = |({word_last, 1'b0} & window_present);
  assign next_other = |({word_last, 1'b0} & ~window_same);
  assign keep = requesting && fragment_end && !end_lf && !dropping && !cut_slot && !carrying
      && (page_words_after_slot < 5'd16) && !(next_present && next_other);

  logic [1:0][SLOT_WORDS-1:0] outcome_beyond_page;
  logic [SLOT_WORDS-1:0] beyond_page_next;

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      outcome_beyond_page[outcome] = beyond_page;
      if (outcome_taken[outcome]) begin
        if (passing) begin
          outcome_beyond_page[outcome] = beyond_after_carry;
        end else begin
          outcome_beyond_page[outcome] = (!fresh && !cut_slot && (!taken_end || keep)) ? beyond_after_slot : '0;
        end
      end else if (cut_now || outcome_done[outcome] || decision.flush_now || decision.fold_now || park_now) begin
        outcome_beyond_page[outcome] = '0;
      end else if (restore_now || swap_now) begin
        outcome_beyond_page[outcome] = restore_beyond;
      end
    end
  end

  assign beyond_page_next = outcome_beyond_page[slot_grant];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beyond_page <= '0;
    end else begin
      beyond_page <= beyond_page_next;
    end
  end

  // byte count and errors of the words taken
  logic [4:0] byte_sum;
  logic [BYTES_W-1:0] bytes_base;
  logic [5:0] bytes_low;
  logic [BYTES_W-6:0] bytes_high;
  logic [BYTES_W-6:0] bytes_high_next;
  logic bytes_overflow;
  logic [BYTES_W-1:0] bytes_total;
  logic keep_error_any;
  logic errored_base;
  logic errored_total;
  fragment_progress_t progress_next;
  logic [SLOT_WORDS-1:0][2:0] taken_bytes;
  logic [3:0] byte_sum_low;
  logic [3:0] byte_sum_high;
  logic [3:0] next_bytes;
  logic next_keep_error;

  always_comb begin
    keep_error_any = 1'b0;
    next_bytes = 4'd0;
    next_keep_error = 1'b0;
    for (int j = 0; j < SLOT_WORDS; j++) begin
      taken_bytes[j] = own_take[j] ? window[j].byte_count : 3'd0;
      keep_error_any = keep_error_any || (own_take[j] && window[j].keep_error);
      if (next_ok[j]) begin
        next_bytes = next_bytes + 4'(window[j].byte_count);
        next_keep_error = next_keep_error || window[j].keep_error;
      end
    end
  end

  assign byte_sum_low = 4'(taken_bytes[0]) + 4'(taken_bytes[1]);
  assign byte_sum_high = 4'(taken_bytes[2]) + 4'(taken_bytes[3]);
  assign byte_sum = 5'(byte_sum_low) + 5'(byte_sum_high);

  assign bytes_base = fragment_active ? progress.bytes : '0;
  assign errored_base = fragment_active ? progress.errored : head_user[11];
  assign errored_total = errored_base || keep_error_any;

  // A slot adds at most 16 bytes. Only the low five bits take a full add,
  // and the high part picks its precomputed increment.
  assign bytes_low = {1'b0, bytes_base[4:0]} + {1'b0, byte_sum};
  assign bytes_high = bytes_base[BYTES_W-1:5];
  assign bytes_high_next = bytes_high + 1'b1;
  assign bytes_overflow = bytes_low[5] && (&bytes_high);

  always_comb begin
    if (bytes_overflow) begin
      bytes_total = {BYTES_W{1'b1}};
    end else if (bytes_low[5]) begin
      bytes_total = {bytes_high_next, bytes_low[4:0]};
    end else begin
      bytes_total = {bytes_high, bytes_low[4:0]};
    end
  end

  // first beat of a carried fragment
  logic [11:0] next_user;

  assign next_user = fifo_entries[3'(read_pointer + own_count)].user;

  // Sums are formed before the grant arrives, and the grant only selects.
  always_comb begin
    progress_next.bytes = bytes_base;
    progress_next.errored = errored_base;
    progress_next.page_words = progress.page_words;
    if (popping) begin
      progress_next.bytes = bytes_total;
      progress_next.errored = errored_total;
    end
    if (slot_taken) begin
      progress_next.page_words = page_words_after_slot;
    end
    if (slot_taken && carrying) begin
      progress_next.bytes = BYTES_W'(next_bytes);
      progress_next.errored = next_user[11] || next_keep_error;
      progress_next.page_words = decision.continue_carry ? (new_position + 5'(next_count)) : 5'(next_count);
    end
    if (restore_now || swap_now) begin
      progress_next.page_words = 5'(restore_fill);
    end
  end

  // Register groups behind clock gates load on the request rather than on
  // the grant, which keeps the late grant off the gate enables. A load that
  // is not granted writes values that nothing reads.
  logic header_load;
  logic progress_load;
  logic header_clk;
  logic progress_clk;

  assign header_load = (!fragment_active && (requesting || cut_now)) || (requesting && carrying);
  assign progress_load = requesting || drop_pop || cut_now || restore_now || swap_now;

  urm_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  urm_clock_gate u_progress_gate (
    .clk(clk),
    .enable(progress_load),
    .test_enable(scan_en),
    .gated_clk(progress_clk)
  );

  // The ending fragment's op and page close still read the header in the
  // cycle of a carry, so a carry that is offered but not granted keeps it.
  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header <= '0;
    end else if (!fragment_active && held && decision.continuing) begin
      header.context_index <= head_user[CONTEXT_W-1:0];
      header.last_fragment <= head_user[10];
      header.first_page <= held_page;
      header.start_lane <= held_start_lane;
      header.continued <= 1'b1;
    end else if (!fragment_active) begin
      header.context_index <= head_user[CONTEXT_W-1:0];
      header.last_fragment <= head_user[10];
      header.first_page <= spare_page;
      header.start_lane <= lane_pointer;
      header.continued <= 1'b0;
    end else if (slot_grant && carrying && decision.continue_carry) begin
      header.context_index <= next_user[CONTEXT_W-1:0];
      header.last_fragment <= next_user[10];
      header.first_page <= current_page;
      header.continued <= 1'b1;
    end else if (slot_grant && carrying) begin
      header.context_index <= next_user[CONTEXT_W-1:0];
      header.last_fragment <= next_user[10];
      header.first_page <= spare_page;
      header.start_lane <= lane_pointer + 2'(own_count);
      header.continued <= 1'b0;
    end
  end

  always_ff @(posedge progress_clk or negedge rst_n) begin
    if (!rst_n) begin
      progress <= '0;
    end else begin
      progress <= progress_next;
    end
  end

  logic [1:0] outcome_active;
  logic [1:0] outcome_dropping;
  logic [1:0][1:0] outcome_lane_pointer;
  logic fragment_active_next;
  logic dropping_next;
  logic [1:0] lane_pointer_next;

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      outcome_active[outcome] = fragment_active;
      if (outcome_taken[outcome] && carrying) begin
        outcome_active[outcome] = 1'b1;
      end else if (outcome_done[outcome]) begin
        outcome_active[outcome] = 1'b0;
      end else if (!fragment_active && (outcome_taken[outcome] || cut_now)) begin
        outcome_active[outcome] = 1'b1;
      end
      outcome_dropping[outcome] = dropping;
      if (outcome_done[outcome]) begin
        outcome_dropping[outcome] = 1'b0;
      end else if (cut_now || (outcome_taken[outcome] && cut_slot)) begin
        outcome_dropping[outcome] = 1'b1;
      end
      outcome_lane_pointer[outcome] = lane_pointer;
      if (outcome_taken[outcome]) begin
        outcome_lane_pointer[outcome] = lane_pointer + 2'(take_count);
      end else if (restore_now || swap_now) begin
        outcome_lane_pointer[outcome] = restore_start_lane + restore_fill[1:0];
      end
    end
  end

  assign fragment_active_next = outcome_active[slot_grant];
  assign dropping_next = outcome_dropping[slot_grant];
  assign lane_pointer_next = outcome_lane_pointer[slot_grant];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment_active <= 1'b0;
      dropping <= 1'b0;
      has_pages <= 1'b0;
      current_page <= '0;
      lane_pointer <= 2'd0;
    end else begin
      fragment_active <= fragment_active_next;
      dropping <= dropping_next;
      lane_pointer <= lane_pointer_next;
      if (start_fragment) begin
        has_pages <= !cut_now;
      end
      if (slot_taken && (fresh || cross_now || spare_carrying)) begin
        current_page <= spare_page;
      end else if (restore_now || swap_now) begin
        current_page <= restore_page;
      end
    end
  end

  // pages left by the current fragment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossed <= 1'b0;
      previous_page <= '0;
    end else if (slot_taken && cross_now) begin
      crossed <= 1'b1;
      previous_page <= current_page;
    end else if (start_fragment || (slot_taken && carrying)) begin
      crossed <= 1'b0;
    end
  end

  // Held page. An ageing pass marks it when it was not kept or continued
  // since the pass before, and a marked page is flushed once no word of its
  // context waits.
  logic [1:0] outcome_held;
  logic [1:0] outcome_flush_pending;
  logic age_pass_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_pass_seen <= 1'b0;
    end else begin
      age_pass_seen <= age_pass;
    end
  end

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      outcome_held[outcome] = (held && !decision.flush_now && !decision.fold_now && !outcome_taken[outcome] && !park_now)
          || restore_now;
      outcome_flush_pending[outcome] = outcome_held[outcome] && !restore_now && !swap_now
          && (flush_pending || (age_pass_seen && !held_recent));
      if (outcome_taken[outcome] && keep) begin
        outcome_held[outcome] = 1'b1;
        outcome_flush_pending[outcome] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_recent <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      held <= outcome_held[slot_grant];
      flush_pending <= outcome_flush_pending[slot_grant];
      if (slot_taken && keep) begin
        held_recent <= 1'b1;
      end else if (restore_now || swap_now) begin
        held_recent <= restore_recent && !age_pass_seen;
      end else if (age_pass_seen) begin
        held_recent <= 1'b0;
      end
    end
  end

  // Parked holds. A head word of another context moves the held page into
  // a free entry, or swaps it with the entry of its own context, and a head
  // word with an entry and no held page brings that entry back. Neither
  // makes an op, because the page was closed at its fragment's end. Each
  // waits for the registered compare, so that no late input reaches the
  // decision. An entry that an ageing pass finds unused is flushed through
  // the op register like the held page.
  assign head_waiting = !fragment_active && (fifo_count != 4'd0);
  assign other_head = head_waiting && held && !restored && window_known[0] && !window_same[0];
  assign hit_any = parked_known && (|parked_hit);
  assign head_clear_now = !(|parked_valid) || (parked_known && !(|parked_hit));
  assign restore_now = head_waiting && !held && hit_any;
  assign swap_now = other_head && hit_any;
  assign park_now = other_head && head_clear_now && !(&parked_valid);

  always_comb begin
    free_select = '0;
    for (int entry = PARKED - 1; entry >= 0; entry--) begin
      if (!parked_valid[entry]) begin
        free_select = PARKED'(1) << entry;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < PARKED; entry++) begin
      head_match[entry] = parked_valid[entry] && (head_user[CONTEXT_W-1:0] == parked_context[entry]);
    end
  end

  always_comb begin
    restore_context = '0;
    restore_page = '0;
    restore_start_lane = '0;
    restore_fill = '0;
    restore_recent = 1'b0;
    for (int entry = 0; entry < PARKED; entry++) begin
      if (parked_hit[entry]) begin
        restore_context = restore_context | parked_context[entry];
        restore_page = restore_page | parked_page[entry];
        restore_start_lane = restore_start_lane | parked_start_lane[entry];
        restore_fill = restore_fill | parked_fill[entry];
        restore_recent = restore_recent | parked_recent[entry];
      end
    end
    for (int j = 0; j < SLOT_WORDS; j++) begin
      restore_beyond[j] = (5'(restore_fill) + 5'(j)) >= 5'd16;
    end
  end

  // An entry is flushed only when no head word may be of its context, so
  // that a flush never meets the restore of the same page.
  always_comb begin
    for (int entry = 0; entry < PARKED; entry++) begin
      age_ready[entry] = parked_valid[entry] && parked_pending[entry]
          && (fragment_active || (fifo_count == 4'd0) || (parked_known && !parked_hit[entry]));
    end
    age_select = '0;
    for (int entry = PARKED - 1; entry >= 0; entry--) begin
      if (age_ready[entry]) begin
        age_select = PARKED'(1) << entry;
      end
    end
    parked_flush_op = '0;
    parked_flush_op.flush = 1'b1;
    parked_flush_op.has_pages = 1'b1;
    for (int entry = 0; entry < PARKED; entry++) begin
      if (age_select[entry]) begin
        parked_flush_op.context_index = parked_flush_op.context_index | parked_context[entry];
        parked_flush_op.first_page = parked_flush_op.first_page | parked_page[entry];
        parked_flush_op.last_page = parked_flush_op.last_page | parked_page[entry];
      end
    end
  end

  assign parked_flush_now = (|age_ready) && !op_loaded && !op_load && !decision.flush_now && !decision.fold_now
      && !park_now && !swap_now && !restore_now;
  assign flush_mask = age_select & {PARKED{parked_flush_now}};

  always_comb begin
    for (int entry = 0; entry < PARKED; entry++) begin
      parked_valid_next[entry] = (parked_valid[entry] && !flush_mask[entry] && !(restore_now && parked_hit[entry]))
          || (park_now && free_select[entry]);
    end
    for (int outcome = 0; outcome < 2; outcome++) begin
      outcome_restored[outcome] = restore_now || swap_now || (restored && !outcome_taken[outcome] && !cut_now);
      outcome_head_clear[outcome] = !(|parked_valid_next)
          || (parked_known && !(|(parked_hit & ~flush_mask)) && (fifo_count != 4'd0) && !outcome_popping[outcome]
              && !restore_now && !swap_now);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parked_hit <= '0;
      parked_known <= 1'b0;
      restored <= 1'b0;
      head_clear <= 1'b1;
    end else begin
      parked_hit <= head_match & ~flush_mask;
      parked_known <= (fifo_count != 4'd0) && !popping && !restore_now && !swap_now;
      restored <= outcome_restored[slot_grant];
      head_clear <= outcome_head_clear[slot_grant];
    end
  end

  for (genvar entry = 0; entry < PARKED; entry++) begin : g_parked
    logic entry_load;
    logic entry_clk;

    assign entry_load = (park_now && free_select[entry]) || (swap_now && parked_hit[entry]);

    urm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        parked_context[entry] <= '0;
        parked_page[entry] <= '0;
        parked_start_lane[entry] <= 2'd0;
        parked_fill[entry] <= 4'd0;
      end else begin
        parked_context[entry] <= held_context;
        parked_page[entry] <= held_page;
        parked_start_lane[entry] <= held_start_lane;
        parked_fill[entry] <= progress.page_words[3:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        parked_valid[entry] <= 1'b0;
        parked_recent[entry] <= 1'b0;
        parked_pending[entry] <= 1'b0;
      end else if (entry_load) begin
        parked_valid[entry] <= 1'b1;
        parked_recent[entry] <= held_recent && !age_pass_seen;
        parked_pending[entry] <= flush_pending || (age_pass_seen && !held_recent);
      end else begin
        parked_valid[entry] <= parked_valid_next[entry];
        if (!parked_valid_next[entry]) begin
          parked_recent[entry] <= 1'b0;
          parked_pending[entry] <= 1'b0;
        end else if (age_pass_seen) begin
          parked_recent[entry] <= 1'b0;
          parked_pending[entry] <= parked_pending[entry] || !parked_recent[entry];
        end
      end
    end
  end

  // spare page
  // The pool grants only an intake without a spare, so a granted page never
  // meets a spare that is used.
  logic spare_used;
  logic [1:0] outcome_spare_kept;
  logic spare_valid_next;

  assign spare_used = slot_taken && (fresh || cross_now || spare_carrying);
  assign alloc_request = !spare_valid;
  assign outcome_spare_kept = {2{spare_valid}} & ~(outcome_taken & {2{fresh || cross_now || spare_carrying}});
  assign spare_valid_next = alloc_grant || outcome_spare_kept[slot_grant];

  // The pool's empty flag comes from across the die. It reaches the slot
  // decision's register through one gate, so that the cut and the slot
  // request start from flops of this intake. Its registered copy (no_page)
  // is read only by the checks, since the decision carries the words that a
  // cut pops.
  logic no_page_next;

  assign no_page_next = !spare_valid_next && pool_empty_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_page <= '0;
      no_page <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      no_page <= no_page_next;
      if (alloc_grant) begin
        spare_page <= alloc_page;
      end
    end
  end

  // Head window after this cycle. The beat on the port arrives 5.8 ns into
  // the cycle, so the stored entries are rotated on their own and the beat's
  // flags replace one position of the result in a last 2:1 mux.
  word_flags_t input_flags;
  word_flags_t [FIFO_DEPTH-1:0] stored_flags;
  word_flags_t [FIFO_DEPTH-1:0] rotated_flags;
  logic [2:0] input_offset;
  word_flags_t [SLOT_WORDS-1:0] stored_kept;
  word_flags_t [SLOT_WORDS-1:0] stored_after_pop;
  word_flags_t [SLOT_WORDS-1:0] window_kept;
  word_flags_t [SLOT_WORDS-1:0] window_after_pop;

  assign input_flags = {input_entry.fragment_lf, input_entry.last, input_entry.keep_error, input_entry.byte_count};
  assign input_offset = write_pointer - read_pointer;

  always_comb begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      stored_flags[entry] = {fifo_entries[entry].fragment_lf, fifo_entries[entry].last, fifo_entries[entry].keep_error, fifo_entries[entry].byte_count};
    end
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      rotated_flags[k] = stored_flags[3'(read_pointer + 3'(k))];
    end
    for (int j = 0; j < SLOT_WORDS; j++) begin
      stored_kept[j] = rotated_flags[j];
      stored_after_pop[j] = rotated_flags[3'(take_count + 3'(j))];
      window_kept[j] = stored_kept[j];
      if (accept && (input_offset == 3'(j))) begin
        window_kept[j] = input_flags;
      end
      window_after_pop[j] = stored_after_pop[j];
      if (accept && (input_offset == 3'(take_count + 3'(j)))) begin
        window_after_pop[j] = input_flags;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (popping) begin
      window <= window_after_pop;
    end else begin
      window <= window_kept;
    end
  end

  logic [FIFO_DEPTH-1:0] rotated_same;
  logic [SLOT_WORDS:0] same_kept;
  logic [SLOT_WORDS:0] same_after_pop;
  logic [SLOT_WORDS:0] known_kept;
  logic [SLOT_WORDS:0] known_after_pop;

  always_comb begin
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      rotated_same[k] = fifo_entries[3'(read_pointer + 3'(k))].same_context;
    end
    for (int j = 0; j <= SLOT_WORDS; j++) begin
      same_kept[j] = rotated_same[j];
      known_kept[j] = 1'b1;
      if (accept && (input_offset == 3'(j))) begin
        same_kept[j] = input_entry.same_context;
        known_kept[j] = 1'b0;
      end
      same_after_pop[j] = rotated_same[3'(take_count + 3'(j))];
      known_after_pop[j] = 1'b1;
      if (accept && (input_offset == 3'(take_count + 3'(j)))) begin
        same_after_pop[j] = input_entry.same_context;
        known_after_pop[j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_same <= '0;
      window_known <= '0;
    end else if (popping) begin
      window_same <= same_after_pop;
      window_known <= known_after_pop;
    end else begin
      window_same <= same_kept;
      window_known <= known_kept;
    end
  end

  // FIFO pointers and tready. A first word that waits for its spare page
  // lowers tready only by letting the FIFO fill, which hides the short waits
  // at fragment starts from the channel.
  logic [3:0] count_after_accept;
  logic [3:0] count_after_pop;
  logic [2:0] read_pointer_after_pop;

  assign count_after_accept = fifo_count + 4'(accept);
  assign count_after_pop = count_after_accept - 4'(take_count);
  assign read_pointer_after_pop = read_pointer + take_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      s_axis_tready <= 1'b0;
      input_gap <= 1'b1;
    end else begin
      if (accept) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (popping) begin
        read_pointer <= read_pointer_after_pop;
        fifo_count <= count_after_pop;
      end else begin
        fifo_count <= count_after_accept;
      end
      s_axis_tready <= accept_enable && !(!popping && (count_after_accept == 4'(FIFO_DEPTH)));
      input_gap <= !accept;
    end
  end

  // end-of-fragment op
  fragment_op_t op_next;
  logic op_clk;

  assign op_load = (requesting || drop_pop) && taken_end;

  // A fragment that keeps its last page hands on only the pages before it,
  // and a flush hands on the held page alone.
  always_comb begin
    op_next.context_index = fragment_active ? header.context_index : head_user[CONTEXT_W-1:0];
    op_next.last_fragment = fragment_active ? header.last_fragment : head_user[10];
    op_next.errored = errored_total;
    op_next.truncated = dropping;
    op_next.continued = fragment_active ? header.continued : !fresh;
    op_next.flush = 1'b0;
    op_next.has_pages = fragment_active ? has_pages : 1'b1;
    if (fragment_active) begin
      op_next.first_page = header.first_page;
    end else if (!fresh) begin
      op_next.first_page = current_page;
    end else begin
      op_next.first_page = spare_page;
    end
    if (!dropping && (fresh || cross_now)) begin
      op_next.last_page = spare_page;
    end else begin
      op_next.last_page = current_page;
    end
    op_next.bytes = bytes_total;
    if (keep || passing) begin
      op_next.has_pages = (fragment_active && crossed) || cross_now;
      op_next.last_page = cross_now ? current_page : previous_page;
    end
  end

  fragment_op_t flush_op;

  always_comb begin
    flush_op = '0;
    flush_op.context_index = held_context;
    flush_op.flush = 1'b1;
    flush_op.has_pages = 1'b1;
    flush_op.first_page = held_page;
    flush_op.last_page = held_page;
  end

  urm_clock_gate u_op_gate (
    .clk(clk),
    .enable(op_load || decision.flush_now || decision.fold_now || parked_flush_now),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk or negedge rst_n) begin
    if (!rst_n) begin
      op <= '0;
    end else if (decision.flush_now) begin
      op <= flush_op;
    end else if (parked_flush_now) begin
      op <= parked_flush_op;
    end else if (decision.fold_now) begin
      // the op that the fragment would have made without keeping the page
      op.has_pages <= 1'b1;
      op.last_page <= held_page;
      if (!op.has_pages) begin
        op.first_page <= held_page;
      end
    end else begin
      op <= op_next;
    end
  end

  // The op register holds the op of the fragment that kept the held page
  // until the crossbar takes it (op_owns_hold). A fold rewrites it, so it is
  // not offered in the fold's cycle, and op_valid is the offer while
  // op_loaded says that the register is full.
  logic op_valid_next;
  logic op_owns_hold;
  logic op_owns_hold_next;

  assign op_valid_next = fragment_done || decision.flush_now || parked_flush_now || (op_loaded && !op_ready);
  assign op_owns_hold_next = (slot_taken && keep)
      || (op_owns_hold && op_loaded && !op_ready && !decision.fold_now && !park_now && !swap_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_loaded <= 1'b0;
      op_valid <= 1'b0;
      op_owns_hold <= 1'b0;
    end else begin
      op_loaded <= op_valid_next;
      op_valid <= op_valid_next && !decision_next.fold_now;
      op_owns_hold <= op_owns_hold_next;
    end
  end

  assign op_waiting = op_loaded;

  // Page closes offered and made in this cycle. A kept page is closed at
  // its fragment's end like any other, and a later fragment that goes on in
  // it closes it again, so a flush or a fold closes nothing. The closes then
  // come one per fragment end, as without held pages.
  logic leave_offer;
  logic leave_valid;
  page_close_t leave_close;
  logic end_offer;
  logic end_valid;
  page_close_t end_close;

  assign leave_offer = (requesting && (cross_now || cut_slot)) || (cut_now && fragment_active);
  assign leave_valid = (slot_taken && (cross_now || cut_slot)) || (cut_now && fragment_active);
  assign end_offer = requesting && !cut_slot && fragment_end && !passing;
  assign end_valid = slot_taken && !cut_slot && fragment_end && !passing;

  always_comb begin
    leave_close.page = current_page;
    leave_close.start_lane = fragment_active ? header.start_lane : held_start_lane;
    leave_close.last_word = 4'd15;
    leave_close.link_valid = cross_now;
    leave_close.next = spare_page;

    end_close.page = (fresh || cross_now) ? spare_page : current_page;
    if (fresh) begin
      end_close.start_lane = lane_pointer;
    end else if (fragment_active) begin
      end_close.start_lane = header.start_lane;
    end else begin
      end_close.start_lane = held_start_lane;
    end
    end_close.last_word = 4'(new_position - 5'd1);
    end_close.link_valid = 1'b0;
    end_close.next = '0;
  end

  // The header loads on a request, so an ungranted slot of another
  // fragment may overwrite it while the page is held. The held page's own
  // fields are kept here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_context <= '0;
      held_page <= '0;
      held_start_lane <= 2'd0;
    end else if (slot_taken && keep) begin
      held_context <= op_next.context_index;
      held_page <= end_close.page;
      held_start_lane <= end_close.start_lane;
    end else if (restore_now || swap_now) begin
      held_context <= restore_context;
      held_page <= restore_page;
      held_start_lane <= restore_start_lane;
    end
  end

  // A slot that leaves a full page and ends the fragment in the next one
  // closes two pages, so the second close waits one cycle in a pending
  // register. The op register blocks the next fragment end and a new
  // fragment leaves no page in its first slot, so nothing else closes in
  // that cycle.
  logic pending_valid;
  page_close_t pending_close;
  logic close_out_valid;
  logic close_out_load;
  page_close_t close_out_next;
  logic pending_load;
  logic close_out_clk;
  logic pending_clk;

  assign close_out_valid = pending_valid || leave_valid || end_valid;
  assign close_out_load = pending_valid || leave_offer || end_offer;
  assign pending_load = leave_offer && end_offer;

  always_comb begin
    if (pending_valid) begin
      close_out_next = pending_close;
    end else if (leave_offer) begin
      close_out_next = leave_close;
    end else begin
      close_out_next = end_close;
    end
  end

  urm_clock_gate u_close_out_gate (
    .clk(clk),
    .enable(close_out_load),
    .test_enable(scan_en),
    .gated_clk(close_out_clk)
  );

  urm_clock_gate u_pending_gate (
    .clk(clk),
    .enable(pending_load),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge close_out_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_close <= '0;
    end else begin
      page_close <= close_out_next;
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_close <= '0;
    end else begin
      pending_close <= end_close;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_close_valid <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      page_close_valid <= close_out_valid;
      pending_valid <= leave_valid && end_valid;
    end
  end

  // Slot decision for the next cycle, from the state that this edge loads.
  // Three inputs of that state come late, so the decision is formed for
  // each of their values: the writer's grant (slot held or taken), the
  // pool's grant of a spare page, and the beat on the port, which arrives
  // 5.8 ns into the cycle (no beat, a beat without tlast, a beat with
  // tlast). The grant, the beat and the page select in that order, and the
  // pool's empty flag and the crossbar's op_ready enter last.
  slot_state_t state_formed [2][2][3];
  slot_decision_t decision_formed [2][2][3];
  slot_decision_t decision_by_page [2];
  logic [1:0] beat_kind;

  always_comb begin
    for (int outcome = 0; outcome < 2; outcome++) begin
      for (int page = 0; page < 2; page++) begin
        slot_state_t base;
        for (int j = 0; j < SLOT_WORDS; j++) begin
          base.last[j] = outcome_popping[outcome] ? stored_after_pop[j].last : stored_kept[j].last;
          base.lf[j] = outcome_popping[outcome] ? stored_after_pop[j].fragment_lf : stored_kept[j].fragment_lf;
        end
        for (int j = 0; j <= SLOT_WORDS; j++) begin
          base.same[j] = outcome_popping[outcome] ? rotated_same[3'(take_count + 3'(j))] : rotated_same[j];
        end
        base.known = '1;
        base.count = outcome_popping[outcome] ? fifo_count - 4'(take_count) : fifo_count;
        base.fragment_active = outcome_active[outcome];
        base.held = outcome_held[outcome];
        base.flush_pending = outcome_flush_pending[outcome];
        base.dropping = outcome_dropping[outcome];
        base.beyond_page = outcome_beyond_page[outcome];
        base.spare_valid = (page == 1) || outcome_spare_kept[outcome];
        base.input_gap = 1'b1;
        base.lane_pointer = outcome_lane_pointer[outcome];
        base.restored = outcome_restored[outcome];
        base.head_clear = outcome_head_clear[outcome];
        base.parked_empty = !(|parked_valid_next);
        base.parked_full = &parked_valid_next;
        state_formed[outcome][page][0] = base;

        base.count = base.count + 4'd1;
        base.input_gap = 1'b0;
        state_formed[outcome][page][1] = base;
        state_formed[outcome][page][2] = base;
        for (int j = 0; j < SLOT_WORDS; j++) begin
          if (base.count == 4'(j + 1)) begin
            state_formed[outcome][page][1].last[j] = 1'b0;
            state_formed[outcome][page][2].last[j] = 1'b1;
            state_formed[outcome][page][1].lf[j] = input_last_fragment;
            state_formed[outcome][page][2].lf[j] = input_last_fragment;
          end
        end
        for (int j = 0; j <= SLOT_WORDS; j++) begin
          if (base.count == 4'(j + 1)) begin
            state_formed[outcome][page][1].known[j] = 1'b0;
            state_formed[outcome][page][2].known[j] = 1'b0;
          end
        end

        for (int beat = 0; beat < 3; beat++) begin
          decision_formed[outcome][page][beat] = decide_slot(state_formed[outcome][page][beat]);
        end
      end
    end

    if (!accept) begin
      beat_kind = 2'd0;
    end else if (s_axis_tlast) begin
      beat_kind = 2'd2;
    end else begin
      beat_kind = 2'd1;
    end
    for (int page = 0; page < 2; page++) begin
      decision_by_page[page] = decision_formed[slot_grant][page][beat_kind];
    end

    // op_ready is the latest of all, so both of its values are applied and
    // it selects at the register.
    if (op_ready) begin
      decision_next = finish_decision(decision_by_page[alloc_grant], no_page_next,
                                      fragment_done || decision.flush_now || parked_flush_now, slot_taken && keep);
    end else begin
      decision_next = finish_decision(decision_by_page[alloc_grant], no_page_next,
                                      fragment_done || decision.flush_now || parked_flush_now || op_loaded,
                                      (slot_taken && keep) || (op_owns_hold && op_loaded && !decision.fold_now
                                                               && !park_now && !swap_now));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
    end else begin
      decision <= decision_next;
    end
  end

  // The writer reads a request flop that has no other load, so that it can
  // be placed beside the writer's round-robin. Both copies keep, because
  // synthesis merges equal flops otherwise. The decision's own request bit
  // is read only by the check below.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
    end else begin
      requesting <= decision_next.request;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_request <= 1'b0;
    end else begin
      slot_request <= decision_next.request;
    end
  end

  // the decision that the current state gives, for the check below
  slot_state_t state_now;
  slot_decision_t decision_check;

  always_comb begin
    for (int j = 0; j < SLOT_WORDS; j++) begin
      state_now.last[j] = window[j].last;
      state_now.lf[j] = window[j].fragment_lf;
    end
    state_now.same = window_same;
    state_now.known = window_known;
    state_now.count = fifo_count;
    state_now.fragment_active = fragment_active;
    state_now.held = held;
    state_now.flush_pending = flush_pending;
    state_now.dropping = dropping;
    state_now.beyond_page = beyond_page;
    state_now.spare_valid = spare_valid;
    state_now.input_gap = input_gap;
    state_now.lane_pointer = lane_pointer;
    state_now.restored = restored;
    state_now.head_clear = head_clear;
    state_now.parked_empty = !(|parked_valid);
    state_now.parked_full = &parked_valid;
    decision_check = finish_decision(decide_slot(state_now), no_page, op_loaded, op_owns_hold);
  end

  // invariants
  assert property (@(posedge clk) disable iff (!rst_n) decision == decision_check)
    else $error("intake: slot decision out of step with the FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) !(pending_valid && (leave_offer || end_offer)))
    else $error("intake: page close while one is pending");
  assert property (@(posedge clk) disable iff (!rst_n) !(op_load && op_loaded))
    else $error("intake: op register overwritten");

  // The crossbar ages an op from the cycle in which op_waiting rises, so it
  // must fall for a cycle after every grant. The next op's last slot or
  // flush is decided in the grant cycle at the earliest and made in the
  // cycle after, at whose end the op register loads.
  assert property (@(posedge clk) disable iff (!rst_n) op_loaded && op_ready |=> !op_loaded)
    else $error("intake: op loaded in the cycle after a grant");

  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_grant && spare_valid))
    else $error("intake: page granted while a spare is held");
  assert property (@(posedge clk) disable iff (!rst_n) !(spare_used && !spare_valid))
    else $error("intake: missing spare page used");
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && (fifo_count == 4'(FIFO_DEPTH))))
    else $error("intake: FIFO overflow");
  for (genvar j = 0; j < SLOT_WORDS; j++) begin : g_beyond_check
    assert property (@(posedge clk) disable iff (!rst_n) beyond_page[j] == ((fragment_active || held) && !dropping && ((progress.page_words + 5'(j)) >= 5'd16)))
      else $error("intake: page room flags out of step");
  end
  for (genvar j = 0; j < SLOT_WORDS; j++) begin : g_window_check
    assert property (@(posedge clk) disable iff (!rst_n) (fifo_count <= 4'(j)) || (window[j] == stored_flags[3'(read_pointer + 3'(j))]))
      else $error("intake: head window out of step with the FIFO");
  end
  assert property (@(posedge clk) disable iff (!rst_n) (requesting == decision.request) && (slot_request == decision.request))
    else $error("intake: a request copy differs from the decision");

  // the words popped as the empty flag gives them
  logic [SLOT_WORDS-1:0] own_take_check;

  assign own_take_check = word_ok & ~(beyond_page & {SLOT_WORDS{no_page}});

  assert property (@(posedge clk) disable iff (!rst_n) !(requesting || drop_pop)
      || ((own_take == own_take_check) && (own_count == 3'($countones(own_take_check))) && (take_count == own_count + next_count)))
    else $error("intake: words popped differ from the empty flag's");
  assert property (@(posedge clk) disable iff (!rst_n) !(slot_grant && !slot_request))
    else $error("intake: slot granted without a request");

  // held page
  assert property (@(posedge clk) disable iff (!rst_n) !(held && (fragment_active || dropping)))
    else $error("intake: page held beside an active fragment");
  assert property (@(posedge clk) disable iff (!rst_n) !(held && (progress.page_words == 5'd0 || progress.page_words >= 5'd16)))
    else $error("intake: held page empty or full");
  assert property (@(posedge clk) disable iff (!rst_n) !(keep && carrying))
    else $error("intake: carry beside a kept page");
  assert property (@(posedge clk) disable iff (!rst_n) !((decision.flush_now || decision.fold_now) && (requesting || popping || pending_valid)))
    else $error("intake: flush beside a slot or a close");
  assert property (@(posedge clk) disable iff (!rst_n) !(decision.fold_now && (op_valid || !op_loaded || !op_owns_hold
                                                                            || op.context_index != held_context)))
    else $error("intake: fold into an op that is offered or is not the keeping fragment's");
  assert property (@(posedge clk) disable iff (!rst_n) !(leave_valid && fresh))
    else $error("intake: page left by a fragment that owns none");
  assert property (@(posedge clk) disable iff (!rst_n) !held || ((current_page == held_page)
                                                                 && (lane_pointer == held_start_lane + 2'(progress.page_words))))
    else $error("intake: held page out of step with the current page or the lane pointer");

  // parked holds
  function automatic logic [PARKED-1:0] parked_match(logic [CONTEXT_W-1:0] context_index);
    logic [PARKED-1:0] result;
    for (int entry = 0; entry < PARKED; entry++) begin
      result[entry] = parked_context[entry] == context_index;
    end
    return result;
  endfunction

  assert property (@(posedge clk) disable iff (!rst_n) !(slot_taken && (fresh || spare_carrying)
      && (|(parked_valid & parked_match(fresh ? head_user[CONTEXT_W-1:0] : next_user[CONTEXT_W-1:0])))))
    else $error("intake: fragment started on the spare while its context has a parked page");
  assert property (@(posedge clk) disable iff (!rst_n) !(cut_now && fresh && (|head_match)))
    else $error("intake: fragment cut at its start while its context has a parked page");
  assert property (@(posedge clk) disable iff (!rst_n) !parked_known || (parked_hit == head_match))
    else $error("intake: registered parked compare out of step with the head word");
  assert property (@(posedge clk) disable iff (!rst_n) !(head_clear && !fragment_active && (|head_match)))
    else $error("intake: head word taken as clear of the parked pages while it has one");
  assert property (@(posedge clk) disable iff (!rst_n) !restored || (held && !fragment_active))
    else $error("intake: restored flag without a held page");
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(parked_hit) && $onehot0(park_now || swap_now || restore_now))
    else $error("intake: parked compare hits twice, or two table moves at once");
  assert property (@(posedge clk) disable iff (!rst_n) !(parked_flush_now && (op_loaded || op_load)))
    else $error("intake: parked flush beside a waiting op");
  for (genvar entry = 0; entry < PARKED; entry++) begin : g_parked_check
    assert property (@(posedge clk) disable iff (!rst_n) !parked_valid[entry] || ((parked_fill[entry] != 4'd0)
        && !(held && (parked_context[entry] == held_context))))
      else $error("intake: parked page empty, or its context also held");
    for (genvar other = entry + 1; other < PARKED; other++) begin : g_pair
      assert property (@(posedge clk) disable iff (!rst_n) !(parked_valid[entry] && parked_valid[other]
                                                             && (parked_context[entry] == parked_context[other])))
        else $error("intake: context parked twice");
    end
  end

  for (genvar j = 0; j <= SLOT_WORDS; j++) begin : g_same_check
    assert property (@(posedge clk) disable iff (!rst_n) (fifo_count <= 4'(j)) || (window_same[j] == fifo_entries[3'(read_pointer + 3'(j))].same_context))
      else $error("intake: same-context flags out of step with the FIFO");
  end

endmodule
