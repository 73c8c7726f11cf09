// Release starvation: a long chain released while the reader frees a page every cycle

  localparam int STARVE_RATE_MBPS = 8000;
  localparam int STARVE_CHAIN_PAGES = 10;
  localparam int STARVE_BACKLOG_FRAMES = 8;
  localparam int STARVE_DISCARD_FRAGMENTS = 48;
  localparam int STARVE_AGED_ROWS = 6;
  localparam int STARVE_AGED_FIRST = 520;
  localparam int STARVE_AGED_CHUNKS = 16;
  localparam int STARVE_FRAMES = 80;
  localparam int STARVE_ROUNDS = 2;

  // Longest crossbar stop that the intake FIFOs absorb at the sustained rate
  localparam int STARVE_ABSORB_CYCLES = 2;

  logic starve_measure = 1'b0;
  longint starve_refused_run [CHANNELS];
  longint starve_refused_longest = 0;
  longint starve_blocked_run = 0;
  longint starve_blocked_longest = 0;
  longint starve_accepted_bytes = 0;
  longint starve_refused_total = 0;

  // test=release_alternate sends the same parts with the frames of each
  // channel in alternating pairs, so that every fragment releases a page of
  // its own although a channel holds one page.
  logic starve_alternate = 1'b0;
  string starve_misses = "";

  initial begin : starve_defaults
    for (int channel = 0; channel < CHANNELS; channel++) begin
      starve_refused_run[channel] = 0;
    end
  end

  // Refusals seen at the ports. The crossbar is out of sight, so a stop shows
  // as tready low on a channel that offers a beat, once its FIFO is full.
  always @(posedge core_clock) begin : starve_monitor
    logic blocked;
    if (starve_measure) begin
      blocked = 1'b1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (s_tvalid[channel] && s_tready[channel]) begin
          starve_accepted_bytes = starve_accepted_bytes + longint'(keep_bytes({12'h0, s_tkeep[channel]}));
        end
        if (s_tvalid[channel] && !s_tready[channel]) begin
          starve_refused_run[channel] = starve_refused_run[channel] + 1;
          starve_refused_total = starve_refused_total + 1;
          if (starve_refused_run[channel] > starve_refused_longest) begin
            starve_refused_longest = starve_refused_run[channel];
          end
        end else begin
          starve_refused_run[channel] = 0;
        end
        if (!s_tvalid[channel] || s_tready[channel]) begin
          blocked = 1'b0;
        end
      end
      starve_blocked_run = blocked ? starve_blocked_run + 1 : 0;
      if (starve_blocked_run > starve_blocked_longest) begin
        starve_blocked_longest = starve_blocked_run;
      end
    end
  end

  // Each context of the alternating traffic has a partner on its bank
  function automatic int starve_partner(input int channel, input int context_index);
    return 900 + 16 * channel + context_index % BANKS;
  endfunction

  // Two frames of one channel whose fragments alternate, so that every
  // fragment follows one of the other context, releases the page that it
  // left held and starts a page of its own. With errored set both frames are
  // dropped at their first fragment, and the bank releases every page.
  function automatic void push_alternating(input int channel, input int first_context, input int second_context,
                                           input int fragments, input int size, input logic errored,
                                           input logic must_deliver);
    logic [31:0] keys [2];
    int contexts [2];
    contexts = '{first_context, second_context};
    for (int index = 0; index < 2; index++) begin
      keys[index] = next_key(channel, contexts[index]);
      register_frame(keys[index], channel, contexts[index], size * fragments, errored, must_deliver);
    end
    for (int fragment_index = 0; fragment_index < fragments; fragment_index++) begin
      for (int index = 0; index < 2; index++) begin
        push_fragment(channel, contexts[index], size, fragment_index * ((size + 3) / 4),
                      fragment_index == fragments - 1, errored && fragment_index == 0, keys[index]);
      end
    end
  endfunction

  // The bench's traffic fails at its first miss. The alternating traffic
  // goes on after a miss, and the run fails once at the end with all of them.
  function automatic void starve_miss(input string what);
    if (!starve_alternate) begin
      fail(what);
    end else begin
      $display("miss: %s", what);
      starve_misses = {starve_misses, what, "; "};
    end
  endfunction

  // Every channel at full rate with 16-byte fragments that each release a
  // page, on the given contexts (and their partners, alternating)
  task automatic release_discard_burst(input int contexts [CHANNELS], input int fragments);
    logic [31:0] key;
    set_pace(PACE_FULL, 0, 100, 0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (starve_alternate) begin
        push_alternating(channel, contexts[channel], starve_partner(channel, contexts[channel]), fragments / 2, 16,
                         1'b1, 1'b0);
      end else begin
        key = next_key(channel, contexts[channel]);
        register_frame(key, channel, contexts[channel], 16 * fragments, 1'b1, 1'b0);
        for (int index = 0; index < fragments; index++) begin
          push_fragment(channel, contexts[channel], 16, 4 * index, index == fragments - 1, index == 0, key);
        end
      end
    end
    starve_measure = 1'b1;
    while (!channels_idle()) begin
      @(posedge core_clock);
    end
    @(posedge core_clock);
    starve_measure = 1'b0;
    barrier(100);
  endtask

  // Ageing releases in every bank beside channel releases. Frames left open
  // on four banks age out while every channel sends fragments at the
  // sustained rate that each release a page, in frames of 128 fragments that
  // follow each other without a gap. The alternating traffic sends pairs of
  // alternating frames of 64 fragments instead. The last open frame of each
  // channel holds a page, which the first fragment after it flushes.
  task automatic release_with_ageing(input int contexts [CHANNELS]);
    logic [31:0] key;
    logic [31:0] aged;
    int chunk;
    check_accounting();
    for (int index = 0; index < 4 * STARVE_AGED_ROWS; index++) begin
      key = next_key(index % CHANNELS, STARVE_AGED_FIRST + index);
      register_frame(key, index % CHANNELS, STARVE_AGED_FIRST + index, 16, 1'b0, 1'b0);
      push_fragment(index % CHANNELS, STARVE_AGED_FIRST + index, 16, 0, 1'b0, 1'b0, key);
    end
    barrier(16);
    write_register(REG_AGE_TICK, 32'd1);
    set_pace(PACE_RATE, STARVE_RATE_MBPS, 100, 0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit[channel] = 0.0;
    end
    starve_measure = 1'b1;
    aged = '0;
    chunk = 0;
    while (int'(aged) < 4 * STARVE_AGED_ROWS && chunk < STARVE_AGED_CHUNKS) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (starve_alternate) begin
          push_alternating(channel, contexts[channel], starve_partner(channel, contexts[channel]), 64, 16, 1'b1,
                           1'b0);
        end else begin
          key = next_key(channel, contexts[channel]);
          register_frame(key, channel, contexts[channel], 16 * 128, 1'b1, 1'b0);
          for (int index = 0; index < 128; index++) begin
            push_fragment(channel, contexts[channel], 16, 4 * index, index == 127, index == 0, key);
          end
        end
      end
      core_cycles(600);
      read_register(REG_AGED_DROPS, aged);
      chunk = chunk + 1;
    end
    while (!channels_idle()) begin
      @(posedge core_clock);
    end
    starve_measure = 1'b0;
    barrier(100);
    write_register(REG_AGE_TICK, 32'h0400);
    read_register(REG_AGED_DROPS, aged);
    $display("frames aged out during %0d frames of channel releases: %0d, longest refusal %0d cycles", chunk, aged,
             starve_refused_longest);
    if (int'(aged) != 4 * STARVE_AGED_ROWS) begin
      starve_miss($sformatf("AGED_DROPS %0d after the ageing releases, expected %0d", aged, 4 * STARVE_AGED_ROWS));
    end
    if (starve_refused_longest != 0) begin
      starve_miss($sformatf("tready fell for up to %0d cycles while ageing and channel releases met",
                            starve_refused_longest));
    end
    starve_refused_longest = 0;
    starve_refused_total = 0;

    // Ageing is out of the bench's accounting, so the counters start afresh.
    write_register(REG_CONTROL, 32'h1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent_count[channel] = 0;
      delivered_count[channel] = 0;
      delivered_bytes[channel] = 0;
    end
  endtask

  task automatic test_release_starve();
    int chain_context;
    logic [31:0] chain_key;
    longint start_cycle;
    longint window_cycles;
    longint window_bytes;
    longint offered_bytes;
    real input_mbps;
    real worst_mbps;
    longint idle_cycles;
    int spread_contexts [CHANNELS];
    int shared_contexts [CHANNELS];

    // contexts on banks 0 to 3, and four contexts on bank 2
    spread_contexts = '{1008, 1009, 1010, 1011};
    shared_contexts = '{1002, 1014, 1018, 1022};

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        prime(channel, 980 + 8 * channel + bank);
      end
    end
    chain_context = 1016;
    prime(0, chain_context);
    for (int index = 0; index < 4 * STARVE_AGED_ROWS; index++) begin
      prime(index % CHANNELS, STARVE_AGED_FIRST + index);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, spread_contexts[channel]);
      prime(channel, shared_contexts[channel]);
      if (starve_alternate) begin
        prime(channel, starve_partner(channel, spread_contexts[channel]));
        prime(channel, starve_partner(channel, shared_contexts[channel]));
      end
    end
    barrier(64);
    starve_misses = "";
    release_with_ageing(spread_contexts);

    worst_mbps = 1.0e9;
    for (int round = 0; round < STARVE_ROUNDS; round++) begin
      // Backlog: two-page frames wait behind a stalled uplink, and channel 0
      // holds an open frame of nine full pages. In the alternating traffic
      // the frames of a channel come in alternating pairs, so that each
      // fragment takes a page.
      uplink_mode = UPLINK_STALLED;
      set_pace(PACE_FULL, 0, 100, 0);
      chain_key = next_key(0, chain_context);
      register_frame(chain_key, 0, chain_context, 64 * (STARVE_CHAIN_PAGES - 1) + 16, 1'b1, 1'b0);
      for (int index = 0; index < STARVE_CHAIN_PAGES - 1; index++) begin
        push_fragment(0, chain_context, 64, 16 * index, 1'b0, 1'b0, chain_key);
      end
      for (int frame = 0; frame < STARVE_BACKLOG_FRAMES; frame++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (!starve_alternate) begin
            request_fixed(channel, 980 + 8 * channel + frame % BANKS, 2, {16'd0, 16'd0, 16'd16, 16'd16}, 1'b1);
          end else if (frame % 2 == 0) begin
            push_alternating(channel, 980 + 8 * channel + frame % BANKS, 980 + 8 * channel + (frame + 1) % BANKS, 2,
                             16, 1'b0, 1'b1);
          end
        end
      end
      barrier(64);

      // The uplink runs again, so the reader frees a page every cycle, and
      // the errored last fragment releases the open frame as one chain of
      // ten pages. Every channel then carries 16-byte fragments at the
      // sustained rate.
      drain_requests();
      @(posedge core_clock);
      set_pace(PACE_RATE, STARVE_RATE_MBPS, 100, 0);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        credit[channel] = 0.0;
      end
      push_fragment(0, chain_context, 16, 16 * (STARVE_CHAIN_PAGES - 1), 1'b1, 1'b1, chain_key);
      for (int frame = 0; frame < STARVE_FRAMES; frame++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          request_fixed(channel, 980 + 8 * channel + (frame + channel) % BANKS, 2, {16'd0, 16'd0, 16'd16, 16'd16},
                        1'b1);
        end
      end
      offered_bytes = longint'(16 + CHANNELS * STARVE_FRAMES * 32);
      uplink_mode = UPLINK_READY;
      starve_accepted_bytes = 0;
      start_cycle = core_cycle;
      starve_measure = 1'b1;
      while (!channels_idle()) begin
        @(posedge core_clock);
      end
      @(posedge core_clock);
      starve_measure = 1'b0;
      window_cycles = core_cycle - start_cycle;
      window_bytes = starve_accepted_bytes;
      input_mbps = real'(window_bytes) * 8.0e3 / (real'(window_cycles) * core_period);
      $display("round %0d: %0d of %0d bytes in %0d cycles, %0.0f Mb/s in", round, window_bytes, offered_bytes,
               window_cycles, input_mbps);
      if (window_bytes != offered_bytes) begin
        starve_miss($sformatf("round %0d: %0d bytes accepted, %0d offered", round, window_bytes, offered_bytes));
      end
      if (input_mbps < worst_mbps) begin
        worst_mbps = input_mbps;
      end
      barrier(200);
    end

    // A stop longer than the FIFOs absorb leaves a channel refused for the
    // rest of it, so the stop is at least the absorbed part plus the refusal.
    idle_cycles = starve_refused_longest == 0 ? 0 : starve_refused_longest + STARVE_ABSORB_CYCLES;
    $display("refused beats %0d, longest refusal %0d cycles, every channel refused for %0d cycles at most",
             starve_refused_total, starve_refused_longest, starve_blocked_longest);
    $display("FIGURE crossbar_idle_cycles %0d", idle_cycles);
    $display("FIGURE release_input_mbps %0d", longint'(worst_mbps));
    if (starve_refused_longest != 0) begin
      starve_miss($sformatf("tready fell for up to %0d cycles at the sustained rate: the crossbar stopped for %0d cycles or more, over the %0d that the intake FIFOs absorb",
                            starve_refused_longest, idle_cycles, STARVE_ABSORB_CYCLES));
    end
    if (worst_mbps < real'(STARVE_RATE_MBPS) * 0.99) begin
      starve_miss($sformatf("input rate %0.0f Mb/s, below the sustained %0d", worst_mbps, STARVE_RATE_MBPS));
    end

    // The peak rate with a release from every fragment, first with the
    // channels on four banks, then on one. The FIFOs absorb three cycles of
    // waiting at this rate, and the engine's own assertion holds every stop
    // to one cycle.
    starve_refused_longest = 0;
    starve_refused_total = 0;
    release_discard_burst(spread_contexts, STARVE_DISCARD_FRAGMENTS);
    release_discard_burst(shared_contexts, STARVE_DISCARD_FRAGMENTS);
    $display("full rate, every fragment released: refused beats %0d, longest refusal %0d cycles",
             starve_refused_total, starve_refused_longest);
    $display("FIGURE release_peak_refused_cycles %0d", starve_refused_longest);
    if (starve_refused_longest != 0) begin
      starve_miss($sformatf("tready fell for up to %0d cycles at full rate with every fragment released",
                            starve_refused_longest));
    end

    // The counters are checked before the misses are reported, so that the
    // alternating run fails on its misses only when no frame or page is lost.
    if (starve_misses != "") begin
      check_accounting();
      fail(starve_misses.substr(0, starve_misses.len() - 3));
    end
    accounting = ACCOUNT_EXACT;
  endtask
