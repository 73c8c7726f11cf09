// Register writes across a reset of one domain

  // Channel 3 carries only the frames sent here, so its counters show every
  // clear. Channels 0 to 2 carry the background traffic.
  localparam int WITNESS_CHANNEL = 3;
  localparam int WITNESS_CONTEXT = 990;

  int witness_frames = 0;
  int witness_bytes = 0;
  int witness_drops = 0;

  task automatic expect_witness(input string what);
    logic [31:0] frames;
    logic [31:0] bytes;
    logic [31:0] drops;
    read_register(REG_FRAMES + 12'(16 * WITNESS_CHANNEL), frames);
    read_register(REG_BYTES + 12'(16 * WITNESS_CHANNEL), bytes);
    read_register(REG_DROPS + 12'(16 * WITNESS_CHANNEL), drops);
    $display("%0.1f ns: %s: FRAMES_3 %0d BYTES_3 %0d DROPS_3 %0d", $realtime, what, frames, bytes, drops);
    if (int'(frames) != witness_frames || int'(bytes) != witness_bytes || int'(drops) != witness_drops) begin
      fail($sformatf("%s: FRAMES_3 %0d BYTES_3 %0d DROPS_3 %0d, expected %0d %0d %0d", what, frames, bytes, drops,
                     witness_frames, witness_bytes, witness_drops));
    end
  endtask

  function automatic void witness_counts_cleared();
    witness_frames = 0;
    witness_bytes = 0;
    witness_drops = 0;
  endfunction

  // Frames of one size on the witness context, then a wait until the last
  // has left on the uplink or, when they are dropped, until the channel is idle
  task automatic witness_send(input int count, input int size, input logic dropped);
    int target;
    int wait_cycles;
    logic [3:0][15:0] sizes;
    sizes = size > 1024 ? {16'd0, 16'd0, 16'(size - 1024), 16'd1024} : {16'd0, 16'd0, 16'd0, 16'(size)};
    target = delivered_total[WITNESS_CHANNEL] + (dropped ? 0 : count);
    for (int frame = 0; frame < count; frame++) begin
      request_fixed(WITNESS_CHANNEL, WITNESS_CONTEXT, size > 1024 ? 2 : 1, sizes, !dropped);
    end
    drain_requests();
    wait_cycles = 0;
    while ((loaded[WITNESS_CHANNEL] || channel_queue[WITNESS_CHANNEL].size() > 0
            || delivered_total[WITNESS_CHANNEL] < target) && wait_cycles < 20000) begin
      @(posedge core_clock);
      wait_cycles = wait_cycles + 1;
    end
    if (wait_cycles >= 20000) begin
      fail($sformatf("witness frames of %0d bytes not through after %0d cycles", size, wait_cycles));
    end
    core_cycles(100);
    if (dropped) begin
      witness_drops = witness_drops + count;
    end else begin
      witness_frames = witness_frames + count;
      witness_bytes = witness_bytes + count * size;
    end
  endtask

  task automatic clear_counters(input string what);
    write_register(REG_CONTROL, 32'h1);
    witness_counts_cleared();
    expect_witness(what);
  endtask

  task automatic busy_traffic(input int frames, input int largest, input logic must_deliver);
    for (int frame = 0; frame < frames; frame++) begin
      for (int channel = 0; channel < WITNESS_CHANNEL; channel++) begin
        request_random(channel, 700 + 8 * channel + frame % 4, 64, largest, 4, 1'b0, must_deliver);
      end
    end
  endtask

  // A clear taken, then rst_cfg_n part of a clk_cfg cycle later. The reset
  // drops the write response, but the clear was made and must act once.
  task automatic clear_then_cfg_reset(input real delay_cycles);
    logic [31:0] data;
    write_address = REG_CONTROL;
    write_data = 32'h1;
    write_strobe = 4'h1;
    write_requests = write_requests + 1;
    wait (write_phase == 2);
    #(core_period * delay_cycles);
    rst_cfg_n = 1'b0;
    $display("%0.1f ns: rst_cfg_n asserted %0.2f clk_core cycles after a clear was taken", $realtime, delay_cycles);
    write_completions = write_requests;
    write_phase = 0;
    repeat (3) @(posedge cfg_clock);
    #(core_period * 0.3);
    rst_cfg_n = 1'b1;
    witness_counts_cleared();
    expect_witness($sformatf("clear taken %0.2f clk_core cycles before rst_cfg_n", delay_cycles));
    read_register(REG_MAX_FRAME, data);
    if (data != 32'd2000) begin
      fail($sformatf("MAX_FRAME reads %0d after rst_cfg_n", data));
    end
  endtask

  task automatic test_reset_writes();
    logic [31:0] data;
    longint release_mark;

    // The sign-off bench takes at most twelve runs, so this run starts with
    // the steps of test=reset_cfg and their own accounting.
    test_reset_cfg();
    check_accounting();
    accounting = ACCOUNT_NONE;

    // A fragment cut by a core reset goes on with a tuser of its own
    scramble_tuser = 1'b0;

    write_register(REG_MAX_FRAME, 3000);
    write_register(REG_WRR_WEIGHT, 32'h02030405);
    write_register(REG_AGE_TICK, 32'h0800);
    for (int channel = 0; channel < WITNESS_CHANNEL; channel++) begin
      for (int index = 0; index < 4; index++) begin
        prime(channel, 700 + 8 * channel + index);
      end
    end
    witness_send(1, 16, 1'b1);
    barrier(64);

    // three clears, each acting exactly once
    clear_counters("after clear 1");
    witness_send(1, 2500, 1'b0);
    for (int round = 2; round <= 3; round++) begin
      witness_send(round, 64, 1'b0);
      expect_witness($sformatf("before clear %0d", round));
      clear_counters($sformatf("after clear %0d", round));
    end
    witness_send(2, 64, 1'b0);
    expect_witness("two frames after the third clear");

    // rst_cfg_n alone in mid-traffic. A clear and a read of FRAMES_3 wait
    // through the reset and are taken at the first edge allowed. The read
    // still returns the old count.
    set_pace(PACE_RANDOM, 0, 70, 0);
    uplink_mode = UPLINK_RANDOM;
    uplink_percent = 80;
    busy_traffic(10, 1500, 1'b1);
    core_cycles(600);
    @(posedge cfg_clock);
    #(core_period * 0.6);
    rst_cfg_n = 1'b0;
    write_address = REG_CONTROL;
    write_data = 32'h1;
    write_strobe = 4'h1;
    write_requests = write_requests + 1;
    read_address = REG_FRAMES + 12'(16 * WITNESS_CHANNEL);
    read_requests = read_requests + 1;
    repeat (4) @(posedge cfg_clock);
    #(core_period * 0.3);
    rst_cfg_n = 1'b1;
    wait (write_completions == write_requests && read_completions == read_requests);
    if (write_taken_cycle - cfg_release_cycle != CFG_FIRST_EDGE
        || read_taken_cycle - cfg_release_cycle != CFG_FIRST_EDGE) begin
      fail($sformatf("clear and read taken at edges %0d and %0d after rst_cfg_n rose, expected %0d",
                     write_taken_cycle - cfg_release_cycle, read_taken_cycle - cfg_release_cycle, CFG_FIRST_EDGE));
    end
    if (int'(read_data) != witness_frames) begin
      fail($sformatf("FRAMES_3 read at the clear's edge after rst_cfg_n returns %0d, expected %0d", read_data,
                     witness_frames));
    end
    witness_counts_cleared();
    expect_witness("clear taken at the first edge after rst_cfg_n");
    expect_register(REG_MAX_FRAME, 32'd2000, 32'hFFFFFFFF, "MAX_FRAME after rst_cfg_n");
    expect_register(REG_WRR_WEIGHT, 32'h01010101, 32'hFFFFFFFF, "WRR_WEIGHT after rst_cfg_n");
    expect_register(REG_AGE_TICK, 32'h0400, 32'hFFFFFFFF, "AGE_TICK after rst_cfg_n");
    witness_send(3, 64, 1'b0);
    expect_witness("three frames after the clear");

    // clears cut by rst_cfg_n before and between the two clk_core edges
    // that sample them
    clear_then_cfg_reset(0.5);
    witness_send(1, 64, 1'b0);
    expect_witness("one frame after the first cut clear");
    clear_then_cfg_reset(1.5);
    witness_send(2, 64, 1'b0);
    expect_witness("two frames after the second cut clear");
    barrier(100);

    // the core sees MAX_FRAME at its reset value
    witness_send(1, 2500, 1'b1);
    expect_witness("2,500-byte frame over the reset MAX_FRAME");

    // rst_core_n alone in mid-traffic. Configuration stays, counters read 0
    // in the reset, and a clear and a read are taken at the first clk_cfg
    // edge after the release.
    write_register(REG_MAX_FRAME, 1800);
    write_register(REG_WRR_WEIGHT, 32'h04030201);
    write_register(REG_AGE_TICK, 32'h0900);
    busy_traffic(10, 1200, 1'b0);
    core_cycles(500);
    @(posedge cfg_clock);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
    witness_counts_cleared();
    core_cycles(4);
    expect_witness("in rst_core_n");
    expect_register(REG_STATUS, 32'h0, 32'h300, "STATUS in rst_core_n");
    @(posedge cfg_clock);
    #(1.0);
    write_address = REG_CONTROL;
    write_data = 32'h1;
    write_strobe = 4'h1;
    write_requests = write_requests + 1;
    read_address = REG_MAX_FRAME;
    read_requests = read_requests + 1;
    @(posedge cfg_clock);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    release_mark = cfg_cycle;
    wait (write_completions == write_requests && read_completions == read_requests);
    if (write_taken_cycle != release_mark + 1 || read_taken_cycle != release_mark + 1) begin
      fail($sformatf("clear and read taken at clk_cfg edges %0d and %0d after rst_core_n rose, expected 1",
                     write_taken_cycle - release_mark, read_taken_cycle - release_mark));
    end
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data != 32'd1800) begin
      fail($sformatf("first accesses after rst_core_n: clear answered %0d, MAX_FRAME read %0d answered %0d",
                     write_response, read_data, read_response));
    end
    expect_register(REG_WRR_WEIGHT, 32'h04030201, 32'hFFFFFFFF, "WRR_WEIGHT after rst_core_n");
    expect_register(REG_AGE_TICK, 32'h0900, 32'hFFFFFFFF, "AGE_TICK after rst_core_n");
    witness_send(1, 16, 1'b1);
    witness_send(2, 64, 1'b0);
    witness_send(1, 1900, 1'b1);
    witness_send(1, 1700, 1'b0);
    expect_witness("after rst_core_n, with a frame over MAX_FRAME");

    // two writes during a core reset: the new MAX_FRAME applies after it,
    // and the clear acts on nothing that comes later
    busy_traffic(10, 1200, 1'b0);
    core_cycles(400);
    #(core_period * 0.61);
    rst_core_n = 1'b0;
    witness_counts_cleared();
    write_register(REG_MAX_FRAME, 1600);
    write_register(REG_CONTROL, 32'h1);
    expect_witness("two writes in rst_core_n");
    core_cycles(3);
    #(core_period * 0.45);
    rst_core_n = 1'b1;
    expect_register(REG_MAX_FRAME, 32'd1600, 32'hFFFFFFFF, "MAX_FRAME written in rst_core_n");
    witness_send(1, 16, 1'b1);
    witness_send(2, 64, 1'b0);
    witness_send(1, 1700, 1'b1);
    witness_send(1, 64, 1'b0);
    expect_witness("after the writes in rst_core_n");

    uplink_mode = UPLINK_READY;
    busy_traffic(4, 400, 1'b1);
    barrier(200);
    accounting = ACCOUNT_EXACT;
  endtask
