// Fragmented frames against the page pool and the reader

  localparam int POOL_OFFERED_MBPS = 7990;
  localparam int POOL_LONE_MBPS = 1000;
  localparam int POOL_MAX_FRAME = 2000;

  // A stream is one context of a channel, in fragments of one size. Its
  // first frame may be shortened to set its phase against the others.
  typedef struct packed {
    logic [1:0] channel;
    logic [9:0] context_index;
    logic [15:0] size;
    logic [15:0] fragments;
    logic [15:0] first;
  } pool_stream_t;

  pool_stream_t pool_streams [$];

  // stream index j of a channel on bank j
  function automatic int pool_context(input int channel, input int index);
    return 512 + 32 * channel + index;
  endfunction

  function automatic void add_stream(input int channel, input int index, input int size, input int fragments,
                                     input int first);
    pool_stream_t stream;
    stream.channel = 2'(channel);
    stream.context_index = 10'(pool_context(channel, index));
    stream.size = 16'(size);
    stream.fragments = 16'(fragments);
    stream.first = 16'(first);
    pool_streams.push_back(stream);
  endfunction

  // Each round every stream sends one fragment, in list order, so a
  // channel's streams take turns. Rounds go on past the last one until
  // every open frame is closed.
  task automatic pool_rounds(input int rounds);
    logic [31:0] keys [$];
    int taken [$];
    int target [$];
    pool_stream_t stream;
    int open;
    int round;
    foreach (pool_streams[index]) begin
      keys.push_back('0);
      taken.push_back(0);
      target.push_back(int'(pool_streams[index].first));
    end

    open = 0;
    round = 0;
    while (round < rounds || open != 0) begin
      foreach (pool_streams[index]) begin
        stream = pool_streams[index];
        if (round >= rounds && taken[index] == 0) begin
          continue;
        end
        if (taken[index] == 0) begin
          keys[index] = next_key(int'(stream.channel), int'(stream.context_index));
          register_frame(keys[index], int'(stream.channel), int'(stream.context_index),
                         int'(stream.size) * target[index], 1'b0, 1'b1);
          open = open + 1;
        end
        push_fragment(int'(stream.channel), int'(stream.context_index), int'(stream.size),
                      taken[index] * int'(stream.size) / 4, taken[index] + 1 == target[index], 1'b0, keys[index]);
        taken[index] = taken[index] + 1;
        if (taken[index] == target[index]) begin
          taken[index] = 0;
          target[index] = int'(stream.fragments);
          open = open - 1;
        end
      end
      round = round + 1;
    end
  endtask

  // One case: prime the streams' contexts, send the rounds at the offered
  // rate and measure the uplink over whole periods of the pattern, from a
  // quarter of the way in until before the last round is offered. Every
  // frame must arrive whole and the uplink must carry the offered rate,
  // less the 0.5% that the workload allows between its 8,040 Mb/s offered
  // and 8,000 Mb/s judged.
  task automatic pool_case(input string name, input int offered_mbps, input int active_channels, input int rounds,
                           input int period, input logic in_step);
    int sent_before [CHANNELS];
    int delivered_before [CHANNELS];
    int drops_before [CHANNELS];
    int drops_after [CHANNELS];
    int round_bytes;
    real round_cycles;
    int warm_cycles;
    int window_cycles;
    longint start_bytes;
    longint start_input;
    real start_time;
    real elapsed;
    int mbps;
    int input_mbps;
    int goal_mbps;
    int sent;
    int delivered;
    int lost;
    int drops;
    string verdict;

    write_register(REG_MAX_FRAME, POOL_MAX_FRAME);
    foreach (pool_streams[index]) begin
      prime(int'(pool_streams[index].channel), int'(pool_streams[index].context_index));
    end
    barrier(64);
    if (in_step) begin
      for (int channel = 1; channel < CHANNELS; channel++) begin
        if (lane_pointer[channel] != lane_pointer[0]) begin
          fail($sformatf("case %s: channel %0d lane pointer is not in step with channel 0", name, channel));
        end
      end
    end
    read_drops(drops_before);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent_before[channel] = sent_count[channel];
      delivered_before[channel] = delivered_count[channel];
      credit[channel] = 0.0;
    end

    // The pace is shared over the four channels, whichever of them send.
    set_pace(PACE_RATE, offered_mbps * CHANNELS / active_channels, 100, 0);
    round_bytes = 0;
    foreach (pool_streams[index]) begin
      if (pool_streams[index].channel == pool_streams[0].channel) begin
        round_bytes = round_bytes + int'(pool_streams[index].size);
      end
    end
    pool_rounds(rounds);

    // rate window
    round_cycles = real'(round_bytes) / pace_bytes;
    warm_cycles = int'(round_cycles * real'(rounds) / 4.0);
    window_cycles = int'(round_cycles * real'(period * ((rounds * 5 / 8) / period)));
    core_cycles(warm_cycles);
    start_bytes = uplink_bytes;
    start_input = input_bytes;
    start_time = $realtime;
    core_cycles(window_cycles);
    elapsed = $realtime - start_time;
    mbps = int'(real'(uplink_bytes - start_bytes) * 8.0e3 / elapsed);
    input_mbps = int'(real'(input_bytes - start_input) * 8.0e3 / elapsed);
    barrier(200);
    set_pace(PACE_FULL, 0, 100, 0);

    // figures
    read_drops(drops_after);
    sent = 0;
    delivered = 0;
    drops = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("case %s channel %0d: %0d frames sent, %0d delivered (%0d dropped), DROPS_%0d +%0d", name, channel,
               sent_count[channel] - sent_before[channel], delivered_count[channel] - delivered_before[channel],
               sent_count[channel] - sent_before[channel] - delivered_count[channel] + delivered_before[channel],
               channel, drops_after[channel] - drops_before[channel]);
      sent = sent + sent_count[channel] - sent_before[channel];
      delivered = delivered + delivered_count[channel] - delivered_before[channel];
      drops = drops + drops_after[channel] - drops_before[channel];
    end
    lost = sent - delivered;
    goal_mbps = offered_mbps * 995 / 1000;
    $display("case %s: %0d frames sent, %0d delivered, %0d dropped, DROPS +%0d", name, sent, delivered, lost, drops);
    $display("case %s: uplink %0d Mb/s, input %0d Mb/s, offered %0d Mb/s, judged from %0d Mb/s, window %0d cycles",
             name, mbps, input_mbps, offered_mbps, goal_mbps, window_cycles);

    // verdict
    verdict = "";
    if (lost != 0) begin
      verdict = $sformatf("%0d of %0d frames lost; ", lost, sent);
    end
    if (drops != lost) begin
      verdict = {verdict, $sformatf("DROPS rose by %0d for %0d frames lost; ", drops, lost)};
    end
    if (mbps < goal_mbps) begin
      verdict = {verdict, $sformatf("uplink %0d Mb/s, below %0d; ", mbps, goal_mbps)};
    end
    if (verdict != "") begin
      fail($sformatf("case %s: %s", name, verdict.substr(0, verdict.len() - 3)));
    end
    pool_streams.delete();
    accounting = ACCOUNT_EXACT;
  endtask

  // +case selects the patterns, one or a list (+case=a,b,c,d), run in turn
  task automatic test_fragment_pool();
    string list;
    string names [$];
    list = "";
    if (!$value$plusargs("case=%s", list)) begin
      fail("test=fragment_pool needs +case=a, b, c or d, or a list of them");
    end
    split_list(list, names);
    foreach (names[index]) begin
      fragment_pool_case(names[index]);
    end
  endtask

  task automatic fragment_pool_case(input string name);
    case (name)
      // Channel 1 alone sends 2,000-byte frames of 125 fragments of 16
      // bytes, 32 pages of data.
      "a": begin
        add_stream(1, 0, 16, 125, 125);
        pool_case(name, POOL_LONE_MBPS, 1, 750, 125, 1'b0);
      end

      // Four contexts a channel in 20-byte fragments, 240-byte frames a
      // quarter frame apart
      "b": begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          for (int index = 0; index < 4; index++) begin
            add_stream(channel, index, 20, 12, 12 - 3 * index);
          end
        end
        pool_case(name, POOL_OFFERED_MBPS, CHANNELS, 160, 12, 1'b1);
      end

      // Contexts A, X, B and Y in fragments of 20, 28, 20 and 28 bytes,
      // 8-fragment frames that all end in the same round
      "c": begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          for (int index = 0; index < 4; index++) begin
            add_stream(channel, index, index % 2 == 0 ? 20 : 28, 8, 8);
          end
        end
        pool_case(name, POOL_OFFERED_MBPS, CHANNELS, 136, 8, 1'b1);
      end

      // 672-byte frames of 16-byte fragments on channels 0 and 2, channel 2
      // half a frame behind, and 64-byte frames of four 16-byte fragments on
      // channels 1 and 3. The pattern repeats every two long frames.
      "d": begin
        add_stream(0, 0, 16, 42, 42);
        add_stream(1, 0, 16, 4, 4);
        add_stream(2, 0, 16, 42, 21);
        add_stream(3, 0, 16, 4, 4);
        pool_case(name, POOL_OFFERED_MBPS, CHANNELS, 1344, 84, 1'b0);
      end

      default: fail($sformatf("unknown case %s for test=fragment_pool", name));
    endcase
  endtask
