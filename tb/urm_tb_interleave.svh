  // Reader rate on interleaved 20-byte fragments

  localparam int INTERLEAVE_CONTEXTS = 4;
  localparam int INTERLEAVE_FRAGMENT = 20;
  localparam int INTERLEAVE_ROUNDS = 240;
  localparam int INTERLEAVE_INPUT_MBPS = 8040;
  localparam int INTERLEAVE_GOAL_MBPS = 8000;

  // cycles with a beat held back, for the window
  longint interleave_held_cycles = 0;

  always @(posedge core_clock) begin : interleave_counts
    if ((s_tvalid & ~s_tready) != '0) begin
      interleave_held_cycles = interleave_held_cycles + 1;
    end
  end

  // Context j of a channel is on bank j, so the four banks share the load.
  // Context 4 carries the lead-in.
  function automatic int interleave_context(input int channel, input int index);
    return 400 + 32 * channel + index;
  endfunction

  // Every channel sends one 20-byte fragment of each of its four contexts in
  // turn, so each fragment flushes the page that the one before it held, a
  // context's fragments always start in the same lane and hold two of their
  // five words there. A frame is frame_fragments fragments. With stagger,
  // the first frames are shortened so that each quarter period one context
  // of every channel ends a frame, all crowded in the same lane, and the
  // reader gets them back to back. With apart, channel c first sends a
  // one-fragment frame that moves its lane pointer to c. The one-word ends
  // of the channels' fragments then reach the page writer in different lanes
  // and can share a cycle however the channels line up in time.
  task automatic interleave_pattern(input string name, input int frame_fragments, input logic stagger,
                                    input logic apart, output int mbps, output int input_mbps);
    logic [31:0] keys [CHANNELS][INTERLEAVE_CONTEXTS];
    int taken [CHANNELS][INTERLEAVE_CONTEXTS];
    int target [CHANNELS][INTERLEAVE_CONTEXTS];
    logic [CHANNELS-1:0][INTERLEAVE_CONTEXTS-1:0] open;
    int context_index;
    int round;
    real round_cycles;
    int warm_cycles;
    int window_cycles;
    longint start_bytes;
    longint start_input;
    longint start_held;
    logic [31:0] drops;
    int total_drops;
    int lead_words;
    int quarter;
    real start_time;
    real elapsed;

    // Context j of channel c is crowded in lane c + j with apart, else in
    // lane j, counted from channel 0's pointer, and it ends its first frame
    // in that quarter.
    open = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lead_words = 4 + (channel - lane_pointer[channel] + 4) % 4;
      if (apart) begin
        push_frame(channel, interleave_context(channel, 4), 4 * lead_words, 1, 0, -1, 1'b1);
      end else if (lane_pointer[channel] != lane_pointer[0]) begin
        fail($sformatf("channel %0d lane pointer is not in step with channel 0", channel));
      end
      for (int index = 0; index < INTERLEAVE_CONTEXTS; index++) begin
        quarter = apart ? (channel + index) % 4 : index;
        taken[channel][index] = 0;
        target[channel][index] = frame_fragments - (stagger ? quarter * frame_fragments / 4 : 0);
      end
    end

    // Earlier tests leave the pacing credit in debt, which would hold the
    // channels back into the window.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      credit[channel] = 0.0;
    end

    // Rounds go on past the last one until every open frame is closed.
    round = 0;
    while (round < INTERLEAVE_ROUNDS || open != '0) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int index = 0; index < INTERLEAVE_CONTEXTS; index++) begin
          if (round >= INTERLEAVE_ROUNDS && !open[channel][index]) begin
            continue;
          end
          context_index = interleave_context(channel, index);
          if (!open[channel][index]) begin
            keys[channel][index] = next_key(channel, context_index);
            register_frame(keys[channel][index], channel, context_index,
                           INTERLEAVE_FRAGMENT * target[channel][index], 1'b0, 1'b1);
            open[channel][index] = 1'b1;
          end
          push_fragment(channel, context_index, INTERLEAVE_FRAGMENT, taken[channel][index] * INTERLEAVE_FRAGMENT / 4,
                        taken[channel][index] + 1 == target[channel][index], 1'b0, keys[channel][index]);
          taken[channel][index] = taken[channel][index] + 1;
          if (taken[channel][index] == target[channel][index]) begin
            open[channel][index] = 1'b0;
            taken[channel][index] = 0;
            target[channel][index] = frame_fragments;
          end
        end
      end
      round = round + 1;
    end

    // The window is a whole number of periods of frame_fragments rounds,
    // starting after the first quarter of the pattern and ending before its
    // regular part does, so that it sees the same mix of frames as the input.
    round_cycles = real'(CHANNELS * INTERLEAVE_CONTEXTS * INTERLEAVE_FRAGMENT) / (pace_bytes * real'(CHANNELS));
    warm_cycles = int'(round_cycles * real'(INTERLEAVE_ROUNDS) / 4.0);
    window_cycles = int'(round_cycles * real'(frame_fragments
                                               * ((INTERLEAVE_ROUNDS * 5 / 8) / frame_fragments)));
    core_cycles(warm_cycles);
    start_bytes = uplink_bytes;
    start_input = input_bytes;
    start_held = interleave_held_cycles;
    start_time = $realtime;
    core_cycles(window_cycles);
    elapsed = $realtime - start_time;
    mbps = int'(real'(uplink_bytes - start_bytes) * 8.0e3 / elapsed);
    input_mbps = int'(real'(input_bytes - start_input) * 8.0e3 / elapsed);
    $display("interleave %s: %0d-fragment frames, staggered %b, apart %b, %0d bytes in %0d cycles, %0d Mb/s",
             name, frame_fragments, stagger, apart, uplink_bytes - start_bytes, window_cycles, mbps);
    $display("interleave %s: input %0d Mb/s, a beat held back in %0d cycles", name, input_mbps,
             interleave_held_cycles - start_held);
    barrier(200);

    total_drops = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_DROPS + 12'(16 * channel), drops);
      total_drops = total_drops + int'(drops);
    end
    $display("interleave %s: DROPS %0d on all channels so far", name, total_drops);
  endtask

  // Every pattern must drop nothing and reach 8,000 Mb/s. The in-step one
  // must also carry 95% of what it took in over the window, a check from the
  // time when the page writer held its input to 6.2 Gb/s. Its figure is the
  // input rate, and interleave_mbps is the slowest of the other two.
  task automatic test_interleave();
    int mbps;
    int input_mbps;
    int slowest;
    string slow_patterns;

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index <= INTERLEAVE_CONTEXTS; index++) begin
        prime(channel, interleave_context(channel, index));
      end
    end
    barrier(64);

    set_pace(PACE_RATE, INTERLEAVE_INPUT_MBPS, 100, 0);
    slow_patterns = "";
    for (int pattern = 0; pattern < 3; pattern++) begin
      case (pattern)
        0: interleave_pattern("in step", 4, 1'b0, 1'b0, mbps, input_mbps);
        1: interleave_pattern("apart", 4, 1'b1, 1'b1, mbps, input_mbps);
        default: interleave_pattern("worst", 10, 1'b1, 1'b1, mbps, input_mbps);
      endcase
      if (pattern == 0) begin
        $display("FIGURE interleave_in_step_input_mbps %0d", input_mbps);
        if (mbps * 100 < input_mbps * 95) begin
          slow_patterns = {slow_patterns, $sformatf(" %0d Mb/s of %0d taken in (pattern 0)", mbps, input_mbps)};
        end
        if (mbps < INTERLEAVE_GOAL_MBPS) begin
          slow_patterns = {slow_patterns, $sformatf(" %0d Mb/s (pattern 0)", mbps)};
        end
        continue;
      end
      if (pattern == 1 || mbps < slowest) begin
        slowest = mbps;
      end
      if (mbps < INTERLEAVE_GOAL_MBPS) begin
        slow_patterns = {slow_patterns, $sformatf(" %0d Mb/s (pattern %0d)", mbps, pattern)};
      end
    end
    set_pace(PACE_FULL, 0, 100, 0);

    // drops are judged before the rates
    $display("FIGURE interleave_mbps %0d", slowest);
    check_accounting();
    if (slow_patterns != "") begin
      fail($sformatf("uplink carried%s on interleaved fragments offered at %0d Mb/s, below %0d", slow_patterns,
                     INTERLEAVE_INPUT_MBPS, INTERLEAVE_GOAL_MBPS));
    end
  endtask
