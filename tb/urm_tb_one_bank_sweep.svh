// One bank sweep (+one_bank_sweep): test=one_bank_release over every lane arrangement, start offset, size and bank

  localparam int SWEEP_ARRANGEMENTS = 256;
  localparam int SWEEP_WINDOW_CYCLES = 1500;
  localparam int SWEEP_SIZE_COUNT = 3;
  localparam int SWEEP_SIZES [SWEEP_SIZE_COUNT] = '{16, 20, 24};
  localparam int SWEEP_RANDOM_ROUNDS = 3;
  localparam int SWEEP_OFFSET_RANGE = 5;
  localparam int SWEEP_AGEING_ROUNDS = 28;
  localparam int SWEEP_ABANDONED_FIRST = 256;
  localparam int SWEEP_CONTEXT_FIRST = 768;
  localparam int SWEEP_OTHER_BANK = 1;
  localparam int SWEEP_LISTED_MISSES = 20;
  localparam int SWEEP_WORST = 10;
  localparam real SWEEP_ROUND_US = 60.0;

  // options: random rounds per arrangement, arrangements beside the chain release
  int sweep_random_rounds = SWEEP_RANDOM_ROUNDS;
  int sweep_arrangements = SWEEP_ARRANGEMENTS;
  int unsigned sweep_seed = 1;

  // rounds and their results
  string sweep_names [$];
  int sweep_refused_cycles [$];
  string sweep_counts [$];
  real sweep_mbps [$];
  string sweep_misses [$];

  // counters at the end of the last round
  logic [31:0] sweep_frames [CHANNELS];
  logic [31:0] sweep_bytes [CHANNELS];
  logic [31:0] sweep_drops [CHANNELS];
  logic [31:0] sweep_aged = '0;

  function automatic int sweep_round_count();
    if ($value$plusargs("one_bank_random=%d", sweep_random_rounds)) begin
    end
    if ($value$plusargs("one_bank_arrangements=%d", sweep_arrangements)) begin
    end
    return sweep_arrangements * (2 * SWEEP_SIZE_COUNT + sweep_random_rounds) + SWEEP_AGEING_ROUNDS;
  endfunction

  // Start offsets come from a hash of seed, arrangement, draw and channel,
  // so that a round's offsets do not depend on the rounds run before it.
  function automatic int sweep_offset(input int arrangement, input int draw, input int channel);
    int unsigned value;
    value = sweep_seed * 32'h9E3779B1 ^ 32'((arrangement * 16 + draw * 4 + channel + 1) * 32'h85EBCA6B);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return int'(value % SWEEP_OFFSET_RANGE);
  endfunction

  function automatic int sweep_context(input int channel, input int bank);
    return SWEEP_CONTEXT_FIRST + 16 * channel + bank;
  endfunction

  function automatic int sweep_abandoned(input int round, input int channel, input int bank);
    return SWEEP_ABANDONED_FIRST + 16 * round + 4 * channel + bank;
  endfunction

  function automatic string sweep_list(input int values [CHANNELS]);
    return $sformatf("%0d,%0d,%0d,%0d", values[0], values[1], values[2], values[3]);
  endfunction

  // Every channel's frames of two fragments of the given size on its own
  // context, paced at 8,000 Mb/s. A channel with offset k offers its first
  // beat k cycles after a channel with offset 0. Channel 0 first sends the
  // LF fragment that drops the open frame, when there is one, in the size of
  // the others, so that in-step channels stay in step.
  task automatic sweep_stream(input int contexts [CHANNELS], input int size, input int frames,
                              input int offsets [CHANNELS], input logic [31:0] open_key, inout string misses,
                              output int refused_cycles, output real input_mbps, output string counts);
    longint window_cycles;
    longint offered_bytes;

    @(posedge core_clock);
    set_pace(PACE_RATE, ONE_BANK_RATE_MBPS, 100, 0);
    offered_bytes = longint'(CHANNELS * frames * 2 * size);
    if (open_key != '0) begin
      push_fragment(0, ONE_BANK_OPEN_CONTEXT, size, 4 * ONE_BANK_OPEN_FRAGMENTS, 1'b1, 1'b1, open_key);
      offered_bytes = offered_bytes + longint'(size);
    end
    for (int frame = 0; frame < frames; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        one_bank_frame(channel, contexts[channel], size);
      end
    end

    // The small positive start keeps rounding from delaying a beat by a cycle.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit[channel] = 1.0e-6 - real'(offsets[channel]) * pace_bytes;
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
      counts = {counts, channel == 0 ? "" : " ", $sformatf("%0d", one_bank_refused[channel])};
    end
    if (one_bank_refused_cycles != 0) begin
      misses = {misses, $sformatf("; tready low with a beat offered in %0d cycles (by channel %s), the first at%s",
                                  one_bank_refused_cycles, counts, one_bank_listed)};
    end
    if (one_bank_bytes != offered_bytes) begin
      misses = {misses, $sformatf("; %0d bytes taken, %0d offered", one_bank_bytes, offered_bytes)};
    end
    if (input_mbps < real'(ONE_BANK_RATE_MBPS) * 0.99) begin
      misses = {misses, $sformatf("; input rate %0.0f Mb/s", input_mbps)};
    end
  endtask

  // Counters, losses and free pages of one round against what the bench
  // sent and saw in it
  task automatic sweep_check(input int dropped_channel, input int aged, input int sent_before [CHANNELS],
                             input int delivered_before [CHANNELS], input longint delivered_bytes_before [CHANNELS],
                             inout string misses);
    logic [31:0] value;
    int sent;
    int delivered;
    int dropped;
    int missing;
    int polls;
    longint bytes_added;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent = sent_count[channel] - sent_before[channel];
      delivered = delivered_count[channel] - delivered_before[channel];
      bytes_added = delivered_bytes[channel] - delivered_bytes_before[channel];
      dropped = channel == dropped_channel ? 1 : 0;
      read_register(REG_FRAMES + 12'(16 * channel), value);
      if (int'(value - sweep_frames[channel]) != delivered) begin
        misses = {misses, $sformatf("; FRAMES_%0d +%0d, %0d delivered", channel, value - sweep_frames[channel],
                                    delivered)};
      end
      sweep_frames[channel] = value;
      read_register(REG_BYTES + 12'(16 * channel), value);
      if (longint'(value - sweep_bytes[channel]) != bytes_added) begin
        misses = {misses, $sformatf("; BYTES_%0d +%0d, %0d delivered", channel, value - sweep_bytes[channel],
                                    bytes_added)};
      end
      sweep_bytes[channel] = value;
      read_register(REG_DROPS + 12'(16 * channel), value);
      if (int'(value - sweep_drops[channel]) != dropped || sent - delivered != dropped) begin
        misses = {misses, $sformatf("; channel %0d DROPS +%0d, %0d frames ended, %0d delivered, %0d to drop",
                                    channel, value - sweep_drops[channel], sent, delivered, dropped)};
      end
      sweep_drops[channel] = value;
    end
    read_register(REG_AGED_DROPS, value);
    if (int'(value - sweep_aged) != aged) begin
      misses = {misses, $sformatf("; AGED_DROPS +%0d, expected %0d", value - sweep_aged, aged)};
    end
    sweep_aged = value;

    // The last releases may still be on their way once the uplink is quiet.
    polls = 0;
    do begin
      read_register(REG_STATUS, value);
      polls = polls + 1;
    end while (value[9:0] != (10'h300 | 10'(IDLE_FREE_PAGES)) && polls < 16);
    if (value[9:0] != (10'h300 | 10'(IDLE_FREE_PAGES))) begin
      misses = {misses, $sformatf("; STATUS %08h once idle", value)};
    end

    // Checked frames are forgotten after each round to keep the run's memory flat.
    missing = 0;
    foreach (sent_frames[key]) begin
      if (sent_frames[key].must_deliver && !sent_frames[key].seen) begin
        missing = missing + 1;
      end
    end
    if (missing != 0) begin
      misses = {misses, $sformatf("; %0d frames that had to be delivered never arrived", missing)};
    end
    sent_frames.delete();
    last_beat_time.delete();
  endtask

  function automatic void sweep_record(input string name, input int refused_cycles, input string counts,
                                       input real mbps, input string misses);
    sweep_names.push_back(name);
    sweep_refused_cycles.push_back(refused_cycles);
    sweep_counts.push_back(counts);
    sweep_mbps.push_back(mbps);
    sweep_misses.push_back(misses);
    $display("sweep %0d, %s: refused %s, %0.0f Mb/s%s", sweep_names.size(), name, counts, mbps,
             misses == "" ? "" : {", MISS", misses});
  endfunction

  // Lane pointers, a backlog behind a stalled uplink with an open frame of
  // ten pages on channel 0, then the streams while that frame is dropped
  task automatic sweep_chain_round(input int lanes [CHANNELS], input int offsets [CHANNELS], input int size,
                                   input int banks [CHANNELS]);
    string name;
    string misses;
    string counts;
    int contexts [CHANNELS];
    int sent_before [CHANNELS];
    int delivered_before [CHANNELS];
    longint delivered_bytes_before [CHANNELS];
    int refused_cycles;
    int frames;
    real mbps;
    logic [31:0] open_key;

    name = $sformatf("chain, lanes %s, offsets %s, %0d bytes, banks %s", sweep_list(lanes), sweep_list(offsets),
                     size, sweep_list(banks));
    misses = "";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      contexts[channel] = sweep_context(channel, banks[channel]);
      sent_before[channel] = sent_count[channel];
      delivered_before[channel] = delivered_count[channel];
      delivered_bytes_before[channel] = delivered_bytes[channel];
    end

    // lane pointers
    uplink_mode = UPLINK_READY;
    set_pace(PACE_FULL, 0, 100, 0);
    one_bank_lanes(contexts, lanes);

    // backlog and open frame
    uplink_mode = UPLINK_STALLED;
    for (int frame = 0; frame < ONE_BANK_BACKLOG_FRAMES; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        one_bank_frame(channel, contexts[channel]);
      end
    end
    open_key = next_key(0, ONE_BANK_OPEN_CONTEXT);
    register_frame(open_key, 0, ONE_BANK_OPEN_CONTEXT, 16 * ONE_BANK_OPEN_FRAGMENTS + size, 1'b1, 1'b0);
    for (int index = 0; index < ONE_BANK_OPEN_FRAGMENTS; index++) begin
      push_fragment(0, ONE_BANK_OPEN_CONTEXT, 16, 4 * index, 1'b0, 1'b0, open_key);
    end
    barrier(32);

    // streams beside the chain release
    uplink_mode = UPLINK_READY;
    frames = int'(real'(SWEEP_WINDOW_CYCLES) * real'(ONE_BANK_RATE_MBPS) * 1.0e6 / real'(CHANNELS) * core_period
                  * 1.0e-9 / 8.0 / real'(2 * size));
    sweep_stream(contexts, size, frames, offsets, open_key, misses, refused_cycles, mbps, counts);
    barrier(32);
    sweep_check(0, 0, sent_before, delivered_before, delivered_bytes_before, misses);
    sweep_record(name, refused_cycles, counts, mbps, misses);
  endtask

  // Lane pointers, then the streams with no release but the reader's
  task automatic sweep_plain_round(input int lanes [CHANNELS], input int offsets [CHANNELS]);
    string name;
    string misses;
    string counts;
    int contexts [CHANNELS];
    int sent_before [CHANNELS];
    int delivered_before [CHANNELS];
    longint delivered_bytes_before [CHANNELS];
    int refused_cycles;
    int frames;
    real mbps;

    name = $sformatf("reader only, lanes %s, offsets %s, 16 bytes, banks 3,3,3,3", sweep_list(lanes),
                     sweep_list(offsets));
    misses = "";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      contexts[channel] = sweep_context(channel, 3);
      sent_before[channel] = sent_count[channel];
      delivered_before[channel] = delivered_count[channel];
      delivered_bytes_before[channel] = delivered_bytes[channel];
    end

    uplink_mode = UPLINK_READY;
    set_pace(PACE_FULL, 0, 100, 0);
    one_bank_lanes(contexts, lanes);
    frames = int'(real'(SWEEP_WINDOW_CYCLES) * real'(ONE_BANK_RATE_MBPS) * 1.0e6 / real'(CHANNELS) * core_period
                  * 1.0e-9 / 8.0 / 32.0);
    sweep_stream(contexts, 16, frames, offsets, '0, misses, refused_cycles, mbps, counts);
    barrier(32);
    sweep_check(-1, 0, sent_before, delivered_before, delivered_bytes_before, misses);
    sweep_record(name, refused_cycles, counts, mbps, misses);
  endtask

  // Lane pointers, sixteen frames left open with AGE_TICK 1, then the
  // streams in step on bank 3 while ageing releases them
  task automatic sweep_ageing_round(input int round, input int lanes [CHANNELS]);
    string name;
    string misses;
    string counts;
    int contexts [CHANNELS];
    int offsets [CHANNELS];
    int sent_before [CHANNELS];
    int delivered_before [CHANNELS];
    longint delivered_bytes_before [CHANNELS];
    int refused_cycles;
    real mbps;
    logic [31:0] key;
    logic [31:0] value;
    longint mark;

    name = $sformatf("ageing, lanes %s, offsets 0,0,0,0, 16 bytes, banks 3,3,3,3", sweep_list(lanes));
    misses = "";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      contexts[channel] = sweep_context(channel, 3);
      offsets[channel] = 0;
      sent_before[channel] = sent_count[channel];
      delivered_before[channel] = delivered_count[channel];
      delivered_bytes_before[channel] = delivered_bytes[channel];
    end

    // lane pointers
    uplink_mode = UPLINK_READY;
    set_pace(PACE_FULL, 0, 100, 0);
    one_bank_lanes(contexts, lanes);

    // abandoned frames
    write_register(REG_AGE_TICK, 32'd1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        key = next_key(channel, sweep_abandoned(round, channel, bank));
        register_frame(key, channel, sweep_abandoned(round, channel, bank), 64, 1'b1, 1'b0);
        push_fragment(channel, sweep_abandoned(round, channel, bank), 64, 0, 1'b0, 1'b0, key);
      end
    end
    while (!channels_idle()) begin
      @(posedge core_clock);
    end

    // streams beside ageing
    sweep_stream(contexts, 16, ONE_BANK_AGEING_FRAMES, offsets, '0, misses, refused_cycles, mbps, counts);
    read_register(REG_AGED_DROPS, value);
    if (value == sweep_aged) begin
      misses = {misses, "; no frame aged in the window"};
    end
    mark = core_cycle;
    while (value - sweep_aged < 32'(4 * BANKS) && core_cycle - mark < ONE_BANK_AGEING_LIMIT) begin
      core_cycles(50);
      read_register(REG_AGED_DROPS, value);
    end
    barrier(32);
    write_register(REG_AGE_TICK, 32'h0400);
    sweep_check(-1, 4 * BANKS, sent_before, delivered_before, delivered_bytes_before, misses);
    sweep_record(name, refused_cycles, counts, mbps, misses);
  endtask

  // The random-offset rounds alone, after test=one_bank_release
  // (+one_bank_offsets=N): round k takes arrangement k mod 256 and draw
  // k / 256 of the sweep, with the offsets of +one_bank_offset_seed. Every
  // round's misses are kept and the caller fails once with all of them.
  function automatic int one_bank_offset_count();
    int count;
    count = 0;
    if ($value$plusargs("one_bank_offsets=%d", count)) begin
    end
    return count;
  endfunction

  task automatic one_bank_offset_rounds(input int count);
    int lanes [CHANNELS];
    int offsets [CHANNELS];
    int one_bank [CHANNELS];
    int arrangement;
    int draw;
    int refusing;
    int failing;

    sweep_seed = 1;
    if ($value$plusargs("one_bank_offset_seed=%d", sweep_seed)) begin
    end
    $display("offset rounds: %0d, seed %0d", count, sweep_seed);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      one_bank[channel] = 3;
      read_register(REG_FRAMES + 12'(16 * channel), sweep_frames[channel]);
      read_register(REG_BYTES + 12'(16 * channel), sweep_bytes[channel]);
      read_register(REG_DROPS + 12'(16 * channel), sweep_drops[channel]);
    end
    read_register(REG_AGED_DROPS, sweep_aged);

    // channel 0 a cycle ahead, no chain release
    sweep_plain_round('{2, 1, 1, 3}, '{0, 1, 1, 1});

    for (int round = 0; round < count; round++) begin
      arrangement = round % SWEEP_ARRANGEMENTS;
      draw = round / SWEEP_ARRANGEMENTS;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lanes[channel] = (arrangement >> (2 * (CHANNELS - 1 - channel))) % 4;
        offsets[channel] = sweep_offset(arrangement, draw, channel);
      end
      sweep_chain_round(lanes, offsets, 16, one_bank);
    end

    refusing = 0;
    failing = 0;
    foreach (sweep_names[round]) begin
      if (sweep_refused_cycles[round] != 0) begin
        refusing = refusing + 1;
      end
      if (sweep_misses[round] != "") begin
        failing = failing + 1;
        if (failing <= SWEEP_LISTED_MISSES) begin
          one_bank_miss($sformatf("offset round %0d, %s%s", round + 1, sweep_names[round],
                                  sweep_misses[round]));
        end
      end
    end
    $display("offset rounds: %0d run, %0d with a refusal, %0d with a miss", sweep_names.size(), refusing, failing);
    if (failing > SWEEP_LISTED_MISSES) begin
      one_bank_miss($sformatf("%0d more offset rounds missed", failing - SWEEP_LISTED_MISSES));
    end
  endtask

  // Every lane arrangement beside a chain release: in step with 16, 20 and
  // 24-byte fragments on bank 3 and on banks 3 and 1, and with start offsets
  // of 0 to 4 cycles on bank 3. Then the permutations of 0 to 3 and the equal
  // pointers beside ageing. A round that misses does not stop the sweep,
  // which fails once at the end.
  task automatic test_one_bank_sweep();
    int lanes [CHANNELS];
    int offsets [CHANNELS];
    int banks [CHANNELS];
    int one_bank [CHANNELS];
    int partner;
    int ageing_round;
    int refusing;
    int failing;
    int listed;
    int pick;
    logic picked [$];
    logic distinct;
    logic equal;

    if (!$value$plusargs("verilator+seed+%d", sweep_seed)) begin
      sweep_seed = seed;
    end
    void'(sweep_round_count());
    $display("sweep: seed %0d, %0d arrangements, %0d random-offset rounds each", sweep_seed, sweep_arrangements,
             sweep_random_rounds);

    // setup
    write_register(REG_MAX_FRAME, 32'd2000);
    write_register(REG_WRR_WEIGHT, 32'h01010101);
    write_register(REG_AGE_TICK, 32'h0400);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, sweep_context(channel, 3));
      prime(channel, sweep_context(channel, SWEEP_OTHER_BANK));
      for (int round = 0; round < SWEEP_AGEING_ROUNDS; round++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          prime(channel, sweep_abandoned(round, channel, bank));
        end
      end
      one_bank[channel] = 3;
    end
    prime(0, ONE_BANK_OPEN_CONTEXT);
    barrier(64);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_FRAMES + 12'(16 * channel), sweep_frames[channel]);
      read_register(REG_BYTES + 12'(16 * channel), sweep_bytes[channel]);
      read_register(REG_DROPS + 12'(16 * channel), sweep_drops[channel]);
    end
    read_register(REG_AGED_DROPS, sweep_aged);
    sent_frames.delete();
    last_beat_time.delete();

    // beside the chain release
    for (int arrangement = 0; arrangement < sweep_arrangements; arrangement++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lanes[channel] = (arrangement >> (2 * (CHANNELS - 1 - channel))) % 4;
        offsets[channel] = 0;
      end

      // in step, on one bank and on two, the pairs turning with the arrangement
      partner = 1 + arrangement % 3;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        banks[channel] = channel == 0 || channel == partner ? 3 : SWEEP_OTHER_BANK;
      end
      for (int size = 0; size < SWEEP_SIZE_COUNT; size++) begin
        sweep_chain_round(lanes, offsets, SWEEP_SIZES[size], one_bank);
        sweep_chain_round(lanes, offsets, SWEEP_SIZES[size], banks);
      end

      // random start offsets
      for (int draw = 0; draw < sweep_random_rounds; draw++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          offsets[channel] = sweep_offset(arrangement, draw, channel);
        end
        sweep_chain_round(lanes, offsets, 16, one_bank);
      end
    end

    // beside ageing: the permutations of 0 to 3 and the equal pointers
    ageing_round = 0;
    for (int arrangement = 0; arrangement < SWEEP_ARRANGEMENTS; arrangement++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lanes[channel] = (arrangement >> (2 * (CHANNELS - 1 - channel))) % 4;
      end
      distinct = 1'b1;
      equal = 1'b1;
      for (int first = 0; first < CHANNELS; first++) begin
        for (int second = first + 1; second < CHANNELS; second++) begin
          if (lanes[first] == lanes[second]) begin
            distinct = 1'b0;
          end else begin
            equal = 1'b0;
          end
        end
      end
      if (distinct || equal) begin
        sweep_ageing_round(ageing_round, lanes);
        ageing_round = ageing_round + 1;
      end
    end

    // summary
    refusing = 0;
    failing = 0;
    foreach (sweep_names[round]) begin
      picked.push_back(1'b0);
      if (sweep_refused_cycles[round] != 0) begin
        refusing = refusing + 1;
      end
      if (sweep_misses[round] != "") begin
        failing = failing + 1;
      end
    end
    $display("sweep: %0d rounds run, %0d with a refusal, %0d with a miss", sweep_names.size(), refusing, failing);
    $display("sweep: worst rounds by refused cycles (by channel), then by input rate");
    for (int rank = 0; rank < SWEEP_WORST && rank < sweep_names.size(); rank++) begin
      pick = -1;
      foreach (sweep_names[round]) begin
        if (!picked[round] && (pick < 0 || sweep_refused_cycles[round] > sweep_refused_cycles[pick]
                               || (sweep_refused_cycles[round] == sweep_refused_cycles[pick]
                                   && sweep_mbps[round] < sweep_mbps[pick]))) begin
          pick = round;
        end
      end
      picked[pick] = 1'b1;
      $display("  round %0d, %s: %0d cycles (%s), %0.0f Mb/s", pick + 1, sweep_names[pick],
               sweep_refused_cycles[pick], sweep_counts[pick], sweep_mbps[pick]);
    end
    listed = 0;
    foreach (sweep_names[round]) begin
      if (sweep_misses[round] != "" && listed < SWEEP_LISTED_MISSES) begin
        $display("miss: round %0d, %s%s", round + 1, sweep_names[round], sweep_misses[round]);
        listed = listed + 1;
      end
    end
    if (failing > listed) begin
      $display("miss: %0d more rounds", failing - listed);
    end

    // Ageing is out of the bench's accounting, so the counters start afresh.
    write_register(REG_CONTROL, 32'h1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent_count[channel] = 0;
      delivered_count[channel] = 0;
      delivered_bytes[channel] = 0;
    end
    if (failing != 0) begin
      fail($sformatf("one_bank_sweep: %0d of %0d rounds missed", failing, sweep_names.size()));
    end
    accounting = ACCOUNT_EXACT;
  endtask
