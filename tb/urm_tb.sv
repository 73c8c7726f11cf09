// Top-level testbench of the URM block
`timescale 1ns / 1ps

`include "urm_tb_pkg.svh"

module urm_tb;
  import urm_tb_pkg::*;

  localparam int SCRIPT_SIZE = 65536;
  localparam int EXPECTED_SIZE = 16384;
  localparam int STUCK_LIMIT = 128;
  localparam int UPLINK_IDLE_CYCLES = 48;
  localparam real RESET_GRACE_NS = 10.0 * 12.8;
  localparam int UPLINK_GOAL_MBPS = 8000;

  // run options
  string test_name = "workload";
  string second_test = "";
  string cases_dir = "tests/cases";
  int unsigned seed = 1;
  real core_period = 12.86;
  real watchdog_us = 400.0;
  logic options_ready = 1'b0;
  logic trace_uplink = 1'b0;

  // clocks
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_up = 1'b0;
  logic scan_clk = 1'b0;

  // clk_cfg toggles on every clk_core rising edge, in the same process, so
  // that both edges fall in the same time step as they do in silicon.
  initial begin : core_and_cfg_clocks
    wait (options_ready);
    forever begin
      #(core_period / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : up_source
    #3.7;
    forever begin
      clk_up = ~clk_up;
      #6.4;
    end
  end

  initial begin : scan_clock
    forever begin
      #25.0;
      scan_clk = ~scan_clk;
    end
  end

  // The bench runs on the clocks that the block's own muxes select, so that
  // it keeps working in test mode.
  logic test_mode = 1'b0;
  wire core_clock = test_mode ? scan_clk : clk_core;
  wire cfg_clock = test_mode ? scan_clk : clk_cfg;
  wire up_clock = test_mode ? scan_clk : clk_up;

  // Resets start high and fall at 1 ns, so that the asynchronous reset acts
  // on an edge of its own before any clock edge or check.
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic rst_up_n = 1'b1;

  initial begin : reset_assertion
    #1.0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_up_n = 1'b0;
  end

  // channel ports
  logic [CHANNELS-1:0] s_tvalid = '0;
  logic [CHANNELS-1:0] s_tready;
  logic [31:0] s_tdata [CHANNELS];
  logic [3:0] s_tkeep [CHANNELS];
  logic [CHANNELS-1:0] s_tlast = '0;
  logic [11:0] s_tuser [CHANNELS];

  // uplink
  logic m_tvalid;
  logic m_tready = 1'b0;
  logic [127:0] m_tdata;
  logic [15:0] m_tkeep;
  logic m_tlast;
  logic [12:0] m_tuser;

  // registers
  logic awvalid = 1'b0;
  logic awready;
  logic [11:0] awaddr = '0;
  logic wvalid = 1'b0;
  logic wready;
  logic [31:0] wdata = '0;
  logic [3:0] wstrb = '0;
  logic bvalid;
  logic bready = 1'b1;
  logic previous_bvalid_seen = 1'b0;
  logic [1:0] bresp;
  logic arvalid = 1'b0;
  logic arready;
  logic [11:0] araddr = '0;
  logic rvalid;
  logic rready = 1'b1;
  logic previous_rvalid_seen = 1'b0;
  logic [31:0] rdata;
  logic [1:0] rresp;

  // scan
  logic [7:0] scan_out;

  initial begin : port_defaults
    for (int channel = 0; channel < CHANNELS; channel++) begin
      s_tdata[channel] = '0;
      s_tkeep[channel] = '0;
      s_tuser[channel] = '0;
    end
  end

  urm dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_up(clk_up),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_up_n(rst_up_n),
    .s0_axis_tvalid(s_tvalid[0]),
    .s0_axis_tready(s_tready[0]),
    .s0_axis_tdata(s_tdata[0]),
    .s0_axis_tkeep(s_tkeep[0]),
    .s0_axis_tlast(s_tlast[0]),
    .s0_axis_tuser(s_tuser[0]),
    .s1_axis_tvalid(s_tvalid[1]),
    .s1_axis_tready(s_tready[1]),
    .s1_axis_tdata(s_tdata[1]),
    .s1_axis_tkeep(s_tkeep[1]),
    .s1_axis_tlast(s_tlast[1]),
    .s1_axis_tuser(s_tuser[1]),
    .s2_axis_tvalid(s_tvalid[2]),
    .s2_axis_tready(s_tready[2]),
    .s2_axis_tdata(s_tdata[2]),
    .s2_axis_tkeep(s_tkeep[2]),
    .s2_axis_tlast(s_tlast[2]),
    .s2_axis_tuser(s_tuser[2]),
    .s3_axis_tvalid(s_tvalid[3]),
    .s3_axis_tready(s_tready[3]),
    .s3_axis_tdata(s_tdata[3]),
    .s3_axis_tkeep(s_tkeep[3]),
    .s3_axis_tlast(s_tlast[3]),
    .s3_axis_tuser(s_tuser[3]),
    .m_axis_tvalid(m_tvalid),
    .m_axis_tready(m_tready),
    .m_axis_tdata(m_tdata),
    .m_axis_tkeep(m_tkeep),
    .m_axis_tlast(m_tlast),
    .m_axis_tuser(m_tuser),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_awaddr(awaddr),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(wstrb),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_bresp(bresp),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_araddr(araddr),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(test_mode)
  );

  // Failure

  // $finish ends the run at the end of the time step, so only the first failure is reported
  logic failed = 1'b0;

  function automatic void fail(input string message);
    if (!failed) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end
    failed = 1'b1;
    $finish;
  endfunction

  initial begin : watchdog
    wait (options_ready);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
  end

  function automatic int unsigned main_random(input int unsigned range);
    return $urandom % range;
  endfunction

  // Reset bookkeeping. A core reset starts a new epoch: counters restart and
  // the first frame of every context must be dropped.

  int core_reset_count = 0;
  real core_reset_time = -1.0e9;
  int up_release_count = 0;

  always @(negedge rst_core_n) begin
    core_reset_count = core_reset_count + 1;
    core_reset_time = $realtime;
  end

  always @(posedge rst_up_n) begin
    up_release_count = up_release_count + 1;
  end

  function automatic int first_edge(input int functional_edge);
    return test_mode ? functional_edge - BYPASSED_EDGES : functional_edge;
  endfunction

  // Channel drivers

  // a frame as a test asks for it
  typedef struct packed {
    logic [1:0] channel;
    logic [9:0] context_index;
    logic [15:0] smallest;
    logic [15:0] largest;
    logic [3:0] fragments;
    logic [2:0] fixed_count;
    logic [3:0][15:0] fixed_sizes;
    logic errored;
    logic must_deliver;
  } frame_request_t;

  frame_request_t frame_requests [$];

  fragment_t channel_queue [CHANNELS][$];
  fragment_t current [CHANNELS];
  logic [CHANNELS-1:0] loaded = '0;
  logic [CHANNELS-1:0] channel_hold = '0;
  int beat_index [CHANNELS];
  int gap_left [CHANNELS];
  int stuck_cycles [CHANNELS];
  real credit [CHANNELS];
  longint input_bytes = 0;
  longint refused_beats = 0;

  int pace_mode = PACE_FULL;
  real pace_bytes = 0.0;
  int pace_percent = 100;
  int pace_gap = 0;
  logic scramble_tuser = 1'b0;

  longint core_cycle = 0;
  longint release_cycle = 0;
  longint first_ready_cycle = -1;
  longint burst_start_cycle = -1;
  longint first_stall_cycle = -1;
  int first_stall_channel = 0;
  logic core_reset_seen = 1'b1;
  int driver_epoch = 0;

  // self-checked frames
  sent_frame_t sent_frames [logic [31:0]];
  real last_beat_time [logic [31:0]];
  logic stale [1024];
  int sent_count [CHANNELS];
  logic check_generated = 1'b0;

  initial begin : driver_defaults
    for (int channel = 0; channel < CHANNELS; channel++) begin
      beat_index[channel] = 0;
      gap_left[channel] = 0;
      stuck_cycles[channel] = 0;
      credit[channel] = 0.0;
      sent_count[channel] = 0;
    end
    for (int index = 0; index < 1024; index++) begin
      stale[index] = 1'b1;
    end
    lanes_reset();
  end

  // Each channel's lane pointer, followed fragment by fragment as the
  // intake keeps it. A fresh page starts at the pointer, and a fragment that
  // continues its channel's held page goes on where the channel's last
  // fragment stopped, so the pointer moves on by every fragment's words. A
  // fragment that brings back a parked page moves the pointer to that
  // page's next position, which the model does not follow, because whether
  // a page was kept can depend on timing. The tests that set lanes from the
  // model therefore bring back no parked page before they do.
  int lane_pointer [CHANNELS];

  function automatic void lanes_reset();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lane_pointer[channel] = 0;
    end
  endfunction

  function automatic void lanes_fragment_taken(input int channel, input fragment_t fragment);
    lane_pointer[channel] = (lane_pointer[channel] + fragment_beats(fragment)) % 4;
  endfunction

  // A fragment's last beat was taken
  function automatic void fragment_taken(input int channel, input fragment_t fragment);
    sent_frame_t entry;
    int context_index;
    if (!check_generated || !fragment.tuser[10] || !sent_frames.exists(fragment.key)) begin
      return;
    end
    context_index = int'(fragment.tuser[9:0]);
    entry = sent_frames[fragment.key];
    entry.last_sent = 1'b1;
    entry.epoch = 16'(driver_epoch);
    if (stale[context_index]) begin
      entry.must_drop = 1'b1;
      stale[context_index] = 1'b0;
    end
    sent_frames[fragment.key] = entry;
    last_beat_time[fragment.key] = $realtime;
    sent_count[channel] = sent_count[channel] + 1;
  endfunction

  function automatic logic pace_allows(input int channel);
    case (pace_mode)
      PACE_RATE: return credit[channel] >= 0.0;
      PACE_RANDOM: return ($urandom % 100) < pace_percent;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge core_clock) begin : channel_drivers
    logic accepted;
    logic present;
    fragment_t fragment;
    int beats;

    core_cycle = core_cycle + 1;

    // epoch change after a core reset
    if (driver_epoch != core_reset_count) begin
      driver_epoch = core_reset_count;
      for (int index = 0; index < 1024; index++) begin
        stale[index] = 1'b1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sent_count[channel] = 0;
      end
      lanes_reset();
    end

    // no port takes data in reset or during the context sweep
    if (!rst_core_n) begin
      core_reset_seen = 1'b1;
      first_ready_cycle = -1;
      if (s_tready != '0) begin
        fail($sformatf("tready %b while rst_core_n is low", s_tready));
      end
    end else if (core_reset_seen) begin
      core_reset_seen = 1'b0;
      release_cycle = core_cycle;
      first_ready_cycle = -1;
    end
    // every channel takes its first beat at a fixed edge after the release
    if (rst_core_n && first_ready_cycle < 0) begin
      if (s_tready != '0) begin
        first_ready_cycle = core_cycle;
      end
      if ((s_tready != '0 || core_cycle - release_cycle + 1 >= first_edge(CORE_FIRST_EDGE))
          && (s_tready != '1 || core_cycle - release_cycle + 1 != first_edge(CORE_FIRST_EDGE))) begin
        fail($sformatf("tready %b at edge %0d after rst_core_n rose, expected every channel ready from edge %0d",
                       s_tready, core_cycle - release_cycle + 1, first_edge(CORE_FIRST_EDGE)));
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      accepted = s_tvalid[channel] && s_tready[channel];

      if (s_tvalid[channel] && !s_tready[channel] && loaded[channel] && current[channel].steady) begin
        fail($sformatf("channel %0d: tready low in a fragment that must flow (pool empty or cut)", channel));
      end

      // a channel never stays blocked once the contexts are ready
      if (s_tvalid[channel] && !s_tready[channel] && rst_core_n && first_ready_cycle >= 0) begin
        stuck_cycles[channel] = stuck_cycles[channel] + 1;
        if (stuck_cycles[channel] > STUCK_LIMIT) begin
          fail($sformatf("channel %0d tready low for %0d cycles with a beat waiting", channel, STUCK_LIMIT));
        end
        if (burst_start_cycle >= 0 && first_stall_cycle < 0) begin
          first_stall_cycle = core_cycle;
          first_stall_channel = channel;
        end
      end else begin
        stuck_cycles[channel] = 0;
      end

      if (s_tvalid[channel] && !s_tready[channel] && rst_core_n) begin
        refused_beats = refused_beats + 1;
      end

      if (accepted) begin
        input_bytes = input_bytes + longint'(keep_bytes({12'h0, s_tkeep[channel]}));
        credit[channel] = credit[channel] - real'(keep_bytes({12'h0, s_tkeep[channel]}));
        beat_index[channel] = beat_index[channel] + 1;
        if (beat_index[channel] == fragment_beats(current[channel])) begin
          loaded[channel] = 1'b0;
          gap_left[channel] = pace_gap;
          lanes_fragment_taken(channel, current[channel]);
          fragment_taken(channel, current[channel]);
        end else if (beat_index[channel] == int'(current[channel].pause_after)) begin
          gap_left[channel] = int'(current[channel].pause_cycles);
        end
      end
      if (pace_mode == PACE_RATE) begin
        credit[channel] = credit[channel] + pace_bytes;
        if (credit[channel] > 16.0) begin
          credit[channel] = 16.0;
        end
      end

      // a beat on offer stays until it is taken
      if (!(s_tvalid[channel] && !accepted)) begin
        if (!loaded[channel] && gap_left[channel] == 0 && !channel_hold[channel]
            && channel_queue[channel].size() > 0) begin
          current[channel] = channel_queue[channel].pop_front();
          loaded[channel] = 1'b1;
          beat_index[channel] = 0;
        end
        present = 1'b0;
        if (gap_left[channel] > 0) begin
          gap_left[channel] = gap_left[channel] - 1;
        end else if (loaded[channel]) begin
          present = pace_allows(channel);
        end
        s_tvalid[channel] <= present;
        if (present) begin
          fragment = current[channel];
          beats = fragment_beats(fragment);
          s_tdata[channel] <= data_word(fragment.key, int'(fragment.offset) + beat_index[channel]);
          s_tkeep[channel] <= fragment_keep(fragment, beat_index[channel]);
          s_tlast[channel] <= beat_index[channel] == beats - 1;
          s_tuser[channel] <= fragment.tuser;
          // tuser counts only on the first beat, so later beats may carry anything
          if (scramble_tuser && beat_index[channel] != 0) begin
            s_tuser[channel] <= fragment.tuser ^ 12'($urandom);
          end
          if (fragment.last_user_set && beat_index[channel] != 0 && beat_index[channel] == beats - 1) begin
            s_tuser[channel] <= fragment.last_user;
          end
        end
      end
    end
  end

  function automatic logic channels_idle();
    if (frame_requests.size() > 0) begin
      return 1'b0;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (loaded[channel] || channel_queue[channel].size() > 0 || s_tvalid[channel]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Uplink monitor

  int uplink_mode = UPLINK_READY;
  int uplink_percent = 100;
  logic check_files = 1'b0;
  expected_frame_t expected_queue [CHANNELS][$];

  longint up_cycle = 0;
  longint up_release_cycle = 0;
  longint first_frame_edge = -1;
  longint uplink_idle = 0;

  // beats of a burst, for the back-to-back check
  logic burst_watch = 1'b0;
  int burst_beats = 0;
  longint burst_first = 0;
  longint burst_last = 0;
  longint uplink_bytes = 0;
  int abort_release_mark = 0;
  int monitor_epoch = 0;
  int old_beats = 0;

  logic frame_open = 1'b0;
  logic [1:0] open_channel;
  logic [9:0] open_context;
  logic [31:0] open_key;
  int open_bytes = 0;
  logic [31:0] open_crc;
  logic open_mismatch = 1'b0;
  int mismatch_byte = 0;

  int previous_release_count = 0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [127:0] previous_data;
  logic [15:0] previous_keep;
  logic previous_last;
  logic [12:0] previous_user;

  int delivered_count [CHANNELS];
  longint delivered_bytes [CHANNELS];
  int delivered_total [CHANNELS];
  int aborted_frames = 0;
  int last_serial [int];
  logic record_channels = 1'b0;
  int delivered_channels [$];
  int file_frames_checked = 0;
  real latency_cycles = -1.0;
  logic [31:0] latency_key = '0;

  always @(posedge rst_up_n) begin
    up_release_cycle = up_cycle;
    first_frame_edge = -1;
  end

  initial begin : monitor_defaults
    for (int channel = 0; channel < CHANNELS; channel++) begin
      delivered_count[channel] = 0;
      delivered_bytes[channel] = 0;
      delivered_total[channel] = 0;
    end
  end

  // A frame that the case file expects but the block lost is counted, and
  // the run fails only at the end of the script, so that every pattern of a
  // slow reader still reports its uplink rate. Inside a reported pattern the
  // lost frames are counted apart, per channel, and checked against DROPS.
  int lost_frames = 0;
  logic reported = 1'b0;
  int reported_lost [CHANNELS];
  int file_taken [CHANNELS];
  longint file_bytes [CHANNELS];

  initial begin : file_defaults
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reported_lost[channel] = 0;
      file_taken[channel] = 0;
      file_bytes[channel] = 0;
    end
  end

  function automatic logic file_frame_matches(input expected_frame_t expected, input logic [9:0] context_index,
                                              input int size, input logic [31:0] crc);
    return expected.context_index == context_index && int'(expected.size) == size && !expected.aborted
           && crc == expected.crc;
  endfunction

  // whole frame checked against the case file
  function automatic void file_frame_done(input logic [1:0] channel, input logic [9:0] context_index,
                                          input int size, input logic [31:0] crc);
    expected_frame_t expected;
    int skipped;
    if (expected_queue[channel].size() == 0) begin
      fail($sformatf("channel %0d delivered a frame (context %0d, %0d bytes) that the model does not expect",
                     channel, context_index, size));
      return;
    end

    // frames lost ahead of this one
    skipped = 0;
    while (skipped < expected_queue[channel].size()
           && !file_frame_matches(expected_queue[channel][skipped], context_index, size, crc)) begin
      skipped = skipped + 1;
    end
    if (skipped != 0 && skipped < expected_queue[channel].size()) begin
      if (reported) begin
        reported_lost[channel] = reported_lost[channel] + skipped;
      end else begin
        $display("channel %0d: %0d expected frames lost before frame %0d (context %0d) at %0.1f ns", channel, skipped,
                 delivered_total[channel], context_index, $realtime);
        lost_frames = lost_frames + skipped;
      end
      file_taken[channel] = file_taken[channel] + skipped;
      repeat (skipped) begin
        void'(expected_queue[channel].pop_front());
      end
    end

    expected = expected_queue[channel].pop_front();
    file_taken[channel] = file_taken[channel] + 1;
    file_bytes[channel] = file_bytes[channel] + longint'(size);
    if (expected.context_index != context_index || int'(expected.size) != size || expected.aborted) begin
      fail($sformatf("channel %0d frame %0d: context %0d, %0d bytes; expected context %0d, %0d bytes",
                     channel, delivered_total[channel], context_index, size, expected.context_index, expected.size));
    end
    if (crc != expected.crc) begin
      fail($sformatf("channel %0d frame %0d (context %0d): data CRC %08h, expected %08h",
                     channel, delivered_total[channel], context_index, crc, expected.crc));
    end
    file_frames_checked = file_frames_checked + 1;
  endfunction

  // whole or aborted frame checked against what the generator sent
  function automatic void generated_frame_done(input logic aborted);
    sent_frame_t entry;
    int context_index;
    int slot;
    int serial;
    if (open_bytes < 4 || !open_key[31] || !sent_frames.exists(open_key)) begin
      fail($sformatf("channel %0d context %0d: %s frame of %0d bytes does not start with a frame header (%08h)",
                     open_channel, open_context, aborted ? "aborted" : "whole", open_bytes, open_key));
      return;
    end
    entry = sent_frames[open_key];
    context_index = int'(entry.context_index);
    slot = int'(entry.channel) * 1024 + context_index;
    serial = int'(open_key[18:0]);
    if (entry.seen) begin
      fail($sformatf("frame %08h delivered twice", open_key));
    end
    if (!aborted && (entry.channel != open_channel || entry.context_index != open_context)) begin
      fail($sformatf("frame %08h sent on channel %0d context %0d arrived with tuser channel %0d context %0d",
                     open_key, entry.channel, entry.context_index, open_channel, open_context));
    end
    if (open_mismatch) begin
      fail($sformatf("frame %08h: payload differs at byte %0d", open_key, mismatch_byte));
    end
    if (last_serial.exists(slot) && serial <= last_serial[slot]) begin
      fail($sformatf("context %0d: frame %0d arrived after frame %0d", context_index, serial, last_serial[slot]));
    end
    last_serial[slot] = serial;
    entry.seen = 1'b1;
    sent_frames[open_key] = entry;
    if (aborted) begin
      aborted_frames = aborted_frames + 1;
      return;
    end
    if (open_bytes != int'(entry.size)) begin
      fail($sformatf("frame %08h: %0d bytes delivered, %0d sent", open_key, open_bytes, entry.size));
    end
    if (entry.must_drop) begin
      fail($sformatf("frame %08h on context %0d must be dropped (errored or first after a core reset)",
                     open_key, context_index));
    end
    if (!entry.last_sent) begin
      fail($sformatf("frame %08h delivered before its last fragment was taken", open_key));
    end
    if (int'(entry.epoch) != monitor_epoch) begin
      return;
    end
    delivered_count[open_channel] = delivered_count[open_channel] + 1;
    delivered_bytes[open_channel] = delivered_bytes[open_channel] + longint'(open_bytes);
  endfunction

  function automatic void close_frame(input logic aborted);
    logic [31:0] crc;
    crc = ~open_crc;
    if (check_files) begin
      if (aborted) begin
        fail($sformatf("channel %0d context %0d: frame aborted, none expected", open_channel, open_context));
      end
      file_frame_done(open_channel, open_context, open_bytes, crc);
    end else if (check_generated) begin
      generated_frame_done(aborted);
    end
    if (!aborted) begin
      delivered_total[open_channel] = delivered_total[open_channel] + 1;
      if (record_channels) begin
        delivered_channels.push_back(int'(open_channel));
      end
    end
    frame_open = 1'b0;
  endfunction

  function automatic void receive_beat();
    logic abort;
    logic [1:0] channel;
    logic [9:0] context_index;
    int count;
    logic [7:0] value;
    logic [31:0] word;
    abort = m_tuser[12];
    channel = m_tuser[11:10];
    context_index = m_tuser[9:0];

    // Abort beats: one after the last rst_up_n release, and one to close a
    // frame cut by a core reset. A release that comes before the previous
    // abort beat was taken calls for one abort beat only.
    if (abort) begin
      if (!m_tlast || m_tkeep != '0) begin
        fail($sformatf("abort beat with tlast %b and tkeep %04h", m_tlast, m_tkeep));
      end
      if (abort_release_mark != up_release_count) begin
        abort_release_mark = up_release_count;
        if (m_tuser[11:0] != '0) begin
          fail($sformatf("abort beat after rst_up_n carries tuser %03h, expected channel and context 0", m_tuser[11:0]));
        end
        if (frame_open) begin
          close_frame(1'b1);
        end
        return;
      end
      if (!frame_open) begin
        fail("abort beat with no frame open on the uplink");
        return;
      end
      if (channel != open_channel || context_index != open_context) begin
        fail($sformatf("abort beat for channel %0d context %0d closes the frame of channel %0d context %0d",
                       channel, context_index, open_channel, open_context));
      end
      close_frame(1'b1);
      return;
    end
    if (abort_release_mark != up_release_count) begin
      fail($sformatf("the first beat after rst_up_n is released must be the abort beat, not tuser %04h tkeep %04h tlast %b",
                     m_tuser, m_tkeep, m_tlast));
    end

    // beat format
    count = keep_bytes(m_tkeep);
    if (count == 0 || m_tkeep != 16'((32'h1 << count) - 1)) begin
      fail($sformatf("uplink tkeep %04h is not contiguous from byte 0", m_tkeep));
    end
    if (!m_tlast && m_tkeep != 16'hFFFF) begin
      fail($sformatf("uplink tkeep %04h on a beat without tlast", m_tkeep));
    end

    if (!frame_open) begin
      frame_open = 1'b1;
      open_channel = channel;
      open_context = context_index;
      open_key = m_tdata[31:0];
      open_bytes = 0;
      open_crc = 32'hFFFFFFFF;
      open_mismatch = 1'b0;
      if (check_generated && latency_key == open_key && last_beat_time.exists(open_key)) begin
        latency_cycles = ($realtime - last_beat_time[open_key]) / core_period;
      end
    end else if (channel != open_channel || context_index != open_context) begin
      fail($sformatf("tuser changed inside a frame: channel %0d context %0d, then channel %0d context %0d",
                     open_channel, open_context, channel, context_index));
    end

    for (int lane = 0; lane < count; lane++) begin
      value = m_tdata[8*lane +: 8];
      open_crc = crc_update(open_crc, value);
      if (check_generated && !open_mismatch && open_key[31]) begin
        word = data_word(open_key, (open_bytes + lane) / 4);
        if (word[8*((open_bytes + lane) % 4) +: 8] != value) begin
          open_mismatch = 1'b1;
          mismatch_byte = open_bytes + lane;
        end
      end
    end
    // After a core reset the uplink side may finish only the beat it already
    // offered. Every later beat of an older frame is stale.
    if (check_generated && sent_frames.exists(open_key) && int'(sent_frames[open_key].epoch) != monitor_epoch
        && $realtime - core_reset_time > RESET_GRACE_NS) begin
      old_beats = old_beats + 1;
      if (old_beats > 1) begin
        fail($sformatf("stale beat of frame %08h %0.1f ns after rst_core_n", open_key, $realtime - core_reset_time));
      end
    end
    open_bytes = open_bytes + count;
    uplink_bytes = uplink_bytes + longint'(count);
    if (m_tlast) begin
      close_frame(1'b0);
    end
  endfunction

  always @(posedge up_clock) begin : uplink_monitor
    logic ready;
    up_cycle = up_cycle + 1;

    if (monitor_epoch != core_reset_count) begin
      monitor_epoch = core_reset_count;
      old_beats = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        delivered_count[channel] = 0;
        delivered_bytes[channel] = 0;
      end
    end

    if (!rst_up_n && m_tvalid) begin
      fail("m_axis_tvalid high while rst_up_n is low");
    end

    // abort beat at a fixed edge after the release
    if (rst_up_n && up_cycle - up_release_cycle <= longint'(first_edge(UP_FIRST_EDGE))
        && m_tvalid != (up_cycle - up_release_cycle == longint'(first_edge(UP_FIRST_EDGE)))) begin
      fail($sformatf("m_axis_tvalid %b at edge %0d after rst_up_n rose, expected the abort beat from edge %0d",
                     m_tvalid, up_cycle - up_release_cycle, first_edge(UP_FIRST_EDGE)));
    end
    if (rst_up_n && m_tvalid && !m_tuser[12] && first_frame_edge < 0) begin
      first_frame_edge = up_cycle - up_release_cycle;
    end

    // a beat on offer stays, unchanged, until it is taken
    if (previous_valid && !previous_ready && rst_up_n && previous_release_count == up_release_count) begin
      if (!m_tvalid || m_tdata != previous_data || m_tkeep != previous_keep || m_tlast != previous_last
          || m_tuser != previous_user) begin
        fail("uplink beat withdrawn or changed before it was taken");
      end
    end
    previous_release_count = up_release_count;

    if (m_tvalid && m_tready) begin
      if (trace_uplink) begin
        $display("%0.1f ns uplink beat: tuser %04h tkeep %04h tlast %b word0 %08h", $realtime, m_tuser, m_tkeep,
                 m_tlast, m_tdata[31:0]);
      end
      receive_beat();
      uplink_idle = 0;
      if (burst_watch) begin
        if (burst_beats == 0) begin
          burst_first = up_cycle;
        end
        burst_last = up_cycle;
        burst_beats = burst_beats + 1;
      end
    end else if (!m_tvalid) begin
      uplink_idle = uplink_idle + 1;
    end

    previous_valid = m_tvalid;
    previous_ready = m_tready;
    previous_data = m_tdata;
    previous_keep = m_tkeep;
    previous_last = m_tlast;
    previous_user = m_tuser;

    case (uplink_mode)
      UPLINK_STALLED: ready = 1'b0;
      UPLINK_RANDOM: ready = ($urandom % 100) < uplink_percent;
      default: ready = 1'b1;
    endcase
    m_tready <= ready;
  end

  // Register master. Tests post a request and wait for its completion count.

  int write_requests = 0;
  int write_completions = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobe = '0;
  logic [1:0] write_response = '0;
  int read_requests = 0;
  int read_completions = 0;
  logic [11:0] read_address = '0;
  logic [31:0] read_data = '0;
  logic [1:0] read_response = '0;
  int write_phase = 0;
  int read_phase = 0;
  logic response_backpressure = 1'b0;
  longint cfg_cycle = 0;
  longint cfg_release_cycle = 0;
  longint write_taken_cycle = 0;
  longint read_taken_cycle = 0;
  logic previous_bvalid = 1'b0;
  logic previous_bready = 1'b0;
  logic [1:0] previous_bresp = '0;
  logic previous_rvalid = 1'b0;
  logic previous_rready = 1'b0;
  logic [31:0] previous_rdata = '0;
  logic [1:0] previous_rresp = '0;

  always @(posedge rst_cfg_n) begin
    cfg_release_cycle = cfg_cycle;
  end

  always @(posedge cfg_clock) begin : register_master
    longint edge_index;
    cfg_cycle = cfg_cycle + 1;
    if (!rst_cfg_n && (awready || wready || arready || bvalid || rvalid)) begin
      fail($sformatf("register port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     awready, wready, arready, bvalid, rvalid));
    end

    // readies from a fixed edge after the release
    edge_index = cfg_cycle - cfg_release_cycle;
    if (rst_cfg_n && edge_index < longint'(first_edge(CFG_FIRST_EDGE))
        && (awready || wready || arready)) begin
      fail($sformatf("register port ready at edge %0d after rst_cfg_n rose, expected from edge %0d", edge_index,
                     first_edge(CFG_FIRST_EDGE)));
    end
    if (rst_cfg_n && edge_index == longint'(first_edge(CFG_FIRST_EDGE))
        && (!arready || awready != (awvalid && wvalid))) begin
      fail($sformatf("edge %0d after rst_cfg_n rose: arready %b, awready %b with awvalid %b and wvalid %b",
                     edge_index, arready, awready, awvalid, wvalid));
    end

    // handshake rules: address and data are taken together, a response waits for its ready
    if (awvalid && wvalid && awready != wready) begin
      fail($sformatf("awready %b and wready %b differ", awready, wready));
    end
    if (rst_cfg_n && previous_bvalid && !previous_bready && (!bvalid || bresp != previous_bresp)) begin
      fail("write response withdrawn or changed before bready");
    end
    if (rst_cfg_n && previous_rvalid && !previous_rready && (!rvalid || rdata != previous_rdata
                                                            || rresp != previous_rresp)) begin
      fail("read data withdrawn or changed before rready");
    end
    previous_bvalid = bvalid;
    previous_bready = bready;
    previous_bresp = bresp;
    previous_rvalid = rvalid;
    previous_rready = rready;
    previous_rdata = rdata;
    previous_rresp = rresp;

    // write
    if (bvalid && write_phase != 2) begin
      fail("write response without a write");
    end
    case (write_phase)
      0: begin
        if (write_requests != write_completions) begin
          awvalid <= 1'b1;
          awaddr <= write_address;
          wvalid <= 1'b1;
          wdata <= write_data;
          wstrb <= write_strobe;
          write_phase = 1;
        end
      end
      1: begin
        if (awvalid && awready) begin
          awvalid <= 1'b0;
          wvalid <= 1'b0;
          write_taken_cycle = cfg_cycle;
          write_phase = 2;
        end
      end
      default: begin
        if (bvalid && !previous_bvalid_seen && cfg_cycle != write_taken_cycle + 1) begin
          fail($sformatf("bvalid came %0d cycles after the write was taken", cfg_cycle - write_taken_cycle));
        end
        if (bvalid && bready) begin
          write_response = bresp;
          write_completions = write_completions + 1;
          write_phase = 0;
        end
      end
    endcase
    previous_bvalid_seen = bvalid && write_phase == 2;

    // read
    if (rvalid && read_phase != 2) begin
      fail("read data without a read");
    end
    case (read_phase)
      0: begin
        if (read_requests != read_completions) begin
          arvalid <= 1'b1;
          araddr <= read_address;
          read_phase = 1;
        end
      end
      1: begin
        if (arvalid && arready) begin
          arvalid <= 1'b0;
          read_taken_cycle = cfg_cycle;
          read_phase = 2;
        end
      end
      default: begin
        if (rvalid && !previous_rvalid_seen && cfg_cycle != read_taken_cycle + 1) begin
          fail($sformatf("rvalid came %0d cycles after the read was taken", cfg_cycle - read_taken_cycle));
        end
        if (rvalid && rready) begin
          read_data = rdata;
          read_response = rresp;
          read_completions = read_completions + 1;
          read_phase = 0;
        end
      end
    endcase
    previous_rvalid_seen = rvalid && read_phase == 2;

    bready <= !response_backpressure || $urandom % 2 == 0;
    rready <= !response_backpressure || $urandom % 2 == 0;
  end

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_requests = write_requests + 1;
    wait (write_completions == write_requests);
    response = write_response;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_requests = read_requests + 1;
    wait (read_completions == read_requests);
    data = read_data;
    response = read_response;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    register_write(address, data, 4'hF, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("write of %08h to %03h answered %0d", data, address, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    register_read(address, data, response);
    if (response != RESP_OKAY) begin
      fail($sformatf("read of %03h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end
  endtask

  // Waiting

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clock);
  endtask

  // Channels drained, then the given cycles, then the uplink quiet (unless stalled).
  task automatic barrier(input int cycles);
    longint mark;
    while (!channels_idle()) begin
      @(posedge core_clock);
    end
    core_cycles(cycles);
    mark = up_cycle;
    if (uplink_mode != UPLINK_STALLED) begin
      wait (uplink_idle >= UPLINK_IDLE_CYCLES && up_cycle >= mark + UPLINK_IDLE_CYCLES);
    end
  endtask

  function automatic void set_pace(input int mode, input int rate_mbps, input int percent, input int gap);
    pace_mode = mode;
    pace_bytes = real'(rate_mbps) * 1.0e6 / real'(CHANNELS) * core_period * 1.0e-9 / 8.0;
    pace_percent = percent;
    pace_gap = gap;
  endfunction

  // Case files

  logic [127:0] script [SCRIPT_SIZE];
  logic [127:0] expected_records [EXPECTED_SIZE];
  longint measure_bytes = 0;
  longint measure_input = 0;
  longint measure_refused = 0;
  int measure_lost = 0;
  real measure_time = 0.0;

  task automatic load_expected(input string name);
    string path;
    int count;
    expected_frame_t expected;
    logic [127:0] entry;
    for (int index = 0; index < EXPECTED_SIZE; index++) begin
      expected_records[index] = '0;
    end
    path = {cases_dir, "/", name, "_expected.hex"};
    $readmemh(path, expected_records);
    if (expected_records[EXPECTED_SIZE-1] != '0) begin
      fail($sformatf("%s has more than %0d records", path, EXPECTED_SIZE - 1));
    end
    count = 0;
    for (int index = 0; index < EXPECTED_SIZE; index++) begin
      entry = expected_records[index];
      if (entry[127:120] == OP_END) begin
        break;
      end
      expected.context_index = entry[113:104];
      expected.aborted = entry[100];
      expected.size = entry[99:84];
      expected.crc = entry[63:32];
      expected_queue[entry[117:116]].push_back(expected);
      count = count + 1;
    end
    $display("case %s: %0d expected frames", name, count);
  endtask

  // A reported pattern lies outside the interface's frame range, so its rate
  // is printed and not judged. Every frame of it must still be delivered
  // whole or counted in DROPS, and FRAMES and BYTES must count exactly the
  // frames delivered. The pattern starts and ends with the block idle.
  logic [31:0] reported_frames [CHANNELS];
  logic [31:0] reported_bytes [CHANNELS];
  logic [31:0] reported_drops [CHANNELS];
  int reported_delivered [CHANNELS];
  longint reported_delivered_bytes [CHANNELS];

  // expected_end gives, for each channel, how many of its expected frames
  // come before the end of the pattern, or before its start; those not
  // delivered by then were lost.
  task automatic take_lost(input logic [63:0] expected_end, input logic in_pattern);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      while (file_taken[channel] < int'(expected_end[16 * channel +: 16]) && expected_queue[channel].size() > 0) begin
        void'(expected_queue[channel].pop_front());
        file_taken[channel] = file_taken[channel] + 1;
        if (in_pattern) begin
          reported_lost[channel] = reported_lost[channel] + 1;
        end else begin
          lost_frames = lost_frames + 1;
        end
      end
    end
  endtask

  task automatic reported_start(input logic [63:0] expected_end);
    take_lost(expected_end, 1'b0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_FRAMES + 12'(16 * channel), reported_frames[channel]);
      read_register(REG_BYTES + 12'(16 * channel), reported_bytes[channel]);
      read_register(REG_DROPS + 12'(16 * channel), reported_drops[channel]);
      reported_lost[channel] = 0;
      reported_delivered[channel] = file_taken[channel];
      reported_delivered_bytes[channel] = file_bytes[channel];
    end
    reported = 1'b1;
  endtask

  task automatic reported_end(input logic [63:0] expected_end);
    logic [31:0] frames;
    logic [31:0] bytes;
    logic [31:0] drops;
    int delivered;
    take_lost(expected_end, 1'b1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      delivered = file_taken[channel] - reported_delivered[channel] - reported_lost[channel];
      read_register(REG_FRAMES + 12'(16 * channel), frames);
      read_register(REG_BYTES + 12'(16 * channel), bytes);
      read_register(REG_DROPS + 12'(16 * channel), drops);
      $display("channel %0d: reported pattern, %0d frames delivered (%0d bytes), %0d lost; FRAMES +%0d BYTES +%0d DROPS +%0d",
               channel, delivered, file_bytes[channel] - reported_delivered_bytes[channel], reported_lost[channel],
               frames - reported_frames[channel], bytes - reported_bytes[channel], drops - reported_drops[channel]);
      if (int'(drops - reported_drops[channel]) != reported_lost[channel]) begin
        fail($sformatf("channel %0d: DROPS rose by %0d over the reported pattern, but %0d frames were lost", channel,
                       drops - reported_drops[channel], reported_lost[channel]));
      end
      if (int'(frames - reported_frames[channel]) != delivered
          || longint'(bytes - reported_bytes[channel]) != file_bytes[channel] - reported_delivered_bytes[channel]) begin
        fail($sformatf("channel %0d: FRAMES +%0d BYTES +%0d over the reported pattern, but %0d frames of %0d bytes were delivered",
                       channel, frames - reported_frames[channel], bytes - reported_bytes[channel], delivered,
                       file_bytes[channel] - reported_delivered_bytes[channel]));
      end
    end
    reported = 1'b0;
  endtask

  task automatic run_script(input string name);
    string path;
    logic [127:0] entry;
    fragment_t fragment;
    logic [31:0] data;
    logic [1:0] response;
    real elapsed;
    int records;
    int windows;
    longint window_mbps;
    longint slowest_mbps;

    for (int index = 0; index < SCRIPT_SIZE; index++) begin
      script[index] = '0;
    end
    path = {cases_dir, "/", name, "_stimulus.hex"};
    $readmemh(path, script);
    if (script[0][127:120] == OP_END) begin
      fail($sformatf("no stimulus in %s", path));
    end
    if (script[SCRIPT_SIZE-1] != '0) begin
      fail($sformatf("%s has more than %0d records", path, SCRIPT_SIZE - 1));
    end
    load_expected(name);
    check_files = 1'b1;
    windows = 0;
    slowest_mbps = 0;

    records = 0;
    for (int index = 0; index < SCRIPT_SIZE; index++) begin
      entry = script[index];
      records = records + 1;
      case (entry[127:120])
        OP_END: break;
        OP_FRAGMENT: begin
          fragment.tuser = entry[115:104];
          fragment.size = entry[103:88];
          fragment.offset = entry[87:72];
          fragment.key = entry[71:40];
          fragment.bad_beat = entry[39:32];
          fragment.bad_keep = entry[31:28];
          fragment.steady = entry[27];
          fragment.pause_after = entry[23:16];
          fragment.pause_cycles = entry[15:8];
          fragment.last_user_set = 1'b0;
          fragment.last_user = '0;
          channel_queue[entry[117:116]].push_back(fragment);
        end
        OP_BARRIER: barrier(int'(entry[31:0]));
        OP_WAIT: core_cycles(int'(entry[31:0]));
        OP_WRITE: begin
          register_write(entry[119:108], entry[31:0], entry[107:104], response);
          if (response != entry[101:100]) begin
            fail($sformatf("%s record %0d: write to %03h answered %0d, expected %0d", name, index,
                           entry[119:108], response, entry[101:100]));
          end
        end
        OP_READ: begin
          register_read(entry[119:108], data, response);
          if (response != entry[101:100]) begin
            fail($sformatf("%s record %0d: read of %03h answered %0d, expected %0d", name, index,
                           entry[119:108], response, entry[101:100]));
          end
          if ((data & entry[63:32]) != entry[31:0]) begin
            fail($sformatf("%s record %0d: register %03h reads %08h, expected %08h (mask %08h)", name, index,
                           entry[119:108], data, entry[31:0], entry[63:32]));
          end
        end
        OP_REPORTED: begin
          if (entry[88]) begin
            reported_start(entry[63:0]);
          end else begin
            reported_end(entry[63:0]);
          end
        end
        OP_PACE: set_pace(int'(entry[119:116]), int'(entry[111:96]), int'(entry[95:88]), int'(entry[87:80]));
        OP_UPLINK: begin
          uplink_mode = int'(entry[119:116]);
          uplink_percent = int'(entry[95:88]);
        end
        OP_MEASURE: begin
          if (entry[0]) begin
            measure_bytes = uplink_bytes;
            measure_input = input_bytes;
            measure_refused = refused_beats;
            measure_lost = lost_frames;
            measure_time = $realtime;
          end else begin
            elapsed = $realtime - measure_time;
            window_mbps = longint'(real'(uplink_bytes - measure_bytes) * 8.0e3 / elapsed);
            windows = windows + 1;
            $display("uplink window %0d%0s: %0d bytes in %0.0f ns, %0d Mb/s out, %0d Mb/s in, %0d beats refused, %0d frames lost",
                     windows, reported ? " (reported)" : "", uplink_bytes - measure_bytes, elapsed, window_mbps,
                     longint'(real'(input_bytes - measure_input) * 8.0e3 / elapsed), refused_beats - measure_refused,
                     lost_frames - measure_lost);
            if (reported) begin
              $display("FIGURE uplink_one_beat_mbps %0d", window_mbps);
            end else if (slowest_mbps == 0 || window_mbps < slowest_mbps) begin
              slowest_mbps = window_mbps;
            end
          end
        end
        default: fail($sformatf("%s record %0d: unknown opcode %02h", name, index, entry[127:120]));
      endcase
    end

    barrier(64);
    // the slowest pattern of the run, which every pattern must reach
    if (windows > 0) begin
      $display("FIGURE uplink_mbps %0d", slowest_mbps);
      if (slowest_mbps < UPLINK_GOAL_MBPS) begin
        fail($sformatf("%s: the slowest uplink window carried %0d Mb/s, below %0d", name, slowest_mbps,
                       UPLINK_GOAL_MBPS));
      end
    end
    if (lost_frames != 0) begin
      fail($sformatf("%s: %0d expected frames were lost", name, lost_frames));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (expected_queue[channel].size() != 0) begin
        fail($sformatf("channel %0d: %0d expected frames never arrived", channel, expected_queue[channel].size()));
      end
    end
    $display("case %s: %0d records, %0d frames checked", name, records, file_frames_checked);
    check_files = 1'b0;
  endtask

  // Generated traffic. Tests post frame requests and one process expands them
  // into fragments, because Verilator would copy the expansion into every caller.


  int serial_of [int];
  logic [31:0] last_key = '0;
  int requested [CHANNELS];

  initial begin : request_defaults
    for (int channel = 0; channel < CHANNELS; channel++) begin
      requested[channel] = 0;
    end
  end

  function automatic void request_random(input int channel, input int context_index, input int smallest,
                                         input int largest, input int fragments, input logic errored,
                                         input logic must_deliver);
    frame_request_t request;
    request = '0;
    request.channel = 2'(channel);
    request.context_index = 10'(context_index);
    request.smallest = 16'(smallest);
    request.largest = 16'(largest);
    request.fragments = 4'(fragments);
    request.errored = errored;
    request.must_deliver = must_deliver;
    frame_requests.push_back(request);
    requested[channel] = requested[channel] + 1;
  endfunction

  function automatic void request_fixed(input int channel, input int context_index, input int count,
                                        input logic [3:0][15:0] sizes, input logic must_deliver);
    frame_request_t request;
    request = '0;
    request.channel = 2'(channel);
    request.context_index = 10'(context_index);
    request.fixed_count = 3'(count);
    request.fixed_sizes = sizes;
    request.must_deliver = must_deliver;
    frame_requests.push_back(request);
    requested[channel] = requested[channel] + 1;
  endfunction

  // The first frame of a context after a core reset is dropped
  function automatic void prime(input int channel, input int context_index);
    request_fixed(channel, context_index, 1, {16'd0, 16'd0, 16'd0, 16'd16}, 1'b0);
  endfunction

  function automatic logic [31:0] next_key(input int channel, input int context_index);
    int slot;
    slot = channel * 1024 + context_index;
    if (!serial_of.exists(slot)) begin
      serial_of[slot] = 0;
    end
    serial_of[slot] = serial_of[slot] + 1;
    return frame_key(channel, context_index, serial_of[slot] - 1);
  endfunction

  function automatic void register_frame(input logic [31:0] key, input int channel, input int context_index,
                                         input int size, input logic must_drop, input logic must_deliver);
    sent_frame_t entry;
    entry = '0;
    entry.channel = 2'(channel);
    entry.context_index = 10'(context_index);
    entry.size = 16'(size);
    entry.must_drop = must_drop;
    entry.must_deliver = must_deliver;
    sent_frames[key] = entry;
  endfunction

  function automatic void push_fragment(input int channel, input int context_index, input int size, input int offset,
                                        input logic last, input logic errored, input logic [31:0] key,
                                        input logic last_user_set = 1'b0, input logic [11:0] last_user = '0);
    fragment_t fragment;
    fragment.tuser = {errored, last, 10'(context_index)};
    fragment.size = 16'(size);
    fragment.offset = 16'(offset);
    fragment.key = key;
    fragment.bad_beat = NO_BAD_BEAT;
    fragment.bad_keep = '0;
    fragment.steady = 1'b0;
    fragment.pause_after = '0;
    fragment.pause_cycles = '0;
    fragment.last_user_set = last_user_set;
    fragment.last_user = last_user;
    channel_queue[channel].push_back(fragment);
  endfunction

  function automatic void expand_request(input frame_request_t request);
    int sizes [$];
    int total;
    int left;
    int size;
    int pieces;
    int errored_at;
    int offset;
    logic [31:0] key;

    // fragment sizes: every fragment but the last is a whole number of words
    if (request.fixed_count != 0) begin
      for (int index = 0; index < int'(request.fixed_count); index++) begin
        sizes.push_back(int'(request.fixed_sizes[index]));
      end
    end else begin
      total = int'(request.smallest) + int'(main_random(32'(request.largest - request.smallest + 1)));
      pieces = 1 + int'(main_random(32'(request.fragments)));
      left = total;
      for (int index = 0; index < pieces - 1 && left > 16; index++) begin
        size = 4 * (4 + int'(main_random(32'(left / 4 / (pieces - index) + 1))));
        if (size >= left) begin
          break;
        end
        sizes.push_back(size);
        left = left - size;
      end
      sizes.push_back(left);
    end
    errored_at = request.errored ? int'(main_random(32'(sizes.size()))) : -1;

    total = 0;
    foreach (sizes[index]) begin
      total = total + sizes[index];
    end
    key = next_key(int'(request.channel), int'(request.context_index));
    register_frame(key, int'(request.channel), int'(request.context_index), total, request.errored,
                   request.must_deliver);
    offset = 0;
    foreach (sizes[index]) begin
      push_fragment(int'(request.channel), int'(request.context_index), sizes[index], offset,
                    index == sizes.size() - 1, index == errored_at, key);
      offset = offset + (sizes[index] + 3) / 4;
    end
    last_key = key;
  endfunction

  always @(posedge core_clock) begin : frame_generator
    while (frame_requests.size() > 0) begin
      expand_request(frame_requests.pop_front());
    end
  end

  task automatic drain_requests();
    while (frame_requests.size() > 0) begin
      @(posedge core_clock);
    end
  endtask

  // Counters against what the bench sent and saw since the last core reset
  localparam int ACCOUNT_NONE = 0;
  localparam int ACCOUNT_EXACT = 1;
  localparam int ACCOUNT_LOST = 2;
  int accounting = ACCOUNT_NONE;

  task automatic check_accounting();
    logic [31:0] frames;
    logic [31:0] bytes;
    logic [31:0] drops;
    int missing;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_FRAMES + 12'(16 * channel), frames);
      read_register(REG_BYTES + 12'(16 * channel), bytes);
      read_register(REG_DROPS + 12'(16 * channel), drops);
      $display("channel %0d: sent %0d, delivered %0d (%0d bytes); FRAMES %0d BYTES %0d DROPS %0d", channel,
               sent_count[channel], delivered_count[channel], delivered_bytes[channel], frames, bytes, drops);
      if (int'(drops) != sent_count[channel] - delivered_count[channel]) begin
        fail($sformatf("channel %0d: DROPS %0d, but %0d frames were sent and %0d delivered", channel, drops,
                       sent_count[channel], delivered_count[channel]));
      end
      if (accounting == ACCOUNT_LOST) begin
        if (int'(frames) < delivered_count[channel] || int'(frames) - delivered_count[channel] > int'(drops)) begin
          fail($sformatf("channel %0d: FRAMES %0d against %0d delivered and %0d dropped", channel, frames,
                         delivered_count[channel], drops));
        end
      end else if (int'(frames) != delivered_count[channel] || longint'(bytes) != delivered_bytes[channel]) begin
        fail($sformatf("channel %0d: FRAMES %0d BYTES %0d, delivered %0d frames of %0d bytes", channel, frames, bytes,
                       delivered_count[channel], delivered_bytes[channel]));
      end
    end
    expect_register(REG_AGED_DROPS, 32'h0, 32'hFFFFFFFF, "no frame aged");
    expect_register(REG_STATUS, 32'h300 | IDLE_FREE_PAGES, 32'h3FF, "every page back once idle");
    missing = 0;
    foreach (sent_frames[key]) begin
      if (sent_frames[key].must_deliver && !sent_frames[key].seen) begin
        missing = missing + 1;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d frames that had to be delivered never arrived", missing));
    end
  endtask

  // Tests

  `include "urm_tb_cq_share.svh"

  // Queues the frames of every channel behind a hold, then lets all channels
  // start in the same cycle and watches tready through the burst.
  task automatic aligned_burst(input int frames, input int count, input logic [3:0][15:0] sizes);
    channel_hold = '1;
    for (int index = 0; index < frames; index++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_fixed(channel, (index % 2 == 0 ? 32 : 64) + channel, count, sizes, 1'b1);
      end
    end
    drain_requests();
    @(posedge core_clock);
    burst_start_cycle = core_cycle + 1;
    first_stall_cycle = -1;
    channel_hold = '0;
    barrier(200);
  endtask

  task automatic test_peak();
    int frames;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, 32 + channel);
      prime(channel, 64 + channel);
    end
    barrier(64);

    // 65-byte frames at line rate: 17 words and an 8-byte XGEM header (two beat times)
    set_pace(PACE_FULL, 0, 100, 2);
    frames = 110;
    aligned_burst(frames, 1, {16'd0, 16'd0, 16'd0, 16'd65});
    if (first_stall_cycle < 0) begin
      $display("tready stayed high for the whole burst of %0d frames per channel", frames);
      $display("FIGURE peak_burst_cycles %0d", 19 * frames);
    end else begin
      $display("first tready low on channel %0d", first_stall_channel);
      $display("FIGURE peak_burst_cycles %0d", first_stall_cycle - burst_start_cycle);
      if (first_stall_cycle - burst_start_cycle < 27) begin
        fail($sformatf("tready fell %0d cycles into the peak burst, before the 27 specified",
                       first_stall_cycle - burst_start_cycle));
      end
    end

    // 20-byte fragments at one word a cycle with no header gap, all channels
    // in step, four to a frame. Each fragment end carries the next
    // fragment's start, in the same page while the frame goes on, so every
    // slot is full, the writer takes the four words of each cycle and tready
    // stays high. A slot that carried a word less would need a cycle more.
    set_pace(PACE_FULL, 0, 100, 0);
    frames = 40;
    aligned_burst(frames, 4, {16'd20, 16'd20, 16'd20, 16'd20});
    if (first_stall_cycle >= 0) begin
      fail($sformatf("tready fell on channel %0d %0d cycles into the burst of in-step 20-byte fragments",
                     first_stall_channel, first_stall_cycle - burst_start_cycle));
    end
    burst_start_cycle = -1;
    accounting = ACCOUNT_EXACT;
  endtask

  task automatic test_exhaust();
    logic [31:0] keys [4];
    int long_contexts [4];
    logic [31:0] status;
    logic [31:0] drops;
    int long_drops_before;
    int long_drops_after;
    int lowest;
    long_contexts = '{100, 101, 102, 103};
    for (int index = 0; index < 4; index++) begin
      prime(index / 2, long_contexts[index]);
    end
    for (int channel = 2; channel < CHANNELS; channel++) begin
      prime(channel, 200 + channel);
      prime(channel, 300 + channel);
    end
    barrier(64);
    long_drops_before = 0;
    for (int channel = 0; channel < 2; channel++) begin
      read_register(REG_DROPS + 12'(16 * channel), drops);
      long_drops_before += int'(drops);
    end

    // Channels 0 and 1 interleave two 2,000-byte frames each, in 16-byte
    // fragments. The contexts change at every fragment, so each fragment
    // takes a page and the pool runs dry while channels 2 and 3 carry
    // ordinary frames.
    set_pace(PACE_FULL, 0, 100, 0);
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 4; index++) begin
        keys[index] = next_key(index / 2, long_contexts[index]);
        register_frame(keys[index], index / 2, long_contexts[index], 2000, 1'b0, 1'b0);
      end
      for (int fragment_index = 0; fragment_index < 125; fragment_index++) begin
        for (int index = 0; index < 4; index++) begin
          push_fragment(index / 2, long_contexts[index], 16, 4 * fragment_index, fragment_index == 124, 1'b0,
                        keys[index]);
        end
      end
      for (int frame = 0; frame < 12; frame++) begin
        for (int channel = 2; channel < CHANNELS; channel++) begin
          request_random(channel, (frame % 2 == 0 ? 200 : 300) + channel, 64, 700, 4, 1'b0, 1'b0);
        end
      end
    end
    lowest = 255;
    while (!channels_idle()) begin
      read_register(REG_STATUS, status);
      if (int'(status[7:0]) < lowest) begin
        lowest = int'(status[7:0]);
      end
    end
    barrier(400);
    read_register(REG_STATUS, status);
    $display("free pages: %0d at the lowest sampled, %0d after the exhaustion", lowest, status[7:0]);

    // Four interleaved frames of 125 pages each cannot fit in 123 pages, so
    // the pool must have run dry and cut at least one of them. The sampled
    // STATUS minimum can miss the empty cycles, so the drops decide.
    long_drops_after = 0;
    for (int channel = 0; channel < 2; channel++) begin
      read_register(REG_DROPS + 12'(16 * channel), drops);
      long_drops_after += int'(drops);
    end
    $display("drops on channels 0 and 1 during the exhaustion: %0d", long_drops_after - long_drops_before);
    if (long_drops_after == long_drops_before) begin
      fail("the pool never ran dry: no long frame was cut");
    end

    // Carries into a dry pool. With the uplink stalled, all four channels
    // send 20 and 100-byte fragments in turn at full rate, so that their end
    // slots wait and carry the next fragment. Once the queued frames hold the
    // pool, a carried 100-byte fragment takes the last spare and is cut where
    // it needs its second page, and a 20-byte end finds no spare and carries
    // nothing.
    for (int channel = 0; channel < 2; channel++) begin
      prime(channel, 200 + channel);
      prime(channel, 300 + channel);
    end
    barrier(64);
    set_pace(PACE_FULL, 0, 100, 0);
    for (int episode = 0; episode < 4; episode++) begin
      uplink_mode = UPLINK_STALLED;
      for (int frame = 0; frame < 8; frame++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          request_fixed(channel, 200 + channel + 100 * (frame % 2), 4, {16'd100, 16'd20, 16'd100, 16'd20}, 1'b0);
        end
      end
      drain_requests();
      while (!channels_idle()) begin
        @(posedge core_clock);
      end
      core_cycles(100);
      uplink_mode = UPLINK_READY;
      barrier(200);
    end

    // Page waits at a crossing. Stalled frames hold all but about 20
    // pages, then every channel sends long frames at full rate while the
    // uplink takes half the beats. The reader frees a page about every eight
    // cycles and the channels need one about every four, so the pool runs
    // dry and refills page by page. A channel whose spare has not come back
    // then meets its page crossing in a cycle with a page in the pool, and
    // waits there for its spare instead of writing or being cut.
    for (int episode = 0; episode < 8; episode++) begin
      uplink_mode = UPLINK_STALLED;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_fixed(channel, 200 + channel, 2, {16'd0, 16'd0, 16'd320, 16'd480}, 1'b0);
        request_fixed(channel, 300 + channel, 2, {16'd0, 16'd0, 16'd304, 16'd480}, 1'b0);
      end
      drain_requests();
      while (!channels_idle()) begin
        @(posedge core_clock);
      end
      core_cycles(20);
      for (int frame = 0; frame < 4; frame++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          request_random(channel, 200 + channel + 100 * (frame % 2), 1200, 2000, 3, 1'b0, 1'b0);
        end
      end
      core_cycles(1 + 3 * episode);
      uplink_percent = 50;
      uplink_mode = UPLINK_RANDOM;
      drain_requests();
      while (!channels_idle()) begin
        @(posedge core_clock);
      end
      uplink_mode = UPLINK_READY;
      uplink_percent = 100;
      barrier(200);
    end

    // recovery
    set_pace(PACE_RANDOM, 0, 80, 0);
    for (int frame = 0; frame < 6; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_random(channel, (channel < 2 ? long_contexts[2 * channel + frame % 2] : 200 + channel), 64, 600, 3,
                       1'b0, 1'b1);
      end
    end
    barrier(200);
    accounting = ACCOUNT_EXACT;
  endtask

  task automatic test_stall();
    logic [31:0] levels;
    logic [31:0] status;
    int depth;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, 400 + channel);
      prime(channel, 500 + channel);
      prime(channel, 600 + channel);
    end
    barrier(64);

    // Finished frames wait behind a stalled uplink while errored bursts on
    // every channel release chains. The pool has room for every good frame,
    // so none of them may be dropped.
    uplink_mode = UPLINK_STALLED;
    set_pace(PACE_FULL, 0, 100, 0);
    for (int frame = 0; frame < 24; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_random(channel, 400 + channel, 32, 64, 1, 1'b0, 1'b1);
        request_random(channel, 500 + channel, 16, 200, 4, 1'b1, 1'b0);
        request_random(channel, 600 + channel, 16, 64, 1, 1'b1, 1'b0);
      end
    end
    barrier(300);
    read_register(REG_QUEUE_LEVEL, levels);
    read_register(REG_STATUS, status);
    $display("stalled: QUEUE_LEVEL %08h, free pages %0d", levels, status[7:0]);
    depth = int'(levels[6:0]) + int'(levels[14:8]) + int'(levels[22:16]) + int'(levels[30:24]);
    if (depth > 4 * 24 || depth + READER_HOLD < 4 * 24 || levels[7:0] == '0 || levels[15:8] == '0
        || levels[23:16] == '0 || levels[31:24] == '0) begin
      fail($sformatf("QUEUE_LEVEL %08h with the uplink stalled: every good frame should wait, on every channel",
                     levels));
    end

    // release while the errored bursts go on
    for (int frame = 0; frame < 16; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_random(channel, 500 + channel, 16, 200, 4, 1'b1, 1'b0);
        request_random(channel, 400 + channel, 64, 256, 2, 1'b0, 1'b0);
      end
    end
    core_cycles(100);
    uplink_mode = UPLINK_READY;
    barrier(300);
    release_burst();
    accounting = ACCOUNT_EXACT;
  endtask

  // a frame pushed straight into a channel queue, with one errored fragment unless errored_at is negative
  function automatic void push_frame(input int channel, input int context_index, input int first_size,
                                     input int pieces, input int piece_size, input int errored_at,
                                     input logic must_deliver);
    logic [31:0] key;
    int offset;
    int size;
    key = next_key(channel, context_index);
    register_frame(key, channel, context_index, first_size + (pieces - 1) * piece_size, errored_at >= 0,
                   must_deliver);
    offset = 0;
    for (int index = 0; index < pieces; index++) begin
      size = index == 0 ? first_size : piece_size;
      push_fragment(channel, context_index, size, offset, index == pieces - 1, index == errored_at, key);
      offset = offset + (size + 3) / 4;
    end
  endfunction

  // Release queue kept near full while every bank has operations in flight

  task automatic release_burst();
    int long_context;
    int discard_context;
    int short_context;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        prime(channel, 800 + 16 * channel + bank);
      end
      prime(channel, 804 + 16 * channel + channel);
      prime(channel, 808 + 16 * channel + (channel + 1) % BANKS);
    end
    barrier(64);

    // Each channel drops a five-page frame in one chain, then a frame of
    // eight one-beat fragments that release a page each, and sends a short
    // frame that the reader frees after it is delivered. The tiny fragments
    // come faster than the walker returns pages, so the queue fills and the
    // reservation has to hold the grants back.
    set_pace(PACE_FULL, 0, 100, 0);
    for (int round = 0; round < 12; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        long_context = 800 + 16 * channel + (round + channel) % BANKS;
        discard_context = 804 + 16 * channel + channel;
        short_context = 808 + 16 * channel + (channel + 1) % BANKS;
        push_frame(channel, long_context, 256, 2, 4, 1, 1'b0);
        push_frame(channel, discard_context, 4, 8, 4, 0, 1'b0);
        push_frame(channel, short_context, 64, 1, 0, -1, 1'b1);
      end
    end
    barrier(200);
    expect_register(REG_STATUS, 32'h300 | IDLE_FREE_PAGES, 32'h3FF, "every page back after the release bursts");
  endtask

  // Background traffic for the reset tests
  task automatic queue_traffic(input int frames, input int largest, input logic must_deliver);
    for (int frame = 0; frame < frames; frame++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_random(channel, 700 + 8 * channel + frame % 4, 64, largest, 4, 1'b0, must_deliver);
      end
    end
  endtask

  task automatic prime_traffic_contexts();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < 4; index++) begin
        prime(channel, 700 + 8 * channel + index);
      end
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] key;
    logic [31:0] status;
    logic [31:0] frames;
    int wait_cycles;
    prime_traffic_contexts();
    prime(1, 37);
    barrier(64);

    // context 37 takes a first fragment, and its second is cut by the reset
    set_pace(PACE_RANDOM, 0, 70, 0);
    uplink_mode = UPLINK_RANDOM;
    uplink_percent = 60;
    queue_traffic(8, 1200, 1'b0);
    request_fixed(1, 37, 3, {16'd0, 16'd64, 16'd400, 16'd400}, 1'b0);
    drain_requests();
    key = last_key;
    queue_traffic(8, 1200, 1'b0);
    wait_cycles = 0;
    while (!(loaded[1] && current[1].key == key && current[1].offset == 16'd100 && beat_index[1] > 20)
           && wait_cycles < 20000) begin
      @(posedge core_clock);
      wait_cycles = wait_cycles + 1;
    end
    if (wait_cycles >= 20000) begin
      fail("context 37 never reached its second fragment");
    end
    wait_cycles = 0;
    while (!frame_open && wait_cycles < 40) begin
      @(posedge core_clock);
      wait_cycles = wait_cycles + 1;
    end
    $display("%0.1f ns: rst_core_n asserted in fragment 2 of context 37, %s frame open on the uplink", $realtime,
             frame_open ? "a" : "no");

    #(core_period * 0.37);
    rst_core_n = 1'b0;
    core_cycles(5);
    #(core_period * 0.21);
    rst_core_n = 1'b1;

    // accesses in the first cycles after the reset
    read_register(REG_STATUS, status);
    if (status[8]) begin
      fail("STATUS shows the contexts ready straight after rst_core_n");
    end
    read_register(REG_FRAMES, frames);
    if (frames != 0) begin
      fail($sformatf("FRAMES_0 reads %0d after rst_core_n", frames));
    end
    queue_traffic(10, 1200, 1'b0);
    barrier(200);
    $display("aborted frames on the uplink: %0d", aborted_frames);

    // again behind a stalled MAC, with whole frames waiting in the FIFO
    uplink_mode = UPLINK_STALLED;
    queue_traffic(6, 64, 1'b0);
    barrier(200);
    #(core_period * 0.61);
    rst_core_n = 1'b0;
    core_cycles(3);
    #(core_period * 0.45);
    rst_core_n = 1'b1;
    core_cycles(40);
    uplink_mode = UPLINK_READY;
    queue_traffic(4, 1200, 1'b0);
    barrier(200);
    queue_traffic(4, 400, 1'b1);
    barrier(200);
    accounting = ACCOUNT_EXACT;
  endtask

  task automatic up_reset_pulse(input real width_ns);
    #(1.3);
    rst_up_n = 1'b0;
    #(width_ns);
    rst_up_n = 1'b1;
    $display("%0.1f ns: rst_up_n pulse of %0.1f ns", $realtime, width_ns);
    @(posedge up_clock);
  endtask

  task automatic wait_open_frame();
    int wait_cycles;
    wait_cycles = 0;
    while (!(abort_release_mark == up_release_count && frame_open && open_bytes > 32) && wait_cycles < 20000) begin
      @(posedge up_clock);
      wait_cycles = wait_cycles + 1;
    end
    if (wait_cycles >= 20000) begin
      fail("no frame open on the uplink to cut");
    end
  endtask

  task automatic test_reset_up();
    logic [31:0] frames;
    logic [31:0] status;
    int polls;
    int lost;
    prime_traffic_contexts();
    barrier(64);

    // the MAC has taken part of a frame, with a long and a sub-cycle pulse
    set_pace(PACE_RANDOM, 0, 60, 0);
    queue_traffic(12, 1600, 1'b0);
    wait_open_frame();
    up_reset_pulse(3.0 * 12.8);
    wait_open_frame();
    up_reset_pulse(4.0);

    // a long reset: STATUS shows the uplink down until the handshake is over
    wait_open_frame();
    #(1.3);
    rst_up_n = 1'b0;
    core_cycles(20);
    read_register(REG_STATUS, status);
    if (status[9]) begin
      fail("STATUS shows the uplink running while rst_up_n is low");
    end
    core_cycles(20);
    rst_up_n = 1'b1;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls = polls + 1;
    end while (!status[9] && polls < 50);
    if (!status[9]) begin
      fail("STATUS never shows the uplink running after rst_up_n");
    end
    barrier(100);
    $display("aborted frames on the uplink: %0d", aborted_frames);
    if (aborted_frames < 3) begin
      fail("the uplink resets cut no frame that the MAC had started");
    end

    // whole frames waiting in the FIFO behind a stalled MAC are lost and counted
    uplink_mode = UPLINK_STALLED;
    queue_traffic(6, 64, 1'b0);
    barrier(200);
    up_reset_pulse(2.5 * 12.8);
    core_cycles(50);
    uplink_mode = UPLINK_READY;
    barrier(200);
    lost = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_FRAMES + 12'(16 * channel), frames);
      lost = lost + int'(frames) - delivered_count[channel];
    end
    $display("frames lost in the FIFO and counted: %0d", lost);
    if (lost < 1) begin
      fail("the stalled uplink reset lost no whole frame from the FIFO");
    end

    queue_traffic(4, 400, 1'b1);
    barrier(200);
    accounting = ACCOUNT_LOST;
  endtask

  task automatic test_reset_cfg();
    logic [31:0] frames_before [CHANNELS];
    logic [31:0] frames_after;
    logic [31:0] data;
    logic [1:0] response;
    write_register(REG_MAX_FRAME, 3000);
    write_register(REG_WRR_WEIGHT, 32'h02030405);
    write_register(REG_AGE_TICK, 32'h0800);
    prime_traffic_contexts();
    barrier(64);

    set_pace(PACE_RANDOM, 0, 70, 0);
    uplink_mode = UPLINK_RANDOM;
    uplink_percent = 80;
    queue_traffic(12, 1500, 1'b1);
    core_cycles(800);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_FRAMES + 12'(16 * channel), frames_before[channel]);
    end

    // A write and a read wait at the ports through the reset and are taken
    // at the first edge that the release allows.
    @(posedge cfg_clock);
    #(core_period * 0.6);
    rst_cfg_n = 1'b0;
    write_address = REG_MAX_FRAME;
    write_data = 32'd1800;
    write_strobe = 4'hF;
    write_requests = write_requests + 1;
    read_address = REG_AGE_TICK;
    read_requests = read_requests + 1;
    repeat (4) @(posedge cfg_clock);
    #(core_period * 0.3);
    rst_cfg_n = 1'b1;
    wait (write_completions == write_requests && read_completions == read_requests);
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data != 32'h0400) begin
      fail($sformatf("first accesses after rst_cfg_n: write answered %0d, AGE_TICK read %08h answered %0d",
                     write_response, read_data, read_response));
    end
    if (write_taken_cycle - cfg_release_cycle != CFG_FIRST_EDGE
        || read_taken_cycle - cfg_release_cycle != CFG_FIRST_EDGE) begin
      fail($sformatf("first write and read taken at edges %0d and %0d after rst_cfg_n rose, expected %0d",
                     write_taken_cycle - cfg_release_cycle, read_taken_cycle - cfg_release_cycle, CFG_FIRST_EDGE));
    end
    expect_register(REG_MAX_FRAME, 32'd1800, 32'hFFFFFFFF, "first write after rst_cfg_n");
    expect_register(REG_WRR_WEIGHT, 32'h01010101, 32'hFFFFFFFF, "WRR_WEIGHT default after rst_cfg_n");
    expect_register(REG_CONTROL, 32'h0, 32'hFFFFFFFF, "CONTROL after rst_cfg_n");
    expect_register(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID after rst_cfg_n");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_FRAMES + 12'(16 * channel), frames_after);
      if (frames_after < frames_before[channel]) begin
        fail($sformatf("FRAMES_%0d went from %0d to %0d across rst_cfg_n", channel, frames_before[channel],
                       frames_after));
      end
    end
    queue_traffic(6, 1500, 1'b1);
    barrier(200);
    uplink_mode = UPLINK_READY;
    barrier(100);
    accounting = ACCOUNT_EXACT;
  endtask

  // WRR with every queue kept busy: runs of weight[n] frames of channel n, in channel order
  task automatic test_weights(input logic [31:0] register_value, input int first_context);
    logic [31:0] drops_before [CHANNELS];
    logic [31:0] drops;
    int weights [CHANNELS];
    int base [CHANNELS];
    int run_channel;
    int run_length;
    int runs_checked;
    int previous_channel;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      weights[channel] = register_value[8*channel +: 8] == 0 ? 1 : int'(register_value[8*channel +: 8]);
    end
    write_register(REG_WRR_WEIGHT, register_value);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, first_context + channel);
    end
    barrier(64);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_DROPS + 12'(16 * channel), drops_before[channel]);
      base[channel] = requested[channel] - delivered_total[channel];
    end

    // At most ten frames of a channel are out at a time, and the reader
    // takes eight of the 40 whenever it has room, so the queue still holds
    // a run of every channel.
    set_pace(PACE_FULL, 0, 100, 0);
    uplink_mode = UPLINK_RANDOM;
    uplink_percent = 25;
    delivered_channels.delete();
    record_channels = 1'b1;
    while (delivered_channels.size() < 200) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (requested[channel] - delivered_total[channel] - base[channel] < 10) begin
          request_fixed(channel, first_context + channel, 1, {16'd0, 16'd0, 16'd0, 16'd64}, 1'b1);
        end
      end
      @(posedge core_clock);
    end
    record_channels = 1'b0;
    uplink_mode = UPLINK_READY;
    barrier(200);

    // skip the start, then every complete run must match its weight
    runs_checked = 0;
    previous_channel = -1;
    run_channel = -1;
    run_length = 0;
    for (int index = 20; index < 180; index++) begin
      if (delivered_channels[index] == run_channel) begin
        run_length = run_length + 1;
        continue;
      end
      if (previous_channel >= 0) begin
        if (run_length != weights[run_channel] || run_channel != (previous_channel + 1) % CHANNELS) begin
          fail($sformatf("WRR_WEIGHT %08h: frame %0d ends a run of %0d frames of channel %0d after channel %0d",
                         register_value, index, run_length, run_channel, previous_channel));
        end
        runs_checked = runs_checked + 1;
      end
      previous_channel = run_channel;
      run_channel = delivered_channels[index];
      run_length = 1;
    end
    $display("WRR_WEIGHT %08h: %0d runs checked", register_value, runs_checked);
    if (runs_checked < 12) begin
      fail("WRR: too few runs to judge");
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_register(REG_DROPS + 12'(16 * channel), drops);
      if (drops != drops_before[channel]) begin
        fail($sformatf("WRR: channel %0d dropped %0d frames", channel, drops - drops_before[channel]));
      end
    end
  endtask

  task automatic test_latency();
    logic [3:0][15:0] sizes;
    int count;
    int idle;
    real worst;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, 960 + channel);
    end
    barrier(64);
    worst = 0.0;
    for (int sample = 0; sample < 8; sample++) begin
      case (sample % 4)
        0: begin
          sizes = {16'd0, 16'd0, 16'd0, 16'd64};
          count = 1;
        end
        1: begin
          sizes = {16'd0, 16'd0, 16'd0, 16'd16};
          count = 1;
        end
        2: begin
          sizes = {16'd0, 16'd25, 16'd20, 16'd20};
          count = 3;
        end
        default: begin
          sizes = {16'd0, 16'd0, 16'd0, 16'd256};
          count = 1;
        end
      endcase
      request_fixed(sample % CHANNELS, 960 + sample % CHANNELS, count, sizes, 1'b1);
      drain_requests();
      latency_key = last_key;
      latency_cycles = -1.0;
      barrier(100);
      if (latency_cycles < 0.0) begin
        fail($sformatf("no latency measured for frame %08h", latency_key));
      end
      $display("latency: %0d-fragment frame of %0d bytes, last beat in to first beat out %0.2f clk_core cycles",
               count, sent_frames[latency_key].size, latency_cycles);
      if (sample == 0) begin
        $display("FIGURE latency_cycles %0d", int'($ceil(latency_cycles)));
      end
      if (latency_cycles > worst) begin
        worst = latency_cycles;
      end
    end
    $display("FIGURE latency_worst_cycles %0d", int'($ceil(worst)));
    if (worst > 21.0) begin
      fail($sformatf("last beat in to first uplink beat took %0.2f clk_core cycles, over the 21 specified", worst));
    end

    // Frames that wait in the reader leave back to back. Eight one-beat
    // frames come in together, each round behind one more frame, so that
    // the reader's frame pointers start at every position. clk_up is the
    // faster clock, so the uplink may idle for one cycle now and then.
    set_pace(PACE_FULL, 0, 100, 0);
    for (int round = 0; round < 8; round++) begin
      request_fixed(round % CHANNELS, 960 + round % CHANNELS, 1, {16'd0, 16'd0, 16'd0, 16'd16}, 1'b1);
      barrier(64);
      burst_beats = 0;
      burst_watch = 1'b1;
      for (int frame = 0; frame < 8; frame++) begin
        request_fixed(frame % CHANNELS, 960 + frame % CHANNELS, 1, {16'd0, 16'd0, 16'd0, 16'd16}, 1'b1);
      end
      barrier(64);
      burst_watch = 1'b0;
      idle = int'(burst_last - burst_first + 1) - burst_beats;
      $display("burst %0d: %0d one-beat frames over %0d clk_up cycles, %0d idle", round, burst_beats,
               burst_last - burst_first + 1, idle);
      if (burst_beats != 8 || idle > 1) begin
        fail($sformatf("burst %0d: %0d one-beat frames left with %0d idle uplink cycles among them", round,
                       burst_beats, idle));
      end
    end
    set_pace(PACE_FULL, 0, 100, 0);
    latency_check_cases();
    accounting = ACCOUNT_EXACT;
  endtask

  // Waits until channel 1 has sent all it holds, then idles
  task automatic channel_one_idle(input int cycles);
    while (!channels_idle()) begin
      @(posedge core_clock);
    end
    core_cycles(cycles);
  endtask

  // Legal inputs that the completion-latency assertion must pass, channel 1
  // alone: LF set on the later beats of a fragment without it and clear on
  // those of the fragment with it, an LF fragment that ends a discarded frame
  // followed by an idle gap, and frames of 4-byte fragments.
  task automatic latency_check_cases();
    logic [31:0] key;
    barrier(64);

    // two 64-byte fragments a frame, LF read from the first beat only
    for (int frame = 0; frame < 4; frame++) begin
      key = next_key(1, 961);
      register_frame(key, 1, 961, 128, 1'b0, 1'b1);
      push_fragment(1, 961, 64, 0, 1'b0, 1'b0, key, 1'b1, {2'b01, 10'd961});
      push_fragment(1, 961, 64, 16, 1'b1, 1'b0, key, 1'b1, {2'b00, 10'd961});
    end
    barrier(64);

    // errored fragment, then the LF fragment on the discarded frame, with gaps
    prime(1, 270);
    barrier(64);
    for (int frame = 0; frame < 2; frame++) begin
      key = next_key(1, 270);
      register_frame(key, 1, 270, 32, 1'b1, 1'b0);
      push_fragment(1, 270, 16, 0, 1'b0, 1'b1, key, 1'b1, {2'b10, 10'd270});
      channel_one_idle(20);
      push_fragment(1, 270, 16, 4, 1'b1, 1'b0, key, 1'b1, {2'b01, 10'd270});
      channel_one_idle(30);
    end
    barrier(64);

    // eight 4-byte fragments a frame, back to back, the frames first apart
    // and then back to back
    for (int frame = 0; frame < 6; frame++) begin
      key = next_key(1, 961);
      register_frame(key, 1, 961, 32, 1'b0, 1'b1);
      for (int index = 0; index < 8; index++) begin
        push_fragment(1, 961, 4, index, index == 7, 1'b0, key);
      end
      if (frame < 3) begin
        channel_one_idle(30);
      end
    end
    barrier(64);
    $display("latency check cases: 4 frames of two 64-byte fragments, 2 discarded frames on context 270, 6 frames of eight 4-byte fragments");
  endtask

  // Test mode with scan_en low: every domain on scan_clk, no reset synchronisers
  task automatic test_scan_clock();
    int polls;
    barrier(64);

    // The clock muxes are plain gates and can glitch, so test_mode changes
    // only while every domain is held in reset.
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_up_n = 1'b0;
    #(core_period * 2.0);
    test_mode = 1'b1;

    // a write and a read wait at the port through the release
    @(posedge scan_clk);
    write_address = REG_MAX_FRAME;
    write_data = 32'd1500;
    write_strobe = 4'hF;
    write_requests = write_requests + 1;
    read_address = REG_ID;
    read_requests = read_requests + 1;
    repeat (2) @(posedge scan_clk);
    #(10.0);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    polls = 0;
    while (!(write_completions == write_requests && read_completions == read_requests) && polls < 20) begin
      @(posedge scan_clk);
      polls = polls + 1;
    end
    if (!(write_completions == write_requests && read_completions == read_requests)) begin
      fail("test mode: no answer on the register port within 20 scan_clk cycles");
    end
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data != ID_VALUE) begin
      fail($sformatf("test mode: write answered %0d, ID read %08h answered %0d", write_response, read_data,
                     read_response));
    end
    if (write_taken_cycle - cfg_release_cycle != first_edge(CFG_FIRST_EDGE)
        || read_taken_cycle - cfg_release_cycle != first_edge(CFG_FIRST_EDGE)) begin
      fail($sformatf("test mode: first write and read taken at edges %0d and %0d after rst_cfg_n rose, expected %0d",
                     write_taken_cycle - cfg_release_cycle, read_taken_cycle - cfg_release_cycle,
                     first_edge(CFG_FIRST_EDGE)));
    end
    expect_register(REG_MAX_FRAME, 32'd1500, 32'hFFFFFFFF, "test mode: MAX_FRAME written on scan_clk");
    expect_register(REG_STATUS, 32'h000, 32'h300, "test mode: sweep running and uplink in reset");

    // frames wait for the uplink, which is still in reset
    for (int channel = 0; channel < CHANNELS; channel++) begin
      prime(channel, 970 + channel);
    end
    barrier(64);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      request_fixed(channel, 970 + channel, 2, {16'd0, 16'd0, 16'd37, 16'd64}, 1'b1);
    end
    barrier(64);
    expect_register(REG_STATUS, 32'h100, 32'h300, "test mode: contexts ready and uplink in reset");

    @(posedge scan_clk);
    #(10.0);
    rst_up_n = 1'b1;
    barrier(64);
    if (first_frame_edge != TEST_FIRST_FRAME_EDGE) begin
      fail($sformatf("test mode: first frame beat at edge %0d after rst_up_n rose, expected %0d", first_frame_edge,
                     TEST_FIRST_FRAME_EDGE));
    end
    check_accounting();

    // back to functional mode through a reset of every domain
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_up_n = 1'b0;
    #(core_period * 2.0);
    test_mode = 1'b0;
    power_up();
  endtask

  `include "urm_tb_reset_writes.svh"
  `include "urm_tb_release_starve.svh"
  `include "urm_tb_interleave.svh"
  `include "urm_tb_fragment_pool.svh"
  `include "urm_tb_held_pages.svh"
  `include "urm_tb_one_bank.svh"
  `include "urm_tb_one_bank_sweep.svh"

  // Power-up

  task automatic power_up();
    logic [31:0] status;
    int polls;
    core_cycles(8);
    #(core_period * 0.3);
    rst_core_n = 1'b1;
    #(core_period * 1.1);
    rst_cfg_n = 1'b1;
    #(2.9);
    rst_up_n = 1'b1;
    wait (first_ready_cycle >= 0);
    $display("contexts ready %0d cycles after rst_core_n", first_ready_cycle - release_cycle);
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls = polls + 1;
    end while (!(status[8] && status[9]) && polls < 50);
    if (!(status[8] && status[9])) begin
      fail($sformatf("STATUS %08h: contexts or uplink never ready", status));
    end
    core_cycles(32);
  endtask

  // Runs one test. A test added with +and or +cq_share keeps the tuser
  // scrambling of the test before it.
  task automatic run_test(input string name, input logic follows);
    // After a core reset the rest of a cut fragment opens a fragment of its
    // own and its tuser counts, so reset_core keeps tuser as the TC block does.
    if (!follows) begin
      scramble_tuser = name != "workload" && name != "peak" && name != "reset_core";
    end
    check_generated = 1'b1;
    case (name)
      "workload", "same_context", "errors", "ageing": begin
        check_generated = 1'b0;
        run_script(name);
      end
      "registers": begin
        check_generated = 1'b0;
        run_script("registers");
        check_generated = 1'b1;
        for (int round = 0; round < 2; round++) begin
          test_weights(round == 0 ? 32'h05020003 : 32'h02010401, 900 + 4 * round);
        end
        test_scan_clock();
      end
      "peak": test_peak();
      "exhaust": test_exhaust();
      "stall": test_stall();
      "reset_core": test_reset_core();
      "reset_up": test_reset_up();
      "reset_cfg": test_reset_cfg();
      "reset_writes": test_reset_writes();
      "latency": test_latency();
      "cq_share": test_cq_share();
      "release_starve", "release_alternate": begin
        starve_alternate = name == "release_alternate";
        test_release_starve();
      end
      "interleave": test_interleave();
      "fragment_pool": test_fragment_pool();
      "held_pages": test_held_pages();
      "one_bank_release": begin
        if ($test$plusargs("one_bank_sweep")) begin
          test_one_bank_sweep();
        end else begin
          test_one_bank_release();
        end
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
    if (accounting != ACCOUNT_NONE) begin
      check_accounting();
      accounting = ACCOUNT_NONE;
    end
  endtask

  // names of a comma-separated list
  function automatic void split_list(input string list, ref string names [$]);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start) begin
          names.push_back(list.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
  endfunction

  initial begin : main
    string tests [$];
    string cases [$];
    string case_list;
    int first_count;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    if ($value$plusargs("cases=%s", cases_dir)) begin
    end

    // The sign-off bench allows twelve runs, so a run may carry several
    // tests, one after the other, each with its own accounting. The
    // workload's patterns together run for about 1,050 us and each
    // fragmented case for up to 110 us.
    split_list(test_name, tests);
    first_count = tests.size();
    if ($test$plusargs("cq_share")) begin
      tests.push_back("cq_share");
    end
    if ($value$plusargs("and=%s", second_test)) begin
      tests.push_back(second_test);
    end
    watchdog_us = 0.0;
    foreach (tests[index]) begin
      if (tests[index] == "workload") begin
        watchdog_us = watchdog_us + 1500.0;
      end else if (tests[index] == "fragment_pool") begin
        case_list = "";
        if ($value$plusargs("case=%s", case_list)) begin
        end
        split_list(case_list, cases);
        watchdog_us = watchdog_us + 200.0 * real'(cases.size() > 0 ? cases.size() : 1);
      end else if (tests[index] == "one_bank_release" && $test$plusargs("one_bank_sweep")) begin
        watchdog_us = watchdog_us + SWEEP_ROUND_US * real'(sweep_round_count());
      end else if (tests[index] == "one_bank_release") begin
        watchdog_us = watchdog_us + 250.0 * real'(ONE_BANK_ROUNDS) + SWEEP_ROUND_US * real'(one_bank_offset_count());
      end else begin
        watchdog_us = watchdog_us + 400.0;
      end
    end
    if ($value$plusargs("watchdog_us=%f", watchdog_us)) begin
    end
    trace_uplink = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    options_ready = 1'b1;

    power_up();
    response_backpressure = 1'b1;
    if (first_count == 0) begin
      fail("no test named in +test");
    end
    // run_test has one caller, since each caller gets a copy of the task
    foreach (tests[index]) begin
      run_test(tests[index], index >= first_count);
    end

    if (abort_release_mark != up_release_count) begin
      fail("no abort beat after the last release of rst_up_n");
    end
    if (frame_open) begin
      fail("a frame is still open on the uplink");
    end
    if (!failed) begin
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
