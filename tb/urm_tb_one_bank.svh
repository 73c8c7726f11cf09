// One bank: every channel on bank 3 at 8,000 Mb/s beside chain and aged releases, by lane arrangement

  localparam int ONE_BANK_RATE_MBPS = 8000;
  localparam int ONE_BANK_BACKLOG_FRAMES = 8;
  localparam int ONE_BANK_OPEN_CONTEXT = 835;
  localparam int ONE_BANK_OPEN_FRAGMENTS = 10;
  localparam int ONE_BANK_ABANDONED_FIRST = 900;
  localparam int ONE_BANK_CHAIN_FRAMES = 500;
  localparam int ONE_BANK_AGEING_FRAMES = 370;
  localparam int ONE_BANK_LISTED = 8;
  localparam int ONE_BANK_AGEING_LIMIT = 4000;
  localparam int ONE_BANK_ROUNDS = 4;
  localparam int ONE_BANK_LANES [ONE_BANK_ROUNDS][CHANNELS] = '{'{0, 0, 0, 0}, '{2, 1, 3, 0}, '{0, 0, 1, 1},
                                                                '{0, 2, 1, 0}};

  logic one_bank_measure = 1'b0;
  longint one_bank_start = 0;
  longint one_bank_bytes = 0;
  int one_bank_refused [CHANNELS];
  int one_bank_refused_cycles = 0;
  string one_bank_listed = "";
  string one_bank_misses = "";

  // Refusals at the ports, by channel, with the first few cycles listed
  always @(posedge core_clock) begin : one_bank_monitor
    string channels;
    if (one_bank_measure) begin
      channels = "";
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (s_tvalid[channel] && s_tready[channel]) begin
          one_bank_bytes = one_bank_bytes + longint'(keep_bytes({12'h0, s_tkeep[channel]}));
        end
        if (s_tvalid[channel] && !s_tready[channel]) begin
          if (channels != "") begin
            channels = {channels, ","};
          end
          channels = {channels, $sformatf("%0d", channel)};
          one_bank_refused[channel] = one_bank_refused[channel] + 1;
        end
      end
      if (channels != "") begin
        one_bank_refused_cycles = one_bank_refused_cycles + 1;
        if (one_bank_refused_cycles <= ONE_BANK_LISTED) begin
          one_bank_listed = {one_bank_listed, $sformatf(" %0d (+%0d, %s)", core_cycle, core_cycle - one_bank_start,
                                                        channels)};
        end
      end
    end
  end

  function automatic void one_bank_miss(input string what);
    $display("miss: %s", what);
    one_bank_misses = {one_bank_misses, what, "; "};
  endfunction

  // A frame of two 16-byte fragments (or of the given whole-word size), LF on the second
  function automatic void one_bank_frame(input int channel, input int context_index, input int size = 16);
    logic [31:0] key;
    key = next_key(channel, context_index);
    register_frame(key, channel, context_index, 2 * size, 1'b0, 1'b1);
    push_fragment(channel, context_index, size, 0, 1'b0, 1'b0, key);
    push_fragment(channel, context_index, size, size / 4, 1'b1, 1'b0, key);
  endfunction

  // A one-fragment frame of 16 + 4k bytes on the channel's own context, which
  // moves its lane pointer on by k
  task automatic one_bank_lanes(input int contexts [CHANNELS], input int lanes [CHANNELS]);
    logic [31:0] key;
    int words;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      words = (lanes[channel] - lane_pointer[channel] + 4) % 4;
      if (words != 0) begin
        key = next_key(channel, contexts[channel]);
        register_frame(key, channel, contexts[channel], 16 + 4 * words, 1'b0, 1'b1);
        push_fragment(channel, contexts[channel], 16 + 4 * words, 0, 1'b1, 1'b0, key);
      end
    end
    barrier(16);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (lane_pointer[channel] != lanes[channel]) begin
        fail($sformatf("channel %0d lane pointer at %0d, not %0d", channel, lane_pointer[channel], lanes[channel]));
      end
    end
  endtask

  // Every channel's frames on its bank 3 context, paced at the sustained
  // rate from one cycle, so that the channels end their fragments together.
  // The window runs until the last beat is taken.
  task automatic one_bank_stream(input string step, input int contexts [CHANNELS], input int frames,
                                 input logic [31:0] open_key, output int refused_cycles, output real input_mbps);
    longint window_cycles;
    longint offered_bytes;
    string counts;

    @(posedge core_clock);
    set_pace(PACE_RATE, ONE_BANK_RATE_MBPS, 100, 0);
    offered_bytes = longint'(CHANNELS * frames * 32);
    if (open_key != '0) begin
      push_fragment(0, ONE_BANK_OPEN_CONTEXT, 16, 4 * ONE_BANK_OPEN_FRAGMENTS, 1'b1, 1'b1, open_key);
      offered_bytes = offered_bytes + 16;
    end
    for (int frame = 0; frame < frames; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        one_bank_frame(channel, contexts[channel]);
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit[channel] = 0.0;
      one_bank_refused[channel] = 0;
    end
    one_bank_refused_cycles = 0;
    one_bank_listed = "";
    one_bank_bytes = 0;
    one_bank_start = core_cycle;
    one_bank_measure = 1'b1;
    while (!channels_idle()) begin
      @(posedge core_clock);
    end
    @(posedge core_clock);
    one_bank_measure = 1'b0;

    window_cycles = core_cycle - one_bank_start;
    refused_cycles = one_bank_refused_cycles;
    input_mbps = real'(one_bank_bytes) * 8.0e3 / (real'(window_cycles) * core_period);
    counts = "";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      counts = {counts, $sformatf(" %0d", one_bank_refused[channel])};
    end
    $display("%s: cycles %0d to %0d, %0d of %0d bytes, %0.0f Mb/s in", step, one_bank_start, core_cycle,
             one_bank_bytes, offered_bytes, input_mbps);
    if (one_bank_refused_cycles == 0) begin
      $display("%s: refused cycles by channel%s, none", step, counts);
    end else begin
      $display("%s: refused cycles by channel%s, %0d cycles with a refusal, the first at cycle (offset, channels)%s",
               step, counts, one_bank_refused_cycles, one_bank_listed);
    end
    if (one_bank_refused_cycles != 0) begin
      one_bank_miss($sformatf("%s: tready low with a beat offered in %0d cycles (by channel%s) at %0d Mb/s", step,
                              one_bank_refused_cycles, counts, ONE_BANK_RATE_MBPS));
    end
    if (one_bank_bytes != offered_bytes) begin
      one_bank_miss($sformatf("%s: %0d bytes taken, %0d offered", step, one_bank_bytes, offered_bytes));
    end
    if (input_mbps < real'(ONE_BANK_RATE_MBPS) * 0.99) begin
      one_bank_miss($sformatf("%s: input rate %0.0f Mb/s, below %0.0f", step, input_mbps,
                              real'(ONE_BANK_RATE_MBPS) * 0.99));
    end
  endtask

  // Every round abandons frames on contexts of its own, because an aged
  // context stays in DISCARD until an LF fragment reaches it.
  function automatic int one_bank_abandoned(input int round, input int channel, input int bank);
    return ONE_BANK_ABANDONED_FIRST + 16 * round + 4 * channel + bank;
  endfunction

  // One round of steps 1 to 4 with the lane pointers at the given lanes,
  // checked against the counters read at its start
  task automatic one_bank_round(input int round, input int contexts [CHANNELS], output int refused_chain,
                                output real mbps_chain, output int refused_ageing, output real mbps_ageing);
    string name;
    logic [31:0] open_key;
    logic [31:0] key;
    logic [31:0] value;
    logic [31:0] frames_before [CHANNELS];
    logic [31:0] bytes_before [CHANNELS];
    logic [31:0] drops_before [CHANNELS];
    logic [31:0] aged_before;
    int sent_before [CHANNELS];
    int delivered_before [CHANNELS];
    longint delivered_bytes_before [CHANNELS];
    int sent;
    int delivered;
    int dropped;
    longint delivered_bytes_added;
    longint mark;

    name = $sformatf("round %0d (lanes %0d,%0d,%0d,%0d)", round + 1, ONE_BANK_LANES[round][0],
                     ONE_BANK_LANES[round][1], ONE_BANK_LANES[round][2], ONE_BANK_LANES[round][3]);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_FRAMES + 12'(16 * channel), frames_before[channel]);
      read_register(REG_BYTES + 12'(16 * channel), bytes_before[channel]);
      read_register(REG_DROPS + 12'(16 * channel), drops_before[channel]);
      sent_before[channel] = sent_count[channel];
      delivered_before[channel] = delivered_count[channel];
      delivered_bytes_before[channel] = delivered_bytes[channel];
    end
    read_register(REG_AGED_DROPS, aged_before);

    // lane pointers
    uplink_mode = UPLINK_READY;
    set_pace(PACE_FULL, 0, 100, 0);
    one_bank_lanes(contexts, ONE_BANK_LANES[round]);
    $display("%s: lane pointers set", name);

    // Step 1: backlog behind a stalled uplink, and an open frame on channel 0
    uplink_mode = UPLINK_STALLED;
    set_pace(PACE_FULL, 0, 100, 0);
    for (int frame = 0; frame < ONE_BANK_BACKLOG_FRAMES; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        one_bank_frame(channel, contexts[channel]);
      end
    end
    open_key = next_key(0, ONE_BANK_OPEN_CONTEXT);
    register_frame(open_key, 0, ONE_BANK_OPEN_CONTEXT, 16 * (ONE_BANK_OPEN_FRAGMENTS + 1), 1'b1, 1'b0);
    for (int index = 0; index < ONE_BANK_OPEN_FRAGMENTS; index++) begin
      push_fragment(0, ONE_BANK_OPEN_CONTEXT, 16, 4 * index, 1'b0, 1'b0, open_key);
    end
    barrier(64);

    // Step 2: the uplink runs, the open frame is dropped and its chain
    // released, beside every channel's stream
    uplink_mode = UPLINK_READY;
    one_bank_stream({name, ", step 2, chain release"}, contexts, ONE_BANK_CHAIN_FRAMES, open_key, refused_chain,
                    mbps_chain);
    barrier(100);

    // Step 3: sixteen frames left open, one per bank on every channel
    write_register(REG_AGE_TICK, 32'd1);
    set_pace(PACE_FULL, 0, 100, 0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        key = next_key(channel, one_bank_abandoned(round, channel, bank));
        register_frame(key, channel, one_bank_abandoned(round, channel, bank), 64, 1'b1, 1'b0);
        push_fragment(channel, one_bank_abandoned(round, channel, bank), 64, 0, 1'b0, 1'b0, key);
      end
    end
    while (!channels_idle()) begin
      @(posedge core_clock);
    end

    // Step 4: the streams again while ageing releases them
    one_bank_stream({name, ", step 4, ageing releases"}, contexts, ONE_BANK_AGEING_FRAMES, '0, refused_ageing,
                    mbps_ageing);
    read_register(REG_AGED_DROPS, value);
    $display("%s, step 4: AGED_DROPS +%0d at the end of the window", name, value - aged_before);
    if (value == aged_before) begin
      one_bank_miss($sformatf("%s, step 4: no frame aged in the window", name));
    end

    // Passes are slower under traffic, so the last frames may age out after the window.
    mark = core_cycle;
    while (value - aged_before < 32'(4 * BANKS) && core_cycle - mark < ONE_BANK_AGEING_LIMIT) begin
      core_cycles(50);
      read_register(REG_AGED_DROPS, value);
    end
    $display("%s: AGED_DROPS +%0d %0d cycles after the window", name, value - aged_before, core_cycle - mark);
    barrier(200);
    write_register(REG_AGE_TICK, 32'h0400);

    // counters against what the bench sent and saw
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent = sent_count[channel] - sent_before[channel];
      delivered = delivered_count[channel] - delivered_before[channel];
      delivered_bytes_added = delivered_bytes[channel] - delivered_bytes_before[channel];
      read_register(REG_FRAMES + 12'(16 * channel), value);
      if (int'(value - frames_before[channel]) != delivered) begin
        one_bank_miss($sformatf("%s: FRAMES_%0d +%0d, %0d frames delivered", name, channel,
                                value - frames_before[channel], delivered));
      end
      read_register(REG_BYTES + 12'(16 * channel), value);
      if (longint'(value - bytes_before[channel]) != delivered_bytes_added) begin
        one_bank_miss($sformatf("%s: BYTES_%0d +%0d, %0d bytes delivered", name, channel,
                                value - bytes_before[channel], delivered_bytes_added));
      end
      read_register(REG_DROPS + 12'(16 * channel), value);
      dropped = channel == 0 ? 1 : 0;
      if (int'(value - drops_before[channel]) != dropped || sent - delivered != dropped) begin
        one_bank_miss($sformatf("%s, channel %0d: DROPS +%0d, %0d frames ended and %0d delivered, expected %0d dropped",
                                name, channel, value - drops_before[channel], sent, delivered, dropped));
      end
      $display("%s, channel %0d: %0d frames ended, %0d delivered (%0d bytes), DROPS +%0d", name, channel, sent,
               delivered, delivered_bytes_added, value - drops_before[channel]);
    end
    read_register(REG_AGED_DROPS, value);
    $display("%s: AGED_DROPS +%0d", name, value - aged_before);
    if (value - aged_before != 32'(4 * BANKS)) begin
      one_bank_miss($sformatf("%s: AGED_DROPS +%0d, expected the %0d abandoned frames", name, value - aged_before,
                              4 * BANKS));
    end
    read_register(REG_STATUS, value);
    if (value[9:0] != (10'h300 | 10'(IDLE_FREE_PAGES))) begin
      one_bank_miss($sformatf("%s: STATUS %08h once idle, expected %03h", name, value,
                              10'h300 | 10'(IDLE_FREE_PAGES)));
    end
  endtask

  task automatic test_one_bank_release();
    int contexts [CHANNELS];
    int refused_chain [ONE_BANK_ROUNDS];
    int refused_ageing [ONE_BANK_ROUNDS];
    real mbps_chain [ONE_BANK_ROUNDS];
    real mbps_ageing [ONE_BANK_ROUNDS];
    int missing;

    contexts = '{771, 787, 803, 819};
    write_register(REG_MAX_FRAME, 32'd2000);
    write_register(REG_WRR_WEIGHT, 32'h01010101);
    write_register(REG_AGE_TICK, 32'h0400);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, contexts[channel]);
      for (int round = 0; round < ONE_BANK_ROUNDS; round++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          prime(channel, one_bank_abandoned(round, channel, bank));
        end
      end
    end
    prime(0, ONE_BANK_OPEN_CONTEXT);
    barrier(64);

    one_bank_misses = "";
    for (int round = 0; round < ONE_BANK_ROUNDS; round++) begin
      one_bank_round(round, contexts, refused_chain[round], mbps_chain[round], refused_ageing[round],
                     mbps_ageing[round]);
    end

    missing = 0;
    foreach (sent_frames[index]) begin
      if (sent_frames[index].must_deliver && !sent_frames[index].seen) begin
        missing = missing + 1;
      end
    end
    if (missing != 0) begin
      one_bank_miss($sformatf("%0d frames that had to be delivered never arrived", missing));
    end

    // random start offsets, each round checked on its own
    if (one_bank_offset_count() != 0) begin
      one_bank_offset_rounds(one_bank_offset_count());
    end

    // summary
    $display("lanes    | step 2 refused, Mb/s | step 4 refused, Mb/s");
    for (int round = 0; round < ONE_BANK_ROUNDS; round++) begin
      $display("%0d,%0d,%0d,%0d  | %6d %8.0f       | %6d %8.0f", ONE_BANK_LANES[round][0], ONE_BANK_LANES[round][1],
               ONE_BANK_LANES[round][2], ONE_BANK_LANES[round][3], refused_chain[round], mbps_chain[round],
               refused_ageing[round], mbps_ageing[round]);
    end

    // Ageing is out of the bench's accounting, so the counters start afresh.
    write_register(REG_CONTROL, 32'h1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent_count[channel] = 0;
      delivered_count[channel] = 0;
      delivered_bytes[channel] = 0;
    end
    if (one_bank_misses != "") begin
      fail(one_bank_misses.substr(0, one_bank_misses.len() - 3));
    end
    accounting = ACCOUNT_EXACT;
  endtask
