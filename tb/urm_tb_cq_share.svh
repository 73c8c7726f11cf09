// Completion queue shared by the channels

  task automatic read_drops(output int drops [CHANNELS]);
    logic [31:0] value;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_DROPS + 12'(16 * channel), value);
      drops[channel] = int'(value);
    end
  endtask

  // Sampled QUEUE_LEVEL until every channel has sent its frames
  task automatic watch_levels(output int peak [CHANNELS], output int peak_total);
    logic [31:0] levels;
    int total;
    peak_total = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      peak[channel] = 0;
    end
    while (!channels_idle()) begin
      read_register(REG_QUEUE_LEVEL, levels);
      total = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        total = total + int'(levels[8*channel +: 7]);
        if (int'(levels[8*channel +: 7]) > peak[channel]) begin
          peak[channel] = int'(levels[8*channel +: 7]);
        end
      end
      if (total > peak_total) begin
        peak_total = total;
      end
    end
  endtask

  // One channel's short frames finish while the uplink sends three long ones
  task automatic test_cq_share();
    int drops_before [CHANNELS];
    int drops_after [CHANNELS];
    int drops_round [CHANNELS];
    int sent_before [CHANNELS];
    int peak [CHANNELS];
    int peak_total;
    int running_drops;
    int stalled_total;
    int delivered_before;
    int delivered_start [CHANNELS];
    int waited;
    logic [31:0] status;
    int burst_drops;
    int burst_delivered;
    logic [31:0] levels;
    string misses;
    misses = "";

    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, 1008 + channel);
    end
    prime(0, 1012);
    barrier(64);

    // Running uplink, 8 Gb/s in, equal weights. Channel 0 finishes a
    // 64-byte frame every 20 cycles. Channels 1 to 3 each finish a
    // 2,000-byte frame, and the WRR then spends 375 cycles on them while
    // channel 0's frames wait. In the second round channel 0 starts 10
    // cycles ahead, so its frames finish at another phase.
    uplink_mode = UPLINK_READY;
    set_pace(PACE_RATE, 8000, 100, 0);
    read_drops(drops_before);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sent_before[channel] = sent_count[channel];
    end
    for (int round = 0; round < 2; round++) begin
      for (int frame = 0; frame < 50; frame++) begin
        request_fixed(0, 1008, 1, {16'd0, 16'd0, 16'd0, 16'd64}, 1'b1);
      end
      if (round == 1) begin
        core_cycles(10);
      end
      for (int channel = 1; channel < CHANNELS; channel++) begin
        request_fixed(channel, 1008 + channel, 1, {16'd0, 16'd0, 16'd0, 16'd2000}, 1'b1);
      end
      watch_levels(peak, peak_total);
      barrier(100);
      read_drops(drops_round);
      $display("round %0d: QUEUE_LEVEL peaks %0d %0d %0d %0d, total %0d (sampled), channel 0 drops so far %0d", round,
               peak[0], peak[1], peak[2], peak[3], peak_total, drops_round[0] - drops_before[0]);
      if (round == 0) begin
        $display("FIGURE cq_share_level0_peak %0d", peak[0]);
      end
    end
    read_drops(drops_after);
    running_drops = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("running uplink: channel %0d sent %0d frames, dropped %0d", channel,
               sent_count[channel] - sent_before[channel], drops_after[channel] - drops_before[channel]);
      running_drops = running_drops + drops_after[channel] - drops_before[channel];
    end
    $display("FIGURE cq_share_running_drops %0d", running_drops);
    if (running_drops != 0) begin
      misses = {misses, $sformatf(" %0d of %0d frames dropped with the uplink running;", running_drops,
                                  sent_count[0] - sent_before[0] + 3 * 2)};
    end

    // Running uplink, every channel at 2 Gb/s. Channels 1 to 3 start a
    // 2,000-byte frame together and then send 64-byte frames, and channel 0
    // joins with 64-byte frames as the long ones finish. About 75 short
    // frames finish while the uplink sends the long ones, and each must wait.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, 1004 + channel);
    end
    barrier(64);
    read_drops(drops_before);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      delivered_start[channel] = delivered_count[channel];
    end
    for (int channel = 1; channel < CHANNELS; channel++) begin
      request_fixed(channel, 1008 + channel, 1, {16'd0, 16'd0, 16'd0, 16'd2000}, 1'b1);
      for (int frame = 0; frame < 22; frame++) begin
        request_fixed(channel, 1004 + channel, 1, {16'd0, 16'd0, 16'd0, 16'd64}, 1'b1);
      end
    end
    core_cycles(620);
    for (int frame = 0; frame < 22; frame++) begin
      request_fixed(0, 1004, 1, {16'd0, 16'd0, 16'd0, 16'd64}, 1'b1);
    end
    watch_levels(peak, peak_total);
    barrier(100);
    read_drops(drops_after);
    burst_drops = 0;
    burst_delivered = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      burst_drops = burst_drops + drops_after[channel] - drops_before[channel];
      burst_delivered = burst_delivered + delivered_count[channel] - delivered_start[channel];
    end
    $display("long frames then short ones: %0d of %0d frames delivered, %0d dropped, QUEUE_LEVEL total %0d (sampled)",
             burst_delivered, 3 + 4 * 22, burst_drops, peak_total);
    $display("FIGURE cq_share_burst_drops %0d", burst_drops);
    if (burst_drops != 0 || burst_delivered != 3 + 4 * 22) begin
      misses = {misses, $sformatf(" %0d of %0d frames delivered and %0d dropped behind three long frames;",
                                  burst_delivered, 3 + 4 * 22, burst_drops)};
    end

    // Stalled uplink, one channel. Its frames wait until the pool runs
    // out, and the intake then truncates the rest.
    uplink_mode = UPLINK_STALLED;
    set_pace(PACE_FULL, 0, 100, 2);
    read_drops(drops_before);
    delivered_before = delivered_count[0];
    for (int frame = 0; frame < 140; frame++) begin
      request_fixed(0, 1012, 1, {16'd0, 16'd0, 16'd0, 16'd64}, 1'b0);
    end
    barrier(200);
    read_register(REG_QUEUE_LEVEL, levels);
    read_register(REG_STATUS, status);
    uplink_mode = UPLINK_READY;
    barrier(100);
    read_drops(drops_after);
    waited = delivered_count[0] - delivered_before;
    $display("stalled, channel 0 alone: QUEUE_LEVEL %08h, free pages %0d, %0d of 140 frames delivered after the stall, %0d dropped",
             levels, status[7:0], waited, drops_after[0] - drops_before[0]);
    $display("FIGURE cq_share_one_channel_level %0d", levels[6:0]);
    if (status[7:0] != 8'd0 || drops_after[0] == drops_before[0] || waited + drops_after[0] - drops_before[0] != 140
        || levels[31:7] != '0 || int'(levels[6:0]) > waited || int'(levels[6:0]) + READER_HOLD < waited) begin
      misses = {misses, $sformatf(" QUEUE_LEVEL %08h, free pages %0d, %0d frames delivered and %0d dropped with channel 0 alone behind a stalled uplink;",
                                  levels, status[7:0], waited, drops_after[0] - drops_before[0])};
    end

    // Stalled uplink, uneven load. Every frame fits in the pool, so every
    // frame waits whatever the split between the channels.
    uplink_mode = UPLINK_STALLED;
    read_drops(drops_before);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      delivered_start[channel] = delivered_count[channel];
    end
    for (int frame = 0; frame < 24; frame++) begin
      request_fixed(0, 1008, 1, {16'd0, 16'd0, 16'd0, 16'd64}, 1'b1);
      if (frame % 2 == 0) begin
        request_fixed(1, 1009, 1, {16'd0, 16'd0, 16'd0, 16'd48}, 1'b1);
      end
      if (frame % 4 == 0) begin
        request_fixed(3, 1011, 1, {16'd0, 16'd0, 16'd0, 16'd100}, 1'b1);
      end
    end
    barrier(200);
    read_register(REG_QUEUE_LEVEL, levels);
    stalled_total = int'(levels[6:0]) + int'(levels[14:8]) + int'(levels[22:16]) + int'(levels[30:24]);
    uplink_mode = UPLINK_READY;
    barrier(100);
    read_drops(drops_after);
    waited = 0;
    burst_drops = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      waited = waited + delivered_count[channel] - delivered_start[channel];
      burst_drops = burst_drops + drops_after[channel] - drops_before[channel];
    end
    $display("stalled, uneven load: QUEUE_LEVEL %08h, %0d frames waiting, %0d of 42 delivered after the stall, %0d dropped",
             levels, stalled_total, waited, burst_drops);
    $display("FIGURE cq_share_stalled_total %0d", stalled_total);
    if (waited != 42 || burst_drops != 0 || levels[23:16] != 8'd0 || stalled_total + READER_HOLD < 42) begin
      misses = {misses, $sformatf(" QUEUE_LEVEL %08h, %0d of 42 frames delivered and %0d dropped with an uneven load behind a stalled uplink;",
                                  levels, waited, burst_drops)};
    end

    // Every channel finishes a frame in the same cycle, on four banks. The LF
    // slot orders the four pushes.
    uplink_mode = UPLINK_READY;
    set_pace(PACE_FULL, 0, 100, 0);
    read_drops(drops_before);
    $display("aligned frames on four banks from %0.1f ns", $realtime);
    for (int round = 0; round < 24; round++) begin
      channel_hold = '1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_fixed(channel, 1008 + channel, 1, {16'd0, 16'd0, 16'd0, 16'(16 + 16 * (round % 4))},
                      1'b1);
      end
      drain_requests();
      @(posedge core_clock);
      channel_hold = '0;
      core_cycles(12 + round % 5);
    end
    barrier(100);

    read_drops(drops_after);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (drops_after[channel] != drops_before[channel]) begin
        misses = {misses, $sformatf(" channel %0d dropped %0d aligned frames;", channel,
                                    drops_after[channel] - drops_before[channel])};
      end
    end

    // Channel 0 alone, with the reader full and the MAC taking about as many
    // beats as frames arrive, so the channel's list hovers around one frame
    // and its only frame is now and then popped as the next one is pushed.
    $display("channel 0 alone behind a full reader from %0.1f ns", $realtime);
    set_pace(PACE_FULL, 0, 100, 6);
    for (int round = 0; round < 8; round++) begin
      uplink_mode = UPLINK_STALLED;
      for (int frame = 0; frame < 13; frame++) begin
        request_fixed(0, 1008, 1, {16'd0, 16'd0, 16'd0, 16'd16}, 1'b0);
      end
      barrier(60);
      uplink_mode = UPLINK_RANDOM;
      uplink_percent = 10;
      for (int frame = 0; frame < 24; frame++) begin
        request_fixed(0, 1008, 1, {16'd0, 16'd0, 16'd0, 16'd16}, 1'b0);
      end
      barrier(0);
      uplink_mode = UPLINK_READY;
      barrier(20);
    end

    if (misses != "") begin
      fail({"completion queue:", misses});
    end
    accounting = ACCOUNT_EXACT;
  endtask
