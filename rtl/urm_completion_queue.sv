// Completion queue with a weighted round-robin head.
// Every entry can hold a finished frame of any channel, and each channel keeps
// its frames in order as a linked list through the entries. A push writes the
// spare entry, which is taken from the vacant ones a cycle ahead, so the queue
// is full only when every entry holds a frame. The head is taken from one
// channel at a time, which keeps it for up to its weight in frames (0 counts
// as 1) before the next channel holding a frame takes over.
module urm_completion_queue
  import urm_pkg::*;
#(
  parameter int DEPTH = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [CHANNELS-1:0] push_valid,
  input  completion_t [CHANNELS-1:0] push,
  output logic [CHANNELS-1:0] full,

  input  logic [CHANNELS-1:0][7:0] weight,

  output logic head_valid,
  output completion_t head,
  output logic [1:0] head_channel,
  input  logic pop,

  output logic [CHANNELS-1:0][6:0] level
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = 7;

  completion_t entry [DEPTH];
  logic [DEPTH-1:0][INDEX_W-1:0] link;
  logic [DEPTH-1:0] vacant;
  logic [INDEX_W-1:0] spare;
  logic spare_valid;

  logic [CHANNELS-1:0][INDEX_W-1:0] first;
  logic [CHANNELS-1:0][INDEX_W-1:0] last;
  logic [CHANNELS-1:0][COUNT_W-1:0] count;
  logic [CHANNELS-1:0][COUNT_W-1:0] count_next;
  logic [CHANNELS-1:0][INDEX_W-1:0] first_next;
  logic [INDEX_W-1:0] current_first;
  logic [INDEX_W-1:0] current_first_next;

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
  logic [1:0] push_channel;
  completion_t push_data;
  logic push_accept;
  logic pop_accept;
  logic [CHANNELS-1:0] push_to;
  logic [CHANNELS-1:0] pop_from;
  logic [CHANNELS-1:0] empty_behind;

  always_comb begin
    push_any = 1'b0;
    push_channel = '0;
    push_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      push_any = push_any | push_valid[c];
      push_channel = push_channel | ({2{push_valid[c]}} & 2'(c));
      push_data = push_data | ({$bits(completion_t){push_valid[c]}} & push[c]);
    end
    push_accept = push_any && spare_valid;
    pop_accept = pop && head_valid;
    full = {CHANNELS{!spare_valid}};
  end

  // lists
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      push_to[c] = push_valid[c] && spare_valid;
      pop_from[c] = pop_accept && (current == 2'(c));
      count_next[c] = count[c] + COUNT_W'(push_to[c]) - COUNT_W'(pop_from[c]);
      level[c] = count[c];

      // The link of a lone frame is being written in this cycle, so a push
      // that finds the list empty after its pop takes the head directly.
      empty_behind[c] = (count[c] == '0) || ((count[c] == COUNT_W'(1)) && pop_from[c]);
      if (push_to[c] && empty_behind[c]) begin
        first_next[c] = spare;
      end else if (pop_from[c]) begin
        first_next[c] = link[current_first];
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
        if (push_to[c]) begin
          last[c] <= spare;
        end
      end
      first <= first_next;
      count <= count_next;
      current_first <= current_first_next;
    end
  end

  // links, written behind each list's tail
  for (genvar e = 0; e < DEPTH; e++) begin : g_link
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        link[e] <= '0;
      end else if (push_accept && (count[push_channel] != '0) && (last[push_channel] == INDEX_W'(e))) begin
        link[e] <= spare;
      end
    end
  end

  // Spare entry. A used or missing spare is replaced from the lowest vacant
  // entry, or by the entry popped in the same cycle when none is vacant.
  logic vacant_found;
  logic [INDEX_W-1:0] vacant_lowest;
  logic replace_spare;
  logic [DEPTH-1:0] vacant_next;

  always_comb begin
    vacant_found = 1'b0;
    vacant_lowest = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (vacant[e]) begin
        vacant_found = 1'b1;
        vacant_lowest = INDEX_W'(e);
      end
    end
    replace_spare = !spare_valid || push_accept;

    vacant_next = vacant;
    if (replace_spare && vacant_found) begin
      vacant_next[vacant_lowest] = 1'b0;
    end
    if (pop_accept && !(replace_spare && !vacant_found)) begin
      vacant_next[current_first] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vacant <= {{(DEPTH - 1){1'b1}}, 1'b0};
      spare <= '0;
      spare_valid <= 1'b1;
    end else begin
      vacant <= vacant_next;
      if (replace_spare) begin
        if (vacant_found) begin
          spare <= vacant_lowest;
          spare_valid <= 1'b1;
        end else if (pop_accept) begin
          spare <= current_first;
          spare_valid <= 1'b1;
        end else begin
          spare_valid <= 1'b0;
        end
      end
    end
  end

  // entry storage, one gated clock per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    urm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(push_accept && (spare == INDEX_W'(e))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    completion_t stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= push_data;
      end
    end

    assign entry[e] = stored;
  end

  // head of the channel whose turn it is
  assign head_valid = (count[current] != '0);
  assign head = entry[current_first];
  assign head_channel = current;

  // Turn bookkeeping. The next channel, its head and the frames served in
  // its turn are worked out from registers for every pair of pop (taken or
  // not) and push (none, or to one channel), and the pop and the push only
  // select among the ten at the end. The push comes from B3 across the die
  // and the 9-cycle completion budget leaves no cycle to register it, while
  // the pop comes late from the reader's frame logic.
  logic [1:0][CHANNELS-1:0] kept;
  logic [1:0][CHANNELS-1:0][INDEX_W-1:0] first_kept;
  logic [1:0] fits;
  logic [1:0][CHANNELS:0][1:0] outcome_channel;
  logic [1:0][CHANNELS:0][INDEX_W-1:0] outcome_first;
  logic [1:0][CHANNELS:0][7:0] outcome_served;
  logic [CHANNELS-1:0] outcome_holds;
  logic [CHANNELS-1:0] outcome_push;
  logic popped;
  logic outcome_select;

  always_comb begin
    turn_length = (weight[current] == '0) ? 8'd1 : weight[current];
    for (int taken = 0; taken < 2; taken++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        popped = (taken == 1) && (current == 2'(c));
        kept[taken][c] = (count[c] != '0) && !((count[c] == COUNT_W'(1)) && popped);
        first_kept[taken][c] = popped ? link[current_first] : first[c];
      end
      served_after_pop = served + 8'(taken);
      fits[taken] = served_after_pop < turn_length;

      // outcome 0 without a push, outcome 1 + c with a push to channel c
      for (int outcome = 0; outcome <= CHANNELS; outcome++) begin
        outcome_holds = kept[taken];
        outcome_push = '0;
        if (outcome > 0) begin
          outcome_holds[outcome - 1] = 1'b1;
          outcome_push[outcome - 1] = 1'b1;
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
        if (outcome_push[candidate] && !kept[taken][candidate]) begin
          outcome_first[taken][outcome] = spare;
        end else begin
          outcome_first[taken][outcome] = first_kept[taken][candidate];
        end
      end
    end

    // at most one push, so the outcomes are ORed under one-hot selects
    current_next = '0;
    current_first_next = '0;
    served_next = '0;
    for (int taken = 0; taken < 2; taken++) begin
      for (int outcome = 0; outcome <= CHANNELS; outcome++) begin
        outcome_select = (pop_accept == (taken == 1)) && ((outcome == 0) ? (push_to == '0) : push_to[outcome - 1]);
        current_next = current_next | ({2{outcome_select}} & outcome_channel[taken][outcome]);
        current_first_next = current_first_next | ({INDEX_W{outcome_select}} & outcome_first[taken][outcome]);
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
  int in_use;

  always_comb begin
    in_use = $countones(vacant) + int'(spare_valid);
    for (int c = 0; c < CHANNELS; c++) begin
      in_use = in_use + int'(count[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ($countones(push_valid) <= 1) else $error("two completions pushed in one cycle");
      assert (!(push_any && !spare_valid)) else $error("completion pushed into a full queue");
      assert (!(pop && !head_valid)) else $error("completion popped from an empty queue");
      assert (!(spare_valid && vacant[spare])) else $error("spare entry also marked vacant");
      assert (in_use == DEPTH) else $error("queue entries do not add up: %0d", in_use);
      assert (current_first == first[current]) else $error("current head copy differs");
      assert ((DEPTH % CHANNELS == 0) && (DEPTH >= 32) && (DEPTH <= 64)) else $error("DEPTH must be a multiple of 4 from 32 to 64");
    end
  end

endmodule
