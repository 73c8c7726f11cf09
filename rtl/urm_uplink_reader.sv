// Uplink reader: turns finished frames back into 128-bit beats.
// Two walkers follow the frames' page chains through the pool metadata,
// taking turns at its read port. Each frame goes to the first free walker,
// which writes its pages into its own descriptor ring, and the ring is
// recorded with the frame. Every lane has its own fetcher that goes through
// the frames in order, each in its recorded ring, reads its lane's words of
// each page ahead of need and keeps them in a small queue. The beat builder
// takes the next four words of the frame in order from the queue heads,
// writes one beat a cycle and hands back each page once its last word has
// gone.
module urm_uplink_reader
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_clocked_n,
  input  logic scan_en,

  // finished frames
  input  logic frame_valid,
  input  completion_t frame,
  input  logic [1:0] frame_channel,
  output logic frame_pop,

  // page metadata
  output logic [META_COPIES-1:0][PAGE_W-1:0] meta_page,
  output logic meta_used,
  input  page_meta_t meta,

  // page memory, port 1
  output logic [LANES-1:0] ram_read_enable,
  output logic [LANES-1:0][LANE_ADDR_W-1:0] ram_read_address,
  input  logic [LANES-1:0][31:0] ram_read_data,

  // page release
  output logic release_valid,
  output logic [PAGE_W-1:0] release_page,

  // uplink FIFO
  output logic beat_valid,
  output uplink_beat_t beat,
  input  logic beat_ready,
  input  logic uplink_running,

  // events
  output logic frame_done,
  output logic [1:0] frame_done_channel,
  output logic [BYTES_W-1:0] frame_done_bytes,
  output logic drop,
  output logic [1:0] drop_channel
);

  // A lane must hold 24 words to carry four frames crowded in one lane back
  // to back. The rings are 32 deep so that, while the builder waits on a long
  // frame of one-page beats, the other walker can get far enough ahead to
  // walk the next long frame in time. The read-ahead is a multiple of four so
  // that its four oldest words lie in four banks.
  localparam int RINGS = 2;
  localparam int DESCRIPTORS = 32;
  localparam int DESCRIPTOR_W = $clog2(DESCRIPTORS) + 1;
  localparam int FRAMES = 8;
  localparam int FRAME_W = $clog2(FRAMES) + 1;
  localparam int AHEAD = 24;
  localparam int AHEAD_W = $clog2(AHEAD);
  localparam int AHEAD_COUNT_W = $clog2(AHEAD + 1);
  localparam int AHEAD_ROWS = AHEAD / 4;
  localparam int WORDS_W = BYTES_W - 2;

  typedef struct packed {
    logic frame_end;
    logic [PAGE_W-1:0] page;
    logic [1:0] start_lane;
    logic [3:0] last_word;
  } descriptor_t;

  // the part of a descriptor that places words in a beat
  typedef struct packed {
    logic [1:0] start_lane;
    logic [3:0] last_word;
  } page_shape_t;

  typedef struct packed {
    logic single_beat;
    logic [BYTES_W-1:0] bytes;
    logic [1:0] channel;
    logic [CONTEXT_W-1:0] context_index;
  } frame_info_t;

  function automatic page_shape_t shape_of(input descriptor_t page);
    return {page.start_lane, page.last_word};
  endfunction

  function automatic logic [AHEAD_W-1:0] ahead_index(input logic [AHEAD_W-1:0] base, input logic [2:0] offset);
    logic [AHEAD_W:0] sum;
    sum = (AHEAD_W + 1)'(base) + (AHEAD_W + 1)'(offset);
    if (sum >= (AHEAD_W + 1)'(AHEAD)) begin
      sum = sum - (AHEAD_W + 1)'(AHEAD);
    end
    return sum[AHEAD_W-1:0];
  endfunction

  // words of the beat placed up to and including a page, capped at four
  function automatic logic [2:0] next_boundary(input logic [2:0] previous, input logic [3:0] last_word);
    logic [3:0] sum;
    sum = 4'(previous) + 4'(last_word[1:0]) + 4'd1;
    if ((last_word >= 4'd3) || (sum > 4'd4)) begin
      return 3'd4;
    end
    return sum[2:0];
  endfunction

  // descriptor rings, one for each walker
  descriptor_t descriptor [RINGS][DESCRIPTORS];
  logic [RINGS-1:0][DESCRIPTOR_W-1:0] descriptor_write;
  logic [RINGS-1:0][DESCRIPTOR_W-1:0] descriptor_build;
  logic [RINGS-1:0][DESCRIPTOR_W-1:0] descriptor_release;
  logic [LANES-1:0][RINGS-1:0][DESCRIPTOR_W-1:0] descriptor_lane;
  logic [RINGS-1:0][DESCRIPTOR_W-1:0] descriptor_held;
  logic [RINGS-1:0] descriptor_room;
  descriptor_t walk_descriptor;
  logic [LANES-1:0] lane_ring;
  logic [LANES-1:0] lane_ring_known;
  logic [LANES-1:0][FRAME_W-1:0] lane_frame;
  logic build_ring;
  logic build_ring_known;
  logic next_ring;
  logic next_ring_known;

  // frame queue, read by the walkers and then by the builder
  frame_info_t frame_entry [FRAMES];
  logic [PAGE_W-1:0] frame_first_page [FRAMES];
  logic [FRAMES-1:0] frame_ring;
  logic [FRAME_W-1:0] frame_write;
  logic [FRAME_W-1:0] frame_assign;
  logic [FRAME_W-1:0] frame_read;
  logic [FRAME_W-1:0] assign_lead;
  logic frame_waiting;
  logic [PAGE_W-1:0] walk_first_page;
  logic [BYTES_W-1:0] walk_bytes;
  logic frame_room;
  frame_info_t frame_head;
  logic frame_push;

  // walkers, and the one whose turn it is at the metadata read
  logic turn;
  logic [RINGS-1:0] walk_active;
  logic [RINGS-1:0][WORDS_W-1:0] walk_left;
  logic [RINGS-1:0][FRAME_W-1:0] walk_frame;
  logic [META_COPIES-1:0][PAGE_W-1:0] walk_page;
  page_meta_t meta_q;
  logic [PAGE_W-1:0] meta_q_page;
  logic [4:0] page_words;
  logic walk_step;
  logic walk_last_page;
  logic walk_start;
  logic walk_start_if_last;
  logic walk_start_if_more;
  logic [PAGE_W-1:0] page_if_last;
  logic [PAGE_W-1:0] page_if_more;
  logic [PAGE_W-1:0] walk_page_next;

  assign frame_room = ((frame_write - frame_read) != FRAME_W'(FRAMES));
  assign frame_head = frame_entry[frame_read[FRAME_W-2:0]];
  assign frame_pop = frame_valid && frame_room;
  assign frame_push = frame_pop;

  // frames from frame_read up to frame_assign have a walker and a ring
  assign frame_waiting = (frame_assign != frame_write);
  assign assign_lead = frame_assign - frame_read;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      descriptor_held[r] = descriptor_write[r] - descriptor_release[r];
      descriptor_room[r] = (descriptor_held[r] != DESCRIPTOR_W'(DESCRIPTORS));
    end
  end

  assign walk_first_page = frame_first_page[frame_assign[FRAME_W-2:0]];
  assign walk_bytes = frame_entry[frame_assign[FRAME_W-2:0]].bytes;

  assign meta_page = walk_page;
  assign meta_used = walk_step;
  assign page_words = {1'b0, meta_q.last_word} + 5'd1;
  assign walk_step = walk_active[turn] && descriptor_room[turn];
  assign walk_last_page = (walk_left[turn][WORDS_W-1:4] == '0) && (walk_left[turn][3:0] <= meta_q.last_word);
  assign walk_start = frame_waiting && (!walk_active[turn] || (walk_step && walk_last_page));
  assign walk_start_if_last = frame_waiting && (!walk_active[turn] || walk_step);
  assign walk_start_if_more = frame_waiting && !walk_active[turn];

  // The chain read does not fit one cycle across the pool, so the metadata
  // is registered and each walker steps every second cycle. The walkers take
  // turns, so meta_q always holds the page of the walker whose turn it is.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      meta_q <= '0;
      meta_q_page <= '0;
      walk_active <= '0;
      walk_left <= '0;
      walk_frame <= '0;
      frame_assign <= '0;
      frame_ring <= '0;
    end else begin
      turn <= !turn;
      meta_q <= meta;
      meta_q_page <= walk_page[0];
      if (walk_start) begin
        walk_active[turn] <= 1'b1;
        walk_left[turn] <= WORDS_W'((walk_bytes - 1'b1) >> 2);
        walk_frame[turn] <= frame_assign;
        frame_assign <= frame_assign + 1'b1;
        frame_ring[frame_assign[FRAME_W-2:0]] <= turn;
      end else if (walk_step) begin
        if (walk_last_page) begin
          walk_active[turn] <= 1'b0;
        end else begin
          walk_left[turn] <= walk_left[turn] - WORDS_W'(page_words);
        end
      end
      assert (!(frame_pop && frame.bytes == '0)) else $error("frame without bytes");
      assert (!walk_step || frame_ring[walk_frame[turn][FRAME_W-2:0]] == turn) else $error("walker writes a frame recorded in the other ring");
      assert ((frame_assign - frame_read) <= (frame_write - frame_read)) else $error("walker hand-out past the frame queue");
    end
  end

  // both next pages are formed first and the last-page compare only selects
  always_comb begin
    page_if_last = meta_q_page;
    if (frame_waiting && (!walk_active[turn] || walk_step)) begin
      page_if_last = walk_first_page;
    end
    page_if_more = meta_q_page;
    if (frame_waiting && !walk_active[turn]) begin
      page_if_more = walk_first_page;
    end else if (walk_step) begin
      page_if_more = meta_q.next;
    end
  end

  assign walk_page_next = walk_last_page ? page_if_last : page_if_more;
  assign walk_descriptor = {walk_last_page, meta_q_page, meta_q.start_lane, meta_q.last_word};

  // The walk page selects in the pool's 128-entry page tables, and as one
  // register it needed a deep buffer tree. Each copy drives one slice of the
  // tables instead, and the keep attribute stops synthesis from merging them.
  for (genvar copy = 0; copy < META_COPIES; copy++) begin : g_walk_page
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        walk_page[copy] <= '0;
      end else begin
        walk_page[copy] <= walk_page_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_write <= '0;
      frame_write <= '0;
    end else begin
      if (walk_step) begin
        descriptor_write[turn] <= descriptor_write[turn] + 1'b1;
      end
      if (frame_push) begin
        frame_write <= frame_write + 1'b1;
      end
    end
  end

  // Descriptors keep an enable mux in front of each slot. A clock gate a
  // slot saves the muxes, but the placement spreads each descriptor's bits
  // towards their readers, so the gates split into about 12 copies each.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < RINGS; r++) begin
        for (int d = 0; d < DESCRIPTORS; d++) begin
          descriptor[r][d] <= '0;
        end
      end
    end else begin
      if (walk_step) begin
        descriptor[turn][descriptor_write[turn][DESCRIPTOR_W-2:0]] <= walk_descriptor;
      end
    end
  end

  for (genvar f = 0; f < FRAMES; f++) begin : g_frame
    logic frame_clk;

    urm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(frame_push && (frame_write[FRAME_W-2:0] == (FRAME_W - 1)'(f))),
      .test_enable(scan_en),
      .gated_clk(frame_clk)
    );

    frame_info_t stored;
    logic [PAGE_W-1:0] stored_page;
    logic [$clog2(MAX_FRAME_CAP):0] stored_bytes;

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
        stored_bytes <= '0;
        stored_page <= '0;
      end else begin
        stored.single_beat <= (frame.bytes <= BYTES_W'(16));
        // a kept frame is at most MAX_FRAME_CAP bytes, so the count is
        // stored in $clog2(MAX_FRAME_CAP) + 1 bits
        stored.bytes <= '0;
        stored_bytes <= frame.bytes[$clog2(MAX_FRAME_CAP):0];
        stored.channel <= frame_channel;
        stored.context_index <= frame.context_index;
        stored_page <= frame.head;
      end
    end

    always_comb begin
      frame_entry[f] = stored;
      frame_entry[f].bytes = BYTES_W'(stored_bytes);
    end
    assign frame_first_page[f] = stored_page;
  end

  // lane fetchers
  logic [RINGS-1:0] walk_into;
  logic [LANES-1:0] lane_descriptor_valid;
  descriptor_t [LANES-1:0] lane_descriptor;
  logic [LANES-1:0][1:0] lane_line;
  logic [LANES-1:0][3:0] lane_word;
  logic [LANES-1:0] lane_has_word;
  logic [LANES-1:0] lane_final;
  logic [LANES-1:0][AHEAD_COUNT_W-1:0] lane_in_flight;
  logic [LANES-1:0] lane_credit;
  logic [LANES-1:0] lane_issue;
  logic [LANES-1:0] lane_advance;
  logic [LANES-1:0] read_arriving;
  logic [LANES-1:0] read_captured;
  logic [LANES-1:0][FRAME_W-1:0] lane_next_frame;
  logic [LANES-1:0][FRAME_W-1:0] lane_later_frame;
  logic [LANES-1:0] lane_next_ring;
  logic [LANES-1:0] lane_next_known;
  logic [LANES-1:0] lane_next_ring_if_next_frame;
  logic [LANES-1:0] lane_next_ring_if_stay;
  logic [LANES-1:0] lane_next_known_if_next_frame;
  logic [LANES-1:0] lane_next_known_if_stay;
  logic [LANES-1:0] lane_stay_ring;
  logic [LANES-1:0] lane_stay_known;
  logic [LANES-1:0] lane_valid_if_moved;
  logic [LANES-1:0] lane_valid_if_next_frame;
  logic [LANES-1:0] lane_valid_if_stay;
  logic [LANES-1:0] lane_valid_next;

  // descriptors written at and after the lane's position in each ring
  logic [LANES-1:0][RINGS-1:0][DESCRIPTOR_W-1:0] lane_written;
  logic [LANES-1:0][RINGS-1:0] lane_present;
  logic [LANES-1:0][RINGS-1:0] lane_after_present;
  logic [LANES-1:0][RINGS-1:0] lane_moved;
  logic [LANES-1:0][RINGS-1:0] lane_present_next;
  logic [LANES-1:0][RINGS-1:0] lane_after_present_next;

  // descriptor at the lane's position in each ring, and the one after it
  descriptor_t [LANES-1:0][RINGS-1:0] lane_head;
  descriptor_t [LANES-1:0][RINGS-1:0] lane_after;
  logic [LANES-1:0][RINGS-1:0][DESCRIPTOR_W-1:0] lane_after_position;
  logic [LANES-1:0][RINGS-1:0] lane_head_written;
  logic [LANES-1:0][RINGS-1:0] lane_after_written;

  // read-ahead queues, entry e in bank e mod 4 and row e / 4
  logic [31:0] ahead_entry [LANES][4][AHEAD_ROWS];
  logic [LANES-1:0][AHEAD_W-1:0] ahead_head;
  logic [LANES-1:0][AHEAD_W-1:0] ahead_tail;
  logic [LANES-1:0][AHEAD_COUNT_W-1:0] ahead_count;
  logic [LANES-1:0][2:0] lane_pop;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      walk_into[r] = walk_step && (turn == 1'(r));
    end

    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < RINGS; r++) begin
        lane_after_position[l][r] = descriptor_lane[l][r] + 1'b1;
        lane_after[l][r] = descriptor[r][lane_after_position[l][r][DESCRIPTOR_W-2:0]];
        lane_head_written[l][r] = walk_into[r] && !lane_present[l][r];
        lane_after_written[l][r] = walk_into[r] && !lane_after_present[l][r];
      end

      lane_descriptor[l] = lane_head[l][lane_ring[l]];

      // word k of a page sits in lane (start + k) mod 4, line k / 4
      lane_word[l] = {lane_line[l], 2'(2'(l) - lane_descriptor[l].start_lane)};
      lane_has_word[l] = (lane_word[l] <= lane_descriptor[l].last_word);
      lane_final[l] = (lane_line[l] == 2'd3) || ((lane_word[l] + 4'd4) > lane_descriptor[l].last_word);

      lane_credit[l] = (lane_in_flight[l] < AHEAD_COUNT_W'(AHEAD));
      lane_issue[l] = lane_descriptor_valid[l] && lane_has_word[l] && lane_credit[l];
      lane_advance[l] = lane_descriptor_valid[l] && (!lane_has_word[l] || (lane_issue[l] && lane_final[l]));

      // next frame's ring after the edge
      lane_next_frame[l] = lane_frame[l] + 1'b1;
      lane_later_frame[l] = lane_frame[l] + 2'd2;
      lane_next_ring_if_next_frame[l] = frame_ring[lane_later_frame[l][FRAME_W-2:0]];
      if (walk_start && (lane_later_frame[l] == frame_assign)) begin
        lane_next_ring_if_next_frame[l] = turn;
      end
      lane_next_ring_if_stay[l] = frame_ring[lane_next_frame[l][FRAME_W-2:0]];
      if (walk_start && (lane_next_frame[l] == frame_assign)) begin
        lane_next_ring_if_stay[l] = turn;
      end

      // frame_assign moves by at most one, so both compares are made first
      lane_next_known_if_next_frame[l] = walk_start ? (lane_next_frame[l] != frame_assign) : (lane_later_frame[l] != frame_assign);
      lane_next_known_if_stay[l] = walk_start ? (lane_frame[l] != frame_assign) : (lane_next_frame[l] != frame_assign);

      // descriptor flags after the edge
      for (int r = 0; r < RINGS; r++) begin
        lane_written[l][r] = descriptor_write[r] - descriptor_lane[l][r];
        lane_moved[l][r] = lane_advance[l] && (lane_ring[l] == 1'(r));
        if (lane_moved[l][r]) begin
          lane_present_next[l][r] = walk_into[r] || lane_after_present[l][r];
          lane_after_present_next[l][r] = walk_into[r] ? lane_after_present[l][r] : (lane_written[l][r] > DESCRIPTOR_W'(2));
        end else begin
          lane_present_next[l][r] = walk_into[r] || lane_present[l][r];
          lane_after_present_next[l][r] = walk_into[r] ? lane_present[l][r] : lane_after_present[l][r];
        end
      end

      // The valid flag is formed for the three ways the lane can go, and the
      // advance only selects among them, so it stays the last input.
      lane_stay_ring[l] = lane_ring[l];
      lane_stay_known[l] = lane_ring_known[l];
      if (!lane_ring_known[l] && (lane_frame[l] != frame_assign)) begin
        lane_stay_ring[l] = frame_ring[lane_frame[l][FRAME_W-2:0]];
        lane_stay_known[l] = 1'b1;
      end
      lane_valid_if_stay[l] = lane_stay_known[l] && (walk_into[lane_stay_ring[l]] || lane_present[l][lane_stay_ring[l]]);
      lane_valid_if_moved[l] = walk_into[lane_ring[l]] || lane_after_present[l][lane_ring[l]];
      if (lane_next_ring[l] == lane_ring[l]) begin
        lane_valid_if_next_frame[l] = lane_next_known[l] && lane_valid_if_moved[l];
      end else begin
        lane_valid_if_next_frame[l] = lane_next_known[l] && (walk_into[lane_next_ring[l]] || lane_present[l][lane_next_ring[l]]);
      end
      if (!lane_advance[l]) begin
        lane_valid_next[l] = lane_valid_if_stay[l];
      end else if (lane_descriptor[l].frame_end) begin
        lane_valid_next[l] = lane_valid_if_next_frame[l];
      end else begin
        lane_valid_next[l] = lane_valid_if_moved[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_lane <= '0;
      lane_head <= '0;
      lane_present <= '0;
      lane_after_present <= '0;
      lane_descriptor_valid <= '0;
      lane_ring <= '0;
      lane_ring_known <= '0;
      lane_frame <= '0;
      lane_next_ring <= '0;
      // frame 1 is not frame_assign after a reset
      lane_next_known <= '1;
      lane_in_flight <= '0;
      lane_line <= '0;
      ram_read_enable <= '0;
      ram_read_address <= '0;
      read_arriving <= '0;
      read_captured <= '0;
      ahead_head <= '0;
      ahead_tail <= '0;
      ahead_count <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        // The lane's descriptor in each ring is held in flops, so the fetch
        // decision starts from a 2:1 ring select. The 32:1 read works on the
        // position after it and is loaded as the lane moves on. A walker
        // write to the position being loaded is taken from the walker,
        // because the ring holds it only from the next edge.
        for (int r = 0; r < RINGS; r++) begin
          if (lane_advance[l] && (lane_ring[l] == 1'(r))) begin
            descriptor_lane[l][r] <= lane_after_position[l][r];
            lane_head[l][r] <= lane_after_written[l][r] ? walk_descriptor : lane_after[l][r];
          end else if (lane_head_written[l][r]) begin
            lane_head[l][r] <= walk_descriptor;
          end
        end

        // The flags follow the walker's writes and the lane's moves, so that
        // the fetch decision starts from flops and not from a compare with
        // the walker's write pointers, which stand beside the rings. The
        // pointers only feed the flags' data inputs, through a full cycle.
        for (int r = 0; r < RINGS; r++) begin
          lane_present[l][r] <= lane_present_next[l][r];
          lane_after_present[l][r] <= lane_after_present_next[l][r];
        end
        lane_descriptor_valid[l] <= lane_valid_next[l];

        if (lane_advance[l]) begin
          lane_line[l] <= '0;
        end else if (lane_issue[l]) begin
          lane_line[l] <= lane_line[l] + 1'b1;
        end

        // A fetcher whose frame has no walker yet waits with its ring unknown
        // and loads it when frame_assign moves past the frame.
        if (lane_advance[l] && lane_descriptor[l].frame_end) begin
          lane_frame[l] <= lane_next_frame[l];
          lane_ring[l] <= lane_next_ring[l];
          lane_ring_known[l] <= lane_next_known[l];
          lane_next_ring[l] <= lane_next_ring_if_next_frame[l];
          lane_next_known[l] <= lane_next_known_if_next_frame[l];
        end else begin
          if (!lane_ring_known[l] && (lane_frame[l] != frame_assign)) begin
            lane_ring[l] <= frame_ring[lane_frame[l][FRAME_W-2:0]];
            lane_ring_known[l] <= 1'b1;
          end
          lane_next_ring[l] <= lane_next_ring_if_stay[l];
          lane_next_known[l] <= lane_next_known_if_stay[l];
        end

        // The SRAM takes the address at the next edge and its data, which
        // comes after the falling edge, is registered beside the page column
        // one edge later. The queue entry takes it in the cycle after that.
        ram_read_enable[l] <= lane_issue[l];
        if (lane_issue[l]) begin
          ram_read_address[l] <= {lane_descriptor[l].page, lane_line[l]};
        end
        read_arriving[l] <= ram_read_enable[l];
        read_captured[l] <= read_arriving[l];

        if (read_captured[l]) begin
          ahead_tail[l] <= ahead_index(ahead_tail[l], 3'd1);
        end
        ahead_head[l] <= ahead_index(ahead_head[l], lane_pop[l]);
        ahead_count[l] <= ahead_count[l] + AHEAD_COUNT_W'(read_captured[l]) - AHEAD_COUNT_W'(lane_pop[l]);

        // reads in flight count against the queue
        lane_in_flight[l] <= lane_in_flight[l] + AHEAD_COUNT_W'(lane_issue[l]) - AHEAD_COUNT_W'(lane_pop[l]);

        for (int r = 0; r < RINGS; r++) begin
          assert ((descriptor_lane[l][r] - descriptor_release[r]) <= descriptor_held[r]) else $error("lane fetcher outside its descriptor ring");
          assert ((descriptor_lane[l][r] == descriptor_write[r]) || (lane_head[l][r] == descriptor[r][descriptor_lane[l][r][DESCRIPTOR_W-2:0]])) else $error("lane head apart from its descriptor");
          assert (lane_present[l][r] == (lane_written[l][r] != '0) && lane_after_present[l][r] == (lane_written[l][r] > DESCRIPTOR_W'(1))) else $error("lane flags apart from the walker's write pointer");
        end
        assert (lane_descriptor_valid[l] == (lane_ring_known[l] && (descriptor_lane[l][lane_ring[l]] != descriptor_write[lane_ring[l]]))) else $error("lane valid flag apart from the write pointer");
        assert (lane_next_known[l] == (lane_next_frame[l] != frame_assign) && lane_next_ring[l] == frame_ring[lane_next_frame[l][FRAME_W-2:0]]) else $error("lane's next ring apart from frame_ring");
        assert (lane_in_flight[l] == (ahead_count[l] + AHEAD_COUNT_W'(ram_read_enable[l]) + AHEAD_COUNT_W'(read_arriving[l]) + AHEAD_COUNT_W'(read_captured[l]))) else $error("reads in flight apart from the queue");
        assert ((lane_frame[l] - frame_read) <= assign_lead) else $error("lane fetcher past frame_assign");
        assert (!lane_ring_known[l] || lane_ring[l] == frame_ring[lane_frame[l][FRAME_W-2:0]]) else $error("lane fetcher in the ring of another frame");
        assert (!(read_captured[l] && ahead_count[l] == AHEAD_COUNT_W'(AHEAD) && lane_pop[l] == '0)) else $error("read-ahead queue overflow");
        assert ((AHEAD_COUNT_W + 1)'(lane_pop[l]) <= (AHEAD_COUNT_W + 1)'(ahead_count[l])) else $error("read-ahead queue underflow");
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic read_clk;
    logic [31:0] read_word;

    urm_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_arriving[l]),
      .test_enable(scan_en),
      .gated_clk(read_clk)
    );

    // The read register and the read-ahead entries have no reset, as the
    // completion queue's entries: the builder counts a word only after it
    // has been written, and a word from an unwritten entry reaches only
    // bytes that the beat's keep mask clears.
    always_ff @(posedge read_clk) begin
      read_word <= ram_read_data[l];
    end

    for (genvar e = 0; e < AHEAD; e++) begin : g_entry
      logic entry_clk;

      urm_clock_gate u_clock_gate (
        .clk(clk),
        .enable(read_captured[l] && (ahead_tail[l] == AHEAD_W'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [31:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= read_word;
      end

      assign ahead_entry[l][e % 4][e / 4] = stored;
    end
  end

  // Beat plan. The placement of the next beat (lane and queue index of
  // each word, words per lane, keep and the position after it) is worked
  // out a cycle ahead and registered, so the take decision only compares
  // the plan with the queue levels. While a plan is held, the logic below
  // already works on the position after it.
  logic plan_valid;
  logic plan_last;
  logic [KEEP_W-1:0] plan_keep;
  logic [3:0][1:0] plan_lane;
  logic [3:0][1:0] plan_index;
  logic [LANES-1:0][2:0] plan_need;
  logic [DESCRIPTOR_W-1:0] plan_next_build;
  logic [3:0] plan_next_word;
  logic [BYTES_W-1:0] plan_remaining_next;
  logic plan_single_next;

  // builder position
  logic [3:0] build_word;
  logic build_started;
  logic [BYTES_W-1:0] build_remaining;
  logic build_single;
  logic aborting;

  // output register
  logic out_valid;
  uplink_beat_t out_beat;
  logic [BYTES_W-1:0] out_bytes;

  // Position the next plan is made for. It is held in flops, which every
  // edge loads from the builder state that the same edge loads, so the frame
  // change and the start select settle a cycle ahead and the descriptor reads
  // below start from flops.
  typedef struct packed {
    logic ring;
    logic [DESCRIPTOR_W-1:0] build;
    logic [3:0] word;
    logic [BYTES_W-1:0] remaining;
    logic single;
    logic frame;
  } position_t;

  typedef struct packed {
    logic plan_valid;
    logic plan_last;
    logic [DESCRIPTOR_W-1:0] plan_next_build;
    logic [3:0] plan_next_word;
    logic [BYTES_W-1:0] plan_remaining_next;
    logic plan_single_next;
    logic build_ring;
    logic build_ring_known;
    logic next_ring;
    logic next_ring_known;
    logic [RINGS-1:0][DESCRIPTOR_W-1:0] descriptor_build;
    logic [3:0] build_word;
    logic build_started;
    logic [BYTES_W-1:0] build_remaining;
    logic build_single;
    frame_info_t frame_head;
    frame_info_t next_frame;
  } builder_state_t;

  // After a frame's last beat the next frame starts at plan_next_build when
  // it is in the same ring, because that ring's build pointer moves past the
  // last page only when the beat is taken.
  function automatic position_t plan_position(input builder_state_t state);
    position_t position;
    if (state.plan_valid) begin
      position.ring = state.build_ring;
      position.build = state.plan_next_build;
      position.word = state.plan_next_word;
      if (state.plan_last) begin
        position.ring = state.next_ring;
        if (state.next_ring != state.build_ring) begin
          position.build = state.descriptor_build[state.next_ring];
        end
        position.remaining = state.next_frame.bytes;
        position.single = state.next_frame.single_beat;
        position.frame = state.next_ring_known;
      end else begin
        position.remaining = state.plan_remaining_next;
        position.single = state.plan_single_next;
        position.frame = 1'b1;
      end
    end else begin
      position.ring = state.build_ring;
      position.build = state.descriptor_build[state.build_ring];
      position.word = state.build_word;
      position.remaining = state.build_started ? state.build_remaining : state.frame_head.bytes;
      position.single = state.build_started ? state.build_single : state.frame_head.single_beat;
      position.frame = state.build_ring_known;
    end
    return position;
  endfunction

  logic [FRAME_W-2:0] next_frame_slot;
  position_t position;
  logic position_ring;
  logic [DESCRIPTOR_W-1:0] position_build;
  logic [3:0] position_word;
  logic [BYTES_W-1:0] position_remaining;
  logic position_single;
  logic position_frame;

  assign next_frame_slot = frame_read[FRAME_W-2:0] + 1'b1;
  assign {position_ring, position_build, position_word, position_remaining, position_single, position_frame} = position;

  // beat shape, with the last-beat test kept in flags to stay off the 14-bit compare
  logic beat_last;
  logic [2:0] beat_words;
  logic [KEEP_W-1:0] beat_keep;

  assign beat_last = position_single;
  assign beat_words = beat_last ? 3'(position_remaining[4:2] + 3'(position_remaining[1:0] != 2'd0)) : 3'd4;
  assign beat_keep = beat_last ? ~(KEEP_W'('1) << position_remaining[4:0]) : '1;

  // word placement
  page_shape_t [3:0] position_page;
  logic [DESCRIPTOR_W-1:0] position_written;
  logic [3:0] page_present;
  logic [3:0] left_in_first;
  logic [2:0] first_boundary;
  logic [2:0] second_boundary;
  logic [2:0] third_boundary;
  logic [3:0][2:0] boundary;
  logic [3:0][1:0] word_page;
  logic [3:0][3:0] word_offset;
  logic [3:0][1:0] word_lane;
  logic [3:0][1:0] word_index;
  logic [LANES-1:0][2:0] lane_need;
  logic [1:0] end_page;
  logic [3:0] end_offset;
  logic end_of_page;
  logic placement_valid;
  logic [2:0] position_step;
  logic [DESCRIPTOR_W-1:0] beat_next_build;
  logic [3:0] beat_next_word;
  logic [BYTES_W-1:0] beat_remaining_next;
  logic beat_single_next;

  always_comb begin
    position_written = descriptor_write[position_ring] - position_build;
    for (int d = 0; d < 4; d++) begin
      page_present[d] = (position_written > DESCRIPTOR_W'(d));
    end
    left_in_first = position_page[0].last_word - position_word;
  end

  // A beat can cross up to three page ends, so the word counts placed
  // through each page are capped at four.
  assign first_boundary = (left_in_first >= 4'd3) ? 3'd4 : 3'(left_in_first + 4'd1);
  assign second_boundary = next_boundary(first_boundary, position_page[1].last_word);
  assign third_boundary = next_boundary(second_boundary, position_page[2].last_word);
  assign boundary = {third_boundary, second_boundary, first_boundary, 3'd0};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      word_page[j] = 2'(3'(3'(j) >= boundary[1]) + 3'(3'(j) >= boundary[2]) + 3'(3'(j) >= boundary[3]));
      if (word_page[j] == 2'd0) begin
        word_offset[j] = position_word + 4'(j);
      end else begin
        word_offset[j] = 4'(3'(j) - boundary[word_page[j]]);
      end
      word_lane[j] = 2'(position_page[word_page[j]].start_lane + word_offset[j][1:0]);
    end

    // two words of one lane in a beat take that lane's queue entries in order
    for (int j = 0; j < 4; j++) begin
      word_index[j] = '0;
      for (int i = 0; i < j; i++) begin
        if (word_lane[i] == word_lane[j]) begin
          word_index[j] = word_index[j] + 1'b1;
        end
      end
    end

    for (int l = 0; l < LANES; l++) begin
      lane_need[l] = '0;
      for (int j = 0; j < 4; j++) begin
        if ((3'(j) < beat_words) && (word_lane[j] == 2'(l))) begin
          lane_need[l] = lane_need[l] + 1'b1;
        end
      end
    end

    end_page = word_page[beat_words - 3'd1];
    end_offset = word_offset[beat_words - 3'd1];
    end_of_page = (end_offset == position_page[end_page].last_word);
    placement_valid = position_frame && page_present[end_page];
  end

  // position after the beat, position_step pages on
  assign position_step = 3'(end_page) + 3'(end_of_page);
  assign beat_next_build = position_build + DESCRIPTOR_W'(position_step);
  assign beat_next_word = end_of_page ? 4'd0 : end_offset + 4'd1;

  assign beat_remaining_next = position_remaining - BYTES_W'(16);
  assign beat_single_next = (position_remaining <= BYTES_W'(32));

  // take decision
  logic [LANES-1:0] lane_ready;
  logic beat_possible;
  logic out_free;
  logic take;
  logic take_send;
  logic take_drain;
  logic plan_update;
  logic abort_event;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l] = (ahead_count[l] >= AHEAD_COUNT_W'(plan_need[l]));
      lane_pop[l] = take ? plan_need[l] : 3'd0;
    end
  end

  assign out_free = !out_valid || beat_ready;
  assign beat_possible = plan_valid && (&lane_ready);
  assign take_send = beat_possible && uplink_running && !aborting && out_free;
  assign take_drain = beat_possible && aborting;
  assign take = take_send || take_drain;
  assign plan_update = take || !plan_valid;
  assign abort_event = !uplink_running && !aborting && (out_valid || build_started);

  logic plan_clk;

  urm_clock_gate u_plan_clock_gate (
    .clk(clk),
    .enable(plan_update),
    .test_enable(scan_en),
    .gated_clk(plan_clk)
  );

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_last <= 1'b0;
      plan_keep <= '0;
      plan_lane <= '0;
      plan_index <= '0;
      plan_need <= '0;
      plan_next_build <= '0;
      plan_next_word <= '0;
      plan_remaining_next <= '0;
      plan_single_next <= 1'b0;
    end else begin
      plan_valid <= placement_valid;
      plan_last <= beat_last;
      plan_keep <= beat_keep;
      plan_lane <= word_lane;
      plan_index <= word_index;
      plan_need <= lane_need;
      plan_next_build <= beat_next_build;
      plan_next_word <= beat_next_word;
      plan_remaining_next <= beat_remaining_next;
      plan_single_next <= beat_single_next;
      assert (!(placement_valid && beat_last && !end_of_page)) else $error("frame ends inside a page");
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_build <= '0;
      build_word <= '0;
      build_started <= 1'b0;
      build_remaining <= '0;
      build_single <= 1'b0;
      aborting <= 1'b0;
      frame_read <= '0;
    end else begin
      if (take) begin
        descriptor_build[build_ring] <= plan_next_build;
        build_word <= plan_next_word;
        build_remaining <= plan_remaining_next;
        build_single <= plan_single_next;
        if (plan_last) begin
          build_started <= 1'b0;
          aborting <= 1'b0;
          frame_read <= frame_read + 1'b1;
        end else begin
          build_started <= 1'b1;
        end
      end else if (abort_event && build_started) begin
        aborting <= 1'b1;
      end
    end
  end

  // Rings of the builder's frame and the next one. They follow frame_read
  // and frame_assign as those move, and a frame taken by a walker in this
  // cycle gives its ring straight from the walker, so the builder knows a
  // frame's ring in the cycle after it gets its walker.
  logic frame_advance;
  logic [FRAME_W-1:0] lead_kept;
  logic [FRAME_W-1:0] lead_moved;

  assign frame_advance = take && plan_last;
  assign lead_kept = assign_lead + FRAME_W'(walk_start);
  assign lead_moved = lead_kept - 1'b1;

  function automatic logic ring_after(input logic [FRAME_W-1:0] index, input logic started);
    if (started && (index == frame_assign)) begin
      return turn;
    end
    return frame_ring[index[FRAME_W-2:0]];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      build_ring <= 1'b0;
      build_ring_known <= 1'b0;
      next_ring <= 1'b0;
      next_ring_known <= 1'b0;
    end else begin
      if (frame_advance) begin
        build_ring <= ring_after(frame_read + FRAME_W'(1), walk_start);
        build_ring_known <= (lead_moved != '0);
        next_ring <= ring_after(frame_read + FRAME_W'(2), walk_start);
        next_ring_known <= (lead_moved > FRAME_W'(1));
      end else begin
        build_ring <= ring_after(frame_read, walk_start);
        build_ring_known <= (lead_kept != '0);
        next_ring <= ring_after(frame_read + FRAME_W'(1), walk_start);
        next_ring_known <= (lead_kept > FRAME_W'(1));
      end
      assert (!build_ring_known || build_ring == frame_ring[frame_read[FRAME_W-2:0]]) else $error("builder in the ring of another frame");
      assert (!next_ring_known || next_ring == frame_ring[next_frame_slot]) else $error("next frame's ring differs from its record");
      assert (!build_started || build_ring_known) else $error("builder started a frame without its ring");
    end
  end

  // Builder state now and after the edge. The rings after the edge are
  // filled in further down, once for each outcome of the walker's start, as
  // the ring registers above load them. The frame entries are read
  // before the edge, so an entry written at the edge is missed, but it
  // belongs to a frame without a walker, whose position is not used.
  builder_state_t state_now;
  builder_state_t state_after;
  position_t position_now;
  logic [FRAME_W-2:0] head_slot_after;
  logic [FRAME_W-2:0] next_slot_after;

  assign head_slot_after = frame_read[FRAME_W-2:0] + (FRAME_W - 1)'(frame_advance);
  assign next_slot_after = head_slot_after + 1'b1;

  always_comb begin
    state_now.plan_valid = plan_valid;
    state_now.plan_last = plan_last;
    state_now.plan_next_build = plan_next_build;
    state_now.plan_next_word = plan_next_word;
    state_now.plan_remaining_next = plan_remaining_next;
    state_now.plan_single_next = plan_single_next;
    state_now.build_ring = build_ring;
    state_now.build_ring_known = build_ring_known;
    state_now.next_ring = next_ring;
    state_now.next_ring_known = next_ring_known;
    state_now.descriptor_build = descriptor_build;
    state_now.build_word = build_word;
    state_now.build_started = build_started;
    state_now.build_remaining = build_remaining;
    state_now.build_single = build_single;
    state_now.frame_head = frame_head;
    state_now.next_frame = frame_entry[next_frame_slot];
    position_now = plan_position(state_now);
  end

  always_comb begin
    state_after.plan_valid = plan_update ? placement_valid : plan_valid;
    state_after.plan_last = plan_update ? beat_last : plan_last;
    state_after.plan_next_build = plan_update ? beat_next_build : plan_next_build;
    state_after.plan_next_word = plan_update ? beat_next_word : plan_next_word;
    state_after.plan_remaining_next = plan_update ? beat_remaining_next : plan_remaining_next;
    state_after.plan_single_next = plan_update ? beat_single_next : plan_single_next;

    state_after.build_ring = build_ring;
    state_after.build_ring_known = build_ring_known;
    state_after.next_ring = next_ring;
    state_after.next_ring_known = next_ring_known;

    state_after.descriptor_build = descriptor_build;
    if (take) begin
      state_after.descriptor_build[build_ring] = plan_next_build;
    end
    state_after.build_word = take ? plan_next_word : build_word;
    state_after.build_started = take ? !plan_last : build_started;
    state_after.build_remaining = take ? plan_remaining_next : build_remaining;
    state_after.build_single = take ? plan_single_next : build_single;
    state_after.frame_head = frame_entry[head_slot_after];
    state_after.next_frame = frame_entry[next_slot_after];
  end

  // The rings after the edge hang on whether the walker starts a frame,
  // which waits on its last-page compare of meta_q. Both outcomes are
  // formed ahead and the compare selects, because through the ring and the
  // window select it was the longest path into position_page.
  function automatic builder_state_t rings_after(input builder_state_t state, input logic started);
    logic [FRAME_W-1:0] kept;
    logic [FRAME_W-1:0] moved;
    kept = assign_lead + FRAME_W'(started);
    moved = kept - 1'b1;
    if (frame_advance) begin
      state.build_ring = ring_after(frame_read + FRAME_W'(1), started);
      state.build_ring_known = (moved != '0);
      state.next_ring = ring_after(frame_read + FRAME_W'(2), started);
      state.next_ring_known = (moved > FRAME_W'(1));
    end else begin
      state.build_ring = ring_after(frame_read, started);
      state.build_ring_known = (kept != '0);
      state.next_ring = ring_after(frame_read + FRAME_W'(1), started);
      state.next_ring_known = (kept > FRAME_W'(1));
    end
    return state;
  endfunction

  position_t position_if_last;
  position_t position_if_more;
  position_t position_after;

  assign position_if_last = plan_position(rings_after(state_after, walk_start_if_last));
  assign position_if_more = plan_position(rings_after(state_after, walk_start_if_more));
  assign position_after = walk_last_page ? position_if_last : position_if_more;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position_after;
      assert (position.frame == position_now.frame && (!position.frame || position == position_now)) else $error("plan position apart from the builder state");
    end
  end

  // Page window. The shapes of the four pages from the position are held in
  // flops, so the placement starts from flops and not from the 32:1 ring
  // reads. Each ring is read four slots at a time, the position's own ring
  // just past the window and the other ring where a frame in it would start.
  // The edge moves the window along its ring by the pages the new plan used,
  // or loads it from the other ring when the position changes rings. A slot
  // that the walker writes in the same cycle is taken from the walker.
  logic placed;
  logic [RINGS-1:0][DESCRIPTOR_W-1:0] window_slot;
  page_shape_t [RINGS-1:0][3:0] window_read;
  page_shape_t [7:0] window_along;
  logic [2:0] window_shift;
  logic window_load;
  page_shape_t [3:0] window_next;

  assign placed = plan_update && placement_valid;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      if (position_ring == 1'(r)) begin
        window_slot[r] = position_build + DESCRIPTOR_W'(4);
      end else if (plan_valid && (build_ring == 1'(r))) begin
        window_slot[r] = plan_next_build;
      end else begin
        window_slot[r] = descriptor_build[r];
      end

      for (int i = 0; i < 4; i++) begin
        logic [DESCRIPTOR_W-1:0] slot;
        slot = window_slot[r] + DESCRIPTOR_W'(i);
        if (walk_step && (turn == 1'(r)) && (descriptor_write[r] == slot)) begin
          window_read[r][i] = shape_of(walk_descriptor);
        end else begin
          window_read[r][i] = shape_of(descriptor[r][slot[DESCRIPTOR_W-2:0]]);
        end
      end
    end

    for (int j = 0; j < 4; j++) begin
      if (walk_step && (turn == position_ring) && (position_written == DESCRIPTOR_W'(j))) begin
        window_along[j] = shape_of(walk_descriptor);
      end else begin
        window_along[j] = position_page[j];
      end
      window_along[j + 4] = window_read[position_ring][j];
    end

    window_shift = placed ? position_step : 3'd0;
    window_load = walk_last_page ? (position_if_last.ring != position_ring) : (position_if_more.ring != position_ring);
    for (int d = 0; d < 4; d++) begin
      if (window_load) begin
        window_next[d] = window_read[!position_ring][d];
      end else begin
        window_next[d] = window_along[3'(d) + window_shift];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_page <= '0;
    end else begin
      position_page <= window_next;
      for (int d = 0; d < 4; d++) begin
        assert (!page_present[d] || (position_page[d] == shape_of(descriptor[position_ring][(DESCRIPTOR_W - 1)'(position_build + DESCRIPTOR_W'(d))]))) else $error("page window apart from its ring");
      end
      assert ((position_after.ring != position_ring) || (position_after.build == position_build + DESCRIPTOR_W'(window_shift))) else $error("window moved along its ring by other than the plan");
      assert ((position_after.ring == position_ring) || (position_after.build == window_slot[position_after.ring])) else $error("window loaded from another slot than the new position");
    end
  end

  // Head rows. Each bank of a read-ahead queue holds one of the four oldest
  // words, in the head's row or the row after it. The rows are decoded
  // one-hot into flops that follow the head, so that the row muxes start
  // from flops. Decoded from the head itself, they took about 5 ns of the
  // path into the beat register. Both outcomes of the take are decoded from
  // flops and the take only selects between them.
  function automatic logic [3:0][AHEAD_ROWS-1:0] head_rows(input logic [AHEAD_W-1:0] head);
    logic [AHEAD_W-3:0] row;
    logic [AHEAD_W-3:0] next_row;
    logic [3:0][AHEAD_ROWS-1:0] rows;
    row = head[AHEAD_W-1:2];
    next_row = (row == (AHEAD_W - 2)'(AHEAD_ROWS - 1)) ? '0 : row + 1'b1;
    for (int b = 0; b < 4; b++) begin
      rows[b] = '0;
      rows[b][(2'(b) >= head[1:0]) ? row : next_row] = 1'b1;
    end
    return rows;
  endfunction

  logic [LANES-1:0][3:0][AHEAD_ROWS-1:0] bank_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        bank_row[l] <= head_rows('0);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        bank_row[l] <= take ? head_rows(ahead_index(ahead_head[l], plan_need[l])) : head_rows(ahead_head[l]);
        assert (bank_row[l] == head_rows(ahead_head[l])) else $error("head rows apart from the read-ahead head");
      end
    end
  end

  // the four oldest words of each lane, one per bank
  logic [LANES-1:0][3:0][31:0] bank_word;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 4; b++) begin
        bank_word[l][b] = '0;
        for (int r = 0; r < AHEAD_ROWS; r++) begin
          bank_word[l][b] = bank_word[l][b] | ({32{bank_row[l][b][r]}} & ahead_entry[l][b][r]);
        end
      end
    end
  end

  // beat data in frame order, bytes past the end of the frame cleared
  logic [KEEP_W*8-1:0] keep_mask;
  logic [3:0][1:0] word_bank;
  logic [BEAT_W-1:0] beat_data;

  always_comb begin
    for (int b = 0; b < KEEP_W; b++) begin
      keep_mask[8*b +: 8] = {8{plan_keep[b]}};
    end
    for (int j = 0; j < 4; j++) begin
      word_bank[j] = 2'(ahead_head[plan_lane[j]][1:0] + plan_index[j]);
      beat_data[32*j +: 32] = bank_word[plan_lane[j]][word_bank[j]] & keep_mask[32*j +: 32];
    end
  end

  logic out_clk;

  urm_clock_gate u_out_clock_gate (
    .clk(clk),
    .enable(take_send),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  // The beat register and its valid take the clocked reset, so that an
  // assertion of rst_core_n never changes them while the FIFO samples them.
  always_ff @(posedge out_clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      out_beat <= '0;
      out_bytes <= '0;
    end else begin
      out_beat.data <= beat_data;
      out_beat.keep <= plan_keep;
      out_beat.last <= plan_last;
      out_beat.user <= {1'b0, frame_head.channel, frame_head.context_index};
      out_bytes <= frame_head.bytes;
    end
  end

  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      out_valid <= 1'b0;
    end else begin
      if (abort_event) begin
        out_valid <= 1'b0;
      end else if (take_send) begin
        out_valid <= 1'b1;
      end else if (beat_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign beat_valid = out_valid && uplink_running;
  assign beat = out_beat;

  // events
  assign frame_done = beat_valid && beat_ready && out_beat.last;
  assign frame_done_channel = out_beat.user[CONTEXT_W +: 2];
  assign frame_done_bytes = out_bytes;
  assign drop = abort_event;
  assign drop_channel = build_started ? frame_head.channel : out_beat.user[CONTEXT_W +: 2];

  // page release behind the builder, the ring of older frames first
  logic [RINGS-1:0] release_pending;
  logic release_ring;

  always_comb begin
    for (int r = 0; r < RINGS; r++) begin
      release_pending[r] = (descriptor_release[r] != descriptor_build[r]);
    end
  end

  assign release_ring = release_pending[!build_ring] ? !build_ring : build_ring;

  // The freed page leaves from a flop, a cycle after its descriptor is
  // released, because the pool's link table lies across the page column.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_release <= '0;
      release_valid <= 1'b0;
      release_page <= '0;
    end else begin
      release_valid <= |release_pending;
      if (|release_pending) begin
        descriptor_release[release_ring] <= descriptor_release[release_ring] + 1'b1;
        release_page <= descriptor[release_ring][descriptor_release[release_ring][DESCRIPTOR_W-2:0]].page;
      end
    end
  end

endmodule
