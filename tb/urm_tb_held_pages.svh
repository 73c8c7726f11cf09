// Held pages, their flush and the one-channel rule

  localparam int HELD_MOVE = 640;
  localparam int HELD_PAUSED = 641;
  localparam int HELD_EXAMPLE = 650;
  localparam int HELD_GAP = 720;
  localparam int HELD_FIVE = 660;
  localparam int HELD_AGED = 670;
  localparam int HELD_BAD = 680;
  localparam int HELD_EDGE = 690;
  localparam int HELD_SHORT = 700;
  localparam int HELD_IDLE_FLUSH = 710;
  localparam int HELD_NEAR_FULL = 730;
  localparam int HELD_FOLD = 740;

  int held_drops [CHANNELS];

  // A frame in fragments of the given sizes on one channel. A fragment may
  // be errored (tuser[11]), carry a bad tkeep on its second beat or pause
  // after its second beat.
  function automatic logic [31:0] held_frame(input int channel, input int context_index, input int sizes [$],
                                             input logic must_drop, input int errored_at = -1,
                                             input int bad_keep_at = -1, input int pause_at = -1,
                                             input int pause_cycles = 3);
    logic [31:0] key;
    fragment_t fragment;
    int total;
    int offset;
    total = 0;
    foreach (sizes[index]) begin
      total = total + sizes[index];
    end
    key = next_key(channel, context_index);
    register_frame(key, channel, context_index, total, must_drop, !must_drop);
    offset = 0;
    foreach (sizes[index]) begin
      fragment = '0;
      fragment.tuser = {index == errored_at, index == sizes.size() - 1, 10'(context_index)};
      fragment.size = 16'(sizes[index]);
      fragment.offset = 16'(offset);
      fragment.key = key;
      fragment.bad_beat = index == bad_keep_at ? 8'd1 : NO_BAD_BEAT;
      fragment.bad_keep = 4'h7;
      fragment.pause_after = index == pause_at ? 8'd2 : 8'd0;
      fragment.pause_cycles = 8'(pause_cycles);
      channel_queue[channel].push_back(fragment);
      offset = offset + (sizes[index] + 3) / 4;
    end
    return key;
  endfunction

  task automatic held_expect_drops(input int added [CHANNELS], input string what);
    int drops [CHANNELS];
    read_drops(drops);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (drops[channel] - held_drops[channel] != added[channel]) begin
        fail($sformatf("%s: DROPS_%0d rose by %0d, expected %0d", what, channel, drops[channel] - held_drops[channel],
                       added[channel]));
      end
    end
    held_drops = drops;
  endtask

  // STATUS is exact once no page has come back for 128 cycles
  task automatic held_expect_free(input int pages, input string what);
    barrier(150);
    expect_register(REG_STATUS, 32'h300 | 32'(pages), 32'h3FF, what);
  endtask

  // The lead-in frame that puts a channel's lane pointer at a lane
  task automatic held_lane(input int channel, input int context_index, input int lane);
    void'(held_frame(channel, context_index, '{4 * (4 + (lane - lane_pointer[channel] + 4) % 4)}, 1'b0));
    barrier(16);
    if (lane_pointer[channel] != lane) begin
      fail($sformatf("channel %0d lane pointer at %0d, not %0d", channel, lane_pointer[channel], lane));
    end
  endtask

  // (a) A frame opened on channel 1 moves to channel 2 and is dropped there.
  // Channel 1 still holds its page, so the context's next frame on channel 1
  // continues that page and is dropped too. A whole frame on channel 2 in
  // between is delivered.
  task automatic held_move();
    logic [31:0] key;
    key = next_key(2, HELD_MOVE);
    register_frame(key, 2, HELD_MOVE, 44, 1'b1, 1'b0);
    push_fragment(1, HELD_MOVE, 20, 0, 1'b0, 1'b0, key);
    barrier(16);
    push_fragment(2, HELD_MOVE, 24, 5, 1'b1, 1'b0, key);
    held_expect_free(IDLE_FREE_PAGES - 1, "(a) channel 1 holds the moved frame's page");
    held_expect_drops('{0, 0, 1, 0}, "(a) frame moved from channel 1 to channel 2");

    void'(held_frame(2, HELD_MOVE, '{20, 44}, 1'b0));
    held_expect_free(IDLE_FREE_PAGES - 1, "(a) whole frame on channel 2 after the move");
    held_expect_drops('{0, 0, 0, 0}, "(a) whole frame on channel 2 after the move");

    void'(held_frame(1, HELD_MOVE, '{20, 20}, 1'b1));
    held_expect_free(IDLE_FREE_PAGES, "(a) next frame on channel 1 released the stale page");
    held_expect_drops('{0, 1, 0, 0}, "(a) next frame on channel 1 continued the stale page");
  endtask

  // (a, b) With AGE_TICK at 2 a pass takes 512 cycles, a hold unused for two
  // passes is surely flushed, and an open frame is aged three passes after
  // its last operation at the earliest. Frames on three channels stop after
  // a first fragment that leaves words in a held page and go on after two
  // and a half passes, when their flushed pages sit mid-frame. Channel 1
  // meanwhile holds a moved frame's page, which the flush releases, so the
  // context's next frame there is delivered.
  task automatic held_flush();
    logic [31:0] keys [4];
    longint mark;
    logic [31:0] key;
    write_register(REG_AGE_TICK, 32'd2);

    key = next_key(2, HELD_MOVE);
    register_frame(key, 2, HELD_MOVE, 44, 1'b1, 1'b0);
    push_fragment(1, HELD_MOVE, 20, 0, 1'b0, 1'b0, key);
    barrier(16);
    push_fragment(2, HELD_MOVE, 24, 5, 1'b1, 1'b0, key);
    barrier(16);

    // 5 words, 7 words, and a full page and a word
    keys[0] = next_key(0, HELD_PAUSED);
    register_frame(keys[0], 0, HELD_PAUSED, 64, 1'b0, 1'b1);
    push_fragment(0, HELD_PAUSED, 20, 0, 1'b0, 1'b0, keys[0]);
    keys[1] = next_key(3, HELD_PAUSED + 1);
    register_frame(keys[1], 3, HELD_PAUSED + 1, 64, 1'b0, 1'b1);
    push_fragment(3, HELD_PAUSED + 1, 28, 0, 1'b0, 1'b0, keys[1]);
    keys[2] = next_key(2, HELD_PAUSED + 2);
    register_frame(keys[2], 2, HELD_PAUSED + 2, 105, 1'b0, 1'b1);
    push_fragment(2, HELD_PAUSED + 2, 68, 0, 1'b0, 1'b0, keys[2]);
    barrier(16);
    mark = core_cycle;
    core_cycles(150);
    expect_register(REG_STATUS, 32'h300 | 32'(IDLE_FREE_PAGES - 5), 32'h3FF,
                    "(b) held and linked pages of the paused frames before the flush");
    held_expect_drops('{0, 0, 1, 0}, "(a) second moved frame");
    while (core_cycle < mark + 1200) begin
      @(posedge core_clock);
    end
    expect_register(REG_STATUS, 32'h300 | 32'(IDLE_FREE_PAGES - 4), 32'h3FF,
                    "(a, b) flushes: the moved frame's page released, the paused frames' pages kept");
    expect_register(REG_AGED_DROPS, 32'h0, 32'hFFFFFFFF, "(b) no paused frame aged");

    push_fragment(0, HELD_PAUSED, 44, 5, 1'b1, 1'b0, keys[0]);
    push_fragment(3, HELD_PAUSED + 1, 36, 7, 1'b1, 1'b0, keys[1]);
    push_fragment(2, HELD_PAUSED + 2, 20, 17, 1'b0, 1'b0, keys[2]);
    push_fragment(2, HELD_PAUSED + 2, 17, 22, 1'b1, 1'b0, keys[2]);
    void'(held_frame(1, HELD_MOVE, '{20, 20}, 1'b0));
    held_expect_free(IDLE_FREE_PAGES, "(b) paused frames delivered");
    held_expect_drops('{0, 0, 0, 0}, "(a, b) frames after the flushes");
    expect_register(REG_AGED_DROPS, 32'h0, 32'hFFFFFFFF, "(b) no paused frame aged");
    write_register(REG_AGE_TICK, 32'd0);
  endtask

  // (c) The worked example of 20-byte fragments A to D of
  // one context, then an LF fragment, from lane pointers 0 and 2, at full
  // rate and with gaps. D leaves its frame's first page full and holds the
  // second. Then frames of 16-byte fragments whose slots an input gap shifts
  // by two words, in the first fragment and in a later one.
  task automatic held_example();
    logic [31:0] key;
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        set_pace(PACE_RANDOM, 0, 60, 0);
      end
      held_lane(1, HELD_EXAMPLE + 3, round % 2 == 0 ? 0 : 2);
      key = next_key(1, HELD_EXAMPLE);
      register_frame(key, 1, HELD_EXAMPLE, 100, 1'b0, 1'b1);
      for (int index = 0; index < 4; index++) begin
        push_fragment(1, HELD_EXAMPLE, 20, 5 * index, 1'b0, 1'b0, key);
      end
      held_expect_free(IDLE_FREE_PAGES - 2, "(c) fragments A to D fill one page and hold a second");
      push_fragment(1, HELD_EXAMPLE, 20, 20, 1'b1, 1'b0, key);
      barrier(16);
    end
    set_pace(PACE_FULL, 0, 100, 0);

    for (int gap = 0; gap < 3; gap++) begin
      void'(held_frame(gap + 1, HELD_GAP + gap + 1, '{16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 17}, 1'b0,
                       -1, -1, 0, 1 + gap));
      void'(held_frame(gap, HELD_GAP + 4 + gap, '{16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16, 16}, 1'b0,
                       -1, -1, 4));
    end
    held_expect_free(IDLE_FREE_PAGES, "(c) every page back after the worked example");
    held_expect_drops('{0, 0, 0, 0}, "(c) worked example");
  endtask

  // (d) Five contexts interleaved on channel 2 in 20-byte fragments. The
  // first round takes a page a fragment: three are parked, the fourth is
  // flushed when the fifth finds the table full, and the fifth is held.
  // From then on four contexts a round go on in their own pages and one
  // starts a fresh page, so the second round adds one page. Then the first
  // context's frames are shorter, so that the frames end at different
  // rounds.
  task automatic held_five();
    logic [31:0] keys [5];
    int fragments [5];
    for (int context_index = 0; context_index < 5; context_index++) begin
      keys[context_index] = next_key(2, HELD_FIVE + context_index);
      register_frame(keys[context_index], 2, HELD_FIVE + context_index, 120, 1'b0, 1'b1);
    end
    for (int round = 0; round < 6; round++) begin
      for (int context_index = 0; context_index < 5; context_index++) begin
        push_fragment(2, HELD_FIVE + context_index, 20, 5 * round, round == 5, 1'b0, keys[context_index]);
      end
      if (round == 0) begin
        held_expect_free(IDLE_FREE_PAGES - 5, "(d) a page a fragment, three parked and one held");
      end else if (round == 1) begin
        held_expect_free(IDLE_FREE_PAGES - 6, "(d) four interleaved contexts continue their pages");
      end
    end
    held_expect_free(IDLE_FREE_PAGES, "(d) five interleaved frames delivered");

    // the first context in frames of 2, the others of 7
    for (int context_index = 0; context_index < 5; context_index++) begin
      fragments[context_index] = 0;
    end
    set_pace(PACE_RANDOM, 0, 80, 0);
    for (int round = 0; round < 14; round++) begin
      for (int context_index = 0; context_index < 5; context_index++) begin
        if (fragments[context_index] == 0) begin
          keys[context_index] = next_key(2, HELD_FIVE + context_index);
          register_frame(keys[context_index], 2, HELD_FIVE + context_index, context_index == 0 ? 40 : 140, 1'b0,
                         1'b1);
        end
        push_fragment(2, HELD_FIVE + context_index, 20, 5 * fragments[context_index],
                      fragments[context_index] + 1 == (context_index == 0 ? 2 : 7), 1'b0, keys[context_index]);
        fragments[context_index] = (fragments[context_index] + 1) % (context_index == 0 ? 2 : 7);
      end
    end
    set_pace(PACE_FULL, 0, 100, 0);
    held_expect_free(IDLE_FREE_PAGES, "(d) staggered five-context frames delivered");
    held_expect_drops('{0, 0, 0, 0}, "(d) five interleaved contexts");
  endtask

  // (f) Errored and over-length fragments that continue a held page, and LF
  // fragments that continue one and end on a page boundary
  task automatic held_bad_and_edges();
    void'(held_frame(0, HELD_BAD, '{20, 20, 20}, 1'b1, 1));
    void'(held_frame(1, HELD_BAD + 1, '{20, 20}, 1'b1, 1));
    void'(held_frame(2, HELD_BAD + 2, '{20, 20, 24}, 1'b1, -1, 1));
    void'(held_frame(3, HELD_BAD + 3, '{28, 36}, 1'b1, -1, 1));
    held_expect_free(IDLE_FREE_PAGES, "(f) errored fragments on held pages");
    held_expect_drops('{1, 1, 1, 1}, "(f) errored fragments on held pages");

    // exactly MAX_FRAME passes, a byte more is dropped, at the LF fragment
    // and at a continued fragment before it
    write_register(REG_MAX_FRAME, 32'd256);
    void'(held_frame(0, HELD_BAD, '{20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 16}, 1'b0));
    void'(held_frame(1, HELD_BAD + 1, '{20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 17}, 1'b1));
    void'(held_frame(2, HELD_BAD + 2, '{20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20, 16}, 1'b1));
    held_expect_free(IDLE_FREE_PAGES, "(f) over-length on held pages");
    held_expect_drops('{0, 1, 1, 0}, "(f) over-length on held pages");
    write_register(REG_MAX_FRAME, 32'd2000);

    void'(held_frame(0, HELD_EDGE, '{20, 44}, 1'b0));
    void'(held_frame(1, HELD_EDGE + 1, '{28, 100}, 1'b0));
    void'(held_frame(2, HELD_EDGE + 2, '{20, 41}, 1'b0));
    void'(held_frame(3, HELD_EDGE + 3, '{4, 4, 4, 52}, 1'b0));
    void'(held_frame(0, HELD_EDGE + 4, '{68, 60}, 1'b0));
    void'(held_frame(1, HELD_EDGE + 5, '{60, 4}, 1'b0));
    held_expect_free(IDLE_FREE_PAGES, "(f) LF fragments that end on a page boundary");
    held_expect_drops('{0, 0, 0, 0}, "(f) LF fragments that end on a page boundary");
  endtask

  // (e) Frames whose words all sit in a held page are aged out, with AGE_TICK
  // at 1 (a pass of 256 cycles). Channel 0 then idles, and channel 3 sends
  // whole frames at full rate, which may hold the flush back. Either way the
  // frame goes within seven passes and its page comes back.
  task automatic held_aged();
    logic [31:0] keys [2];
    logic [31:0] aged;
    longint mark;
    for (int index = 0; index < 2; index++) begin
      keys[index] = frame_key(3 * index, HELD_AGED + index, 0);
      push_fragment(3 * index, HELD_AGED + index, 20, 0, 1'b0, 1'b0, keys[index]);
    end
    held_expect_free(IDLE_FREE_PAGES - 2, "(e) two frames in held pages");
    write_register(REG_AGE_TICK, 32'd1);
    mark = core_cycle;
    for (int frame = 0; frame < 120; frame++) begin
      request_fixed(3, HELD_AGED + 2, 1, {16'd0, 16'd0, 16'd0, 16'd64}, 1'b1);
    end
    drain_requests();
    while (!channels_idle()) begin
      @(posedge core_clock);
    end
    while (core_cycle < mark + 2000) begin
      @(posedge core_clock);
    end
    core_cycles(768);
    write_register(REG_AGE_TICK, 32'h0400);
    read_register(REG_AGED_DROPS, aged);
    $display("(e) AGED_DROPS %0d after %0d cycles", aged, core_cycle - mark);
    if (aged != 32'd2) begin
      fail($sformatf("(e) AGED_DROPS %0d, expected the 2 frames left in held pages", aged));
    end
    held_expect_free(IDLE_FREE_PAGES, "(e) held pages back after ageing");
    for (int index = 0; index < 2; index++) begin
      push_fragment(3 * index, HELD_AGED + index, 16, 5, 1'b1, 1'b0, keys[index]);
    end
    held_expect_free(IDLE_FREE_PAGES, "(e) ends of the aged frames discarded");
    held_expect_drops('{0, 0, 0, 0}, "(e) aged frames count in AGED_DROPS only");

    // Ageing is out of the bench's accounting, so the counters start afresh.
    write_register(REG_CONTROL, 32'h1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent_count[channel] = 0;
      delivered_count[channel] = 0;
      delivered_bytes[channel] = 0;
    end
    read_drops(held_drops);
  endtask

  // (g) Short fragments on all four channels at full rate, so that the FIFOs
  // fill and a slot meets the next fragment's words. A fragment that starts
  // and ends in one slot cannot carry, and with the next fragment of its
  // context waiting it keeps its page, so seven 8-byte fragments, or fifteen
  // one-beat ones, fill one held page a channel. Then contexts A, A, B in turn in 8-byte fragments,
  // where the same-context flag differs between neighbouring words, frames
  // of 20-byte fragments, whose carries in the page reach its end, and
  // frames of a one-beat and a 12-byte fragment.
  task automatic held_short();
    logic [31:0] keys [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      keys[channel] = next_key(channel, HELD_SHORT + channel);
      register_frame(keys[channel], channel, HELD_SHORT + channel, 64, 1'b0, 1'b1);
      for (int index = 0; index < 7; index++) begin
        push_fragment(channel, HELD_SHORT + channel, 8, 2 * index, 1'b0, 1'b0, keys[channel]);
      end
    end
    held_expect_free(IDLE_FREE_PAGES - CHANNELS, "(g) 8-byte fragments of one context fill one held page a channel");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      push_fragment(channel, HELD_SHORT + channel, 8, 14, 1'b1, 1'b0, keys[channel]);
    end
    held_expect_free(IDLE_FREE_PAGES, "(g) one-page frames of 8-byte fragments delivered");

    // the same in one-beat fragments, one operation a cycle a channel
    for (int channel = 0; channel < CHANNELS; channel++) begin
      keys[channel] = next_key(channel, HELD_SHORT + channel);
      register_frame(keys[channel], channel, HELD_SHORT + channel, 64, 1'b0, 1'b1);
      for (int index = 0; index < 15; index++) begin
        push_fragment(channel, HELD_SHORT + channel, 4, index, 1'b0, 1'b0, keys[channel]);
      end
    end
    held_expect_free(IDLE_FREE_PAGES - CHANNELS, "(g) one-beat fragments of one context fill one held page a channel");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      push_fragment(channel, HELD_SHORT + channel, 4, 15, 1'b1, 1'b0, keys[channel]);
    end
    held_expect_free(IDLE_FREE_PAGES, "(g) one-page frames of one-beat fragments delivered");

    for (int round = 0; round < 6; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        void'(held_frame(channel, HELD_SHORT + channel, '{8, 8, 8, 8}, 1'b0));
        void'(held_frame(channel, HELD_SHORT + 4 + channel, '{8, 8}, 1'b0));
      end
    end
    for (int round = 0; round < 4; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        void'(held_frame(channel, HELD_SHORT + channel, '{20, 20, 20, 20, 20, 20, 20, 20}, 1'b0));
      end
    end

    // Frames of a one-beat fragment and a 12-byte LF fragment, two contexts
    // in turn. The LF operations of the four channels take the crossbar's LF
    // slot every cycle, so the one-beat fragment's slot waits until the LF
    // fragment's first words are known to be of its context and carries
    // them in the same page.
    for (int round = 0; round < 8; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        void'(held_frame(channel, HELD_SHORT + channel, '{4, 12}, 1'b0));
        void'(held_frame(channel, HELD_SHORT + 4 + channel, '{4, 12}, 1'b0));
      end
    end
    held_expect_free(IDLE_FREE_PAGES, "(g) short and 20-byte fragments delivered");
    held_expect_drops('{0, 0, 0, 0}, "(g) short fragments");
  endtask

  // (h) A stale hold flushed while its context is idle. Channel 1 holds the
  // page of a frame that then moves to channel 2 and is dropped there, and
  // channel 2 ends it. A frame of another context on channel 1 parks the
  // held page, and ageing flushes it from the table with AGE_TICK at 2,
  // within two passes of 512 cycles and the wait for the op register. The
  // flush must only release the page, so the context's next frame on
  // channel 1 starts clean.
  // It is done on a context of each bank.
  task automatic held_idle_flush();
    logic [31:0] key;
    int context_index;
    for (int bank = 0; bank < BANKS; bank++) begin
      context_index = HELD_IDLE_FLUSH + bank;
      key = next_key(2, context_index);
      register_frame(key, 2, context_index, 40, 1'b1, 1'b0);
      push_fragment(1, context_index, 20, 0, 1'b0, 1'b0, key);
      barrier(16);
      push_fragment(2, context_index, 20, 5, 1'b0, 1'b0, key);
      barrier(16);
      void'(held_frame(2, context_index, '{20}, 1'b1));
      held_expect_drops('{0, 0, 1, 0}, "(h) frame moved from channel 1 to channel 2");
      void'(held_frame(1, HELD_IDLE_FLUSH + 4, '{20, 20}, 1'b0));
      held_expect_free(IDLE_FREE_PAGES - 1, "(h) stale page parked");
      write_register(REG_AGE_TICK, 32'd2);
      core_cycles(1600);
      write_register(REG_AGE_TICK, 32'h0400);
      held_expect_free(IDLE_FREE_PAGES, "(h) stale page released by the flush of its parked entry");
      void'(held_frame(1, context_index, '{20, 44}, 1'b0));
      held_expect_free(IDLE_FREE_PAGES, "(h) next frame on channel 1 delivered");
      held_expect_drops('{0, 0, 0, 0}, "(h) after the flush");
    end
  endtask

  // (i) A held page 13 words full, then a fragment of another context
  // whose first slot would reach past that page's end. The new fragment owns
  // only the spare, so it must not close the held page as if it had left it.
  task automatic held_near_full();
    logic [31:0] first_keys [CHANNELS];
    logic [31:0] second_keys [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first_keys[channel] = next_key(channel, HELD_NEAR_FULL + channel);
      second_keys[channel] = next_key(channel, HELD_NEAR_FULL + 4 + channel);
      register_frame(first_keys[channel], channel, HELD_NEAR_FULL + channel, 64, 1'b0, 1'b1);
      register_frame(second_keys[channel], channel, HELD_NEAR_FULL + 4 + channel, 40, 1'b0, 1'b1);
      push_fragment(channel, HELD_NEAR_FULL + channel, 52, 0, 1'b0, 1'b0, first_keys[channel]);
      push_fragment(channel, HELD_NEAR_FULL + 4 + channel, 20, 0, 1'b0, 1'b0, second_keys[channel]);
      push_fragment(channel, HELD_NEAR_FULL + channel, 12, 13, 1'b1, 1'b0, first_keys[channel]);
      push_fragment(channel, HELD_NEAR_FULL + 4 + channel, 20, 5, 1'b1, 1'b0, second_keys[channel]);
    end
    held_expect_free(IDLE_FREE_PAGES, "(i) held page beside a fragment of another context");
    held_expect_drops('{0, 0, 0, 0}, "(i) held page beside a fragment of another context");
  endtask

  // (j) Five contexts on every channel, all twenty on bank 0, in 20-byte
  // fragments with random gaps. The gaps let fragments keep their pages
  // rather than carry the next one, and the four channels' ops wait for the
  // one bank, so the fifth context's first word often finds the table full
  // while the op of the fragment that kept the held page still waits, and
  // the held page is folded into that op.
  function automatic int held_fold_context(input int channel, input int index);
    return HELD_FOLD + 4 * (5 * channel + index);
  endfunction

  task automatic held_fold();
    logic [31:0] keys [CHANNELS][5];
    set_pace(PACE_RANDOM, 0, 70, 0);
    for (int frame = 0; frame < 10; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < 5; index++) begin
          keys[channel][index] = next_key(channel, held_fold_context(channel, index));
          register_frame(keys[channel][index], channel, held_fold_context(channel, index), 80, 1'b0, 1'b1);
        end
      end
      for (int round = 0; round < 4; round++) begin
        for (int index = 0; index < 5; index++) begin
          for (int channel = 0; channel < CHANNELS; channel++) begin
            push_fragment(channel, held_fold_context(channel, index), 20, 5 * round, round == 3, 1'b0,
                          keys[channel][index]);
          end
        end
      end
    end
    held_expect_free(IDLE_FREE_PAGES, "(j) five contexts a channel on one bank delivered");
    set_pace(PACE_FULL, 0, 100, 0);
    held_expect_drops('{0, 0, 0, 0}, "(j) five contexts a channel on one bank");
  endtask

  // +phase=a,b,... picks phases: a move, b flush, c example, d five, f bad
  // and edges, e aged, g short fragments, h idle flush, i near-full held
  // page, j folds; all by default
  task automatic test_held_pages();
    string list;
    string phases [$];
    list = "a,b,c,d,f,e,g,h,i,j";
    if ($value$plusargs("phase=%s", list)) begin
    end
    split_list(list, phases);

    prime(1, HELD_MOVE);
    for (int index = 0; index < 3; index++) begin
      prime(index, HELD_PAUSED + index);
      prime(index, HELD_EXAMPLE + index);
      prime(index, HELD_AGED + index);
    end
    prime(0, HELD_EXAMPLE + 3);
    for (int index = 0; index < 8; index++) begin
      prime(index % CHANNELS, HELD_GAP + index);
    end
    for (int index = 0; index < 8; index++) begin
      prime(index % CHANNELS, HELD_SHORT + index);
    end
    for (int index = 0; index < 5; index++) begin
      prime(1, HELD_IDLE_FLUSH + index);
    end
    for (int index = 0; index < 8; index++) begin
      prime(index % CHANNELS, HELD_NEAR_FULL + index);
    end
    for (int index = 0; index < 5 * CHANNELS; index++) begin
      prime(index / 5, held_fold_context(index / 5, index % 5));
    end
    for (int index = 0; index < 10; index++) begin
      prime(index % CHANNELS, HELD_FIVE + index);
      prime(index % CHANNELS, HELD_BAD + index);
      prime(index % CHANNELS, HELD_EDGE + index);
    end
    barrier(64);
    read_drops(held_drops);
    set_pace(PACE_FULL, 0, 100, 0);

    foreach (phases[index]) begin
      $display("held pages: phase %s from %0.1f ns", phases[index], $realtime);
      case (phases[index])
        "a": held_move();
        "b": held_flush();
        "c": held_example();
        "d": held_five();
        "e": held_aged();
        "f": held_bad_and_edges();
        "g": held_short();
        "h": held_idle_flush();
        "i": held_near_full();
        "j": held_fold();
        default: fail($sformatf("unknown phase %s of test=held_pages", phases[index]));
      endcase
    end
    accounting = ACCOUNT_EXACT;
  endtask
