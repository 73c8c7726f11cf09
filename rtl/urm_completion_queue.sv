// Completion queue with a weighted round-robin head.
// A waiting frame owns its head page, so we keep its byte count, context and
// the link to the next frame of its channel at that page, and each channel's
// frames form a list through those links. The queue holds every frame that
// the pool can hold and is never full. The head is taken from one channel at
// a time, which keeps it for up to its weight in frames (0 counts as 1)
// before the next channel holding a frame takes over.
module urm_completion_queue
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [CHANNELS-1:0] push_valid,
  input  completion_t [CHANNELS-1:0] push,

  input  logic [CHANNELS-1:0][7:0] weight,

  output logic head_valid,
  output completion_t head,
  output logic [1:0] head_channel,
  input  logic pop,

  output logic [CHANNELS-1:0][6:0] level
);

  localparam int COUNT_W = 7;

  // a completed frame is at most MAX_FRAME_CAP bytes
  localparam int KEPT_BYTES_W = $clog2(MAX_FRAME_CAP) + 1;

  typedef struct packed {
    logic [KEPT_BYTES_W-1:0] bytes;
    logic [CONTEXT_W-1:0] context_index;
  } entry_t;

  entry_t entry [PAGES];
  logic [PAGES-1:0][PAGE_W-1:0] link;

  logic [CHANNELS-1:0][PAGE_W-1:0] first;
  logic [CHANNELS-1:0][PAGE_W-1:0] last;
  logic [CHANNELS-1:0][COUNT_W-1:0] count;
  logic [CHANNELS-1:0][COUNT_W-1:0] count_next;
  logic [CHANNELS-1:0][PAGE_W-1:0] first_next;
  logic [PAGE_W-1:0] current_first;
  logic [PAGE_W-1:0] current_first_next;

  logic [1:0] current;
  logic [7:0] served;
  logic [7:0] served_next;
  logic [7:0] served_after_pop;
  logic [7:0] turn_length;
  logic found;
  logic [1:0] candidate;
  logic [1:0] current_next;

  // the one push of a cycle
  logic push_any;
  completion_t push_data;
  logic [PAGE_W-1:0] push_last;
  logic push_link;
  logic pop_accept;
  logic [CHANNELS-1:0] pop_from;
  logic [CHANNELS-1:0] empty_behind;

  always_comb begin
    push_any = 1'b0;
    push_data = '0;
    push_last = '0;
    push_link = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      push_any = push_any | push_valid[c];
      push_data = push_data | ({$bits(completion_t){push_valid[c]}} & push[c]);
      push_last = push_last | ({PAGE_W{push_valid[c]}} & last[c]);
      push_link = push_link | (push_valid[c] && !empty_behind[c]);
    end
    pop_accept = pop && head_valid;
  end

  // Push register. The entry and the link of a push are written a cycle
  // later from here, so the page decode starts at registers and not at B3
  // across the die. Reads of that page in the meantime take the register.
  logic pending_valid;
  logic pending_link;
  logic [PAGE_W-1:0] pending_page;
  logic [PAGE_W-1:0] pending_last;
  entry_t pending_entry;
  logic pending_clk;

  urm_clock_gate u_pending_gate (
    .clk(clk),
    .enable(push_any),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_page <= '0;
      pending_last <= '0;
      pending_entry <= '0;
    end else begin
      pending_page <= push_data.head;
      pending_last <= push_last;
      pending_entry.bytes <= push_data.bytes[KEPT_BYTES_W-1:0];
      pending_entry.context_index <= push_data.context_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_link <= 1'b0;
    end else begin
      pending_valid <= push_any;
      pending_link <= push_link;
    end
  end

  // entries, one gated clock per page
  // Entries and links have no reset, because a page's entry is written
  // before its frame can be read, and its link before a frame is read behind it.
  for (genvar page = 0; page < PAGES; page++) begin : g_entry
    logic entry_clk;
    entry_t stored;

    urm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(pending_valid && (pending_page == PAGE_W'(page))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pending_entry;
    end

    assign entry[page] = stored;
  end

  // links, written behind each list's tail
  for (genvar page = 0; page < PAGES; page++) begin : g_link
    logic link_clk;

    urm_clock_gate u_link_gate (
      .clk(clk),
      .enable(pending_link && (pending_last == PAGE_W'(page))),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      link[page] <= pending_page;
    end
  end

  // head read by slice
  // One head register would select in all 128 entries and links through a
  // deep buffer tree, so each slice of 16 pages reads with a copy of its own.
  // The keep attribute stops synthesis from merging the copies.
  localparam int SLICES = 8;
  localparam int SLICE_PAGES = PAGES / SLICES;
  localparam int SLICE_W = $clog2(SLICE_PAGES);

  logic [SLICES-1:0][PAGE_W-1:0] current_copy;
  logic [SLICES-1:0] slice_hit;
  entry_t [SLICES-1:0] slice_entry;
  logic [SLICES-1:0][PAGE_W-1:0] slice_link;
  entry_t entry_read;
  logic [PAGE_W-1:0] link_read;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [SLICE_W-1:0] offset;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        current_copy[slice] <= '0;
      end else begin
        current_copy[slice] <= current_first_next;
      end
    end

    assign offset = current_copy[slice][SLICE_W-1:0];
    assign slice_hit[slice] = (current_copy[slice][PAGE_W-1:SLICE_W] == (PAGE_W - SLICE_W)'(slice));
    assign slice_entry[slice] = entry[slice * SLICE_PAGES + int'(offset)];
    assign slice_link[slice] = link[slice * SLICE_PAGES + int'(offset)];
  end

  always_comb begin
    entry_read = '0;
    link_read = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (slice_hit[slice]) begin
        entry_read = entry_read | slice_entry[slice];
        link_read = link_read | slice_link[slice];
      end
    end
  end

  // head and its link, from the push register while its write is pending
  logic entry_pending;
  logic link_pending;
  entry_t head_entry;
  logic [PAGE_W-1:0] head_link;

  assign entry_pending = pending_valid && (pending_page == current_first);
  assign link_pending = pending_link && (pending_last == current_first);
  assign head_entry = entry_pending ? pending_entry : entry_read;
  assign head_link = link_pending ? pending_page : link_read;

  assign head_valid = (count[current] != '0);
  assign head.head = current_first;
  assign head.bytes = BYTES_W'(head_entry.bytes);
  assign head.context_index = head_entry.context_index;
  assign head_channel = current;

  // lists
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pop_from[c] = pop_accept && (current == 2'(c));
      count_next[c] = count[c] + COUNT_W'(push_valid[c]) - COUNT_W'(pop_from[c]);
      level[c] = count[c];

      // A lone frame popped as its channel pushes has no link to the new
      // frame yet, so the pushed page becomes the head and no link is written.
      empty_behind[c] = (count[c] == '0) || ((count[c] == COUNT_W'(1)) && pop_from[c]);
      if (push_valid[c] && empty_behind[c]) begin
        first_next[c] = push[c].head;
      end else if (pop_from[c]) begin
        first_next[c] = head_link;
      end else begin
        first_next[c] = first[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      last <= '0;
      count <= '0;
      current_first <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (push_valid[c]) begin
          last[c] <= push[c].head;
        end
      end
      first <= first_next;
      count <= count_next;
      current_first <= current_first_next;
    end
  end

  // Turn bookkeeping. The next channel, its head and the frames served in
  // its turn are worked out from registers for every pair of pop (taken or
  // not) and push (none, or to one channel), and the pop and the push only
  // select among the ten at the end. The push comes from B3 across the die
  // and the 9-cycle completion budget leaves no cycle to register it, while
  // the pop comes late from the reader's frame logic.
  logic [1:0][CHANNELS-1:0] kept;
  logic [1:0][CHANNELS-1:0][PAGE_W-1:0] first_kept;
  logic [1:0] fits;
  logic [1:0][CHANNELS:0][1:0] outcome_channel;
  logic [1:0][CHANNELS:0][PAGE_W-1:0] outcome_first;
  logic [1:0][CHANNELS:0][7:0] outcome_served;
  logic [CHANNELS-1:0] outcome_holds;
  logic popped;
  logic outcome_select;

  always_comb begin
    turn_length = (weight[current] == '0) ? 8'd1 : weight[current];
    for (int taken = 0; taken < 2; taken++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        popped = (taken == 1) && (current == 2'(c));
        kept[taken][c] = (count[c] != '0) && !((count[c] == COUNT_W'(1)) && popped);
        first_kept[taken][c] = popped ? head_link : first[c];
      end
      served_after_pop = served + 8'(taken);
      fits[taken] = served_after_pop < turn_length;

      // outcome 0 without a push, outcome 1 + c with a push to channel c
      for (int outcome = 0; outcome <= CHANNELS; outcome++) begin
        outcome_holds = kept[taken];
        if (outcome > 0) begin
          outcome_holds[outcome - 1] = 1'b1;
        end

        // first channel after the current one that will hold a frame
        found = 1'b0;
        candidate = current;
        for (int step = 1; step <= CHANNELS; step++) begin
          if (!found && outcome_holds[2'(current + 2'(step))]) begin
            found = 1'b1;
            candidate = 2'(current + 2'(step));
          end
        end
        outcome_served[taken][outcome] = '0;
        if (outcome_holds[current] && fits[taken]) begin
          candidate = current;
          outcome_served[taken][outcome] = served_after_pop;
        end

        outcome_channel[taken][outcome] = candidate;
        outcome_first[taken][outcome] = first_kept[taken][candidate];
        if ((outcome > 0) && (candidate == 2'(outcome - 1)) && !kept[taken][candidate]) begin
          outcome_first[taken][outcome] = push[outcome - 1].head;
        end
      end
    end

    // at most one push, so the outcomes are ORed under one-hot selects
    current_next = '0;
    current_first_next = '0;
    served_next = '0;
    for (int taken = 0; taken < 2; taken++) begin
      for (int outcome = 0; outcome <= CHANNELS; outcome++) begin
        outcome_select = (pop_accept == (taken == 1)) && ((outcome == 0) ? (push_valid == '0) : push_valid[outcome - 1]);
        current_next = current_next | ({2{outcome_select}} & outcome_channel[taken][outcome]);
        current_first_next = current_first_next | ({PAGE_W{outcome_select}} & outcome_first[taken][outcome]);
        served_next = served_next | ({8{outcome_select}} & outcome_served[taken][outcome]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      served <= '0;
    end else begin
      current <= current_next;
      served <= served_next;
    end
  end

  // bookkeeping checks
  // Pages holding a waiting frame, kept for the assertions only.
  logic [PAGES-1:0] waiting;
  int in_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      for (int page = 0; page < PAGES; page++) begin
        if ((push_any && (push_data.head == PAGE_W'(page))) || (pop_accept && (current_first == PAGE_W'(page)))) begin
          waiting[page] <= push_any && (push_data.head == PAGE_W'(page));
        end
      end
    end
  end

  always_comb begin
    in_use = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      in_use = in_use + int'(count[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ($countones(push_valid) <= 1) else $error("two completions pushed in one cycle");
      assert (!(push_any && waiting[push_data.head]))
        else $error("completion pushed on page %0d, which holds a waiting frame", push_data.head);
      assert (!(pop && !head_valid)) else $error("completion popped from an empty queue");
      assert (!head_valid || waiting[current_first]) else $error("head page %0d holds no waiting frame", current_first);
      assert (in_use == $countones(waiting)) else $error("queue levels add up to %0d, pages in use %0d", in_use, $countones(waiting));
      assert (current_first == first[current]) else $error("current head copy differs");
      for (int slice = 0; slice < SLICES; slice++) begin
        assert (current_copy[slice] == current_first) else $error("head copy of slice %0d differs from the current head", slice);
      end
    end
  end

endmodule
