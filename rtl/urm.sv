// Yucamane-URM upstream XGEM reassembly and merge block. Four channel intakes
// write fragments into a shared page pool, the context engine chains them into
// frames, and the uplink reader sends finished frames to the MAC on clk_up.
module urm
  import urm_pkg::*;
(
  // clocks and resets
  input  logic clk_core,
  input  logic clk_cfg,
  input  logic clk_up,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  input  logic rst_up_n,

  // channel 0
  input  logic s0_axis_tvalid,
  output logic s0_axis_tready,
  input  logic [31:0] s0_axis_tdata,
  input  logic [3:0] s0_axis_tkeep,
  input  logic s0_axis_tlast,
  input  logic [11:0] s0_axis_tuser,

  // channel 1
  input  logic s1_axis_tvalid,
  output logic s1_axis_tready,
  input  logic [31:0] s1_axis_tdata,
  input  logic [3:0] s1_axis_tkeep,
  input  logic s1_axis_tlast,
  input  logic [11:0] s1_axis_tuser,

  // channel 2
  input  logic s2_axis_tvalid,
  output logic s2_axis_tready,
  input  logic [31:0] s2_axis_tdata,
  input  logic [3:0] s2_axis_tkeep,
  input  logic s2_axis_tlast,
  input  logic [11:0] s2_axis_tuser,

  // channel 3
  input  logic s3_axis_tvalid,
  output logic s3_axis_tready,
  input  logic [31:0] s3_axis_tdata,
  input  logic [3:0] s3_axis_tkeep,
  input  logic s3_axis_tlast,
  input  logic [11:0] s3_axis_tuser,

  // uplink
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic [15:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [12:0] m_axis_tuser,

  // registers
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  // scan
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks
  logic core_clk;
  logic cfg_clk;
  logic up_clk;

  urm_clock_mux u_clock_mux_core (
    .clk_functional(clk_core),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  urm_clock_mux u_clock_mux_cfg (
    .clk_functional(clk_cfg),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(cfg_clk)
  );

  urm_clock_mux u_clock_mux_up (
    .clk_functional(clk_up),
    .clk_scan(scan_clk),
    .test_mode(test_mode),
    .clk_out(up_clk)
  );

  // resets
  logic core_rst_n;
  logic core_rst_clocked_n;
  logic cfg_rst_n;
  logic up_rst_n;
  logic up_rst_clocked_n;

  urm_reset_sync u_reset_sync_core (
    .clk(core_clk),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n),
    .rst_clocked_n(core_rst_clocked_n)
  );

  urm_reset_sync u_reset_sync_cfg (
    .clk(cfg_clk),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n),
    .rst_clocked_n()
  );

  urm_reset_sync u_reset_sync_up (
    .clk(up_clk),
    .rst_in_n(rst_up_n),
    .test_mode(test_mode),
    .rst_out_n(up_rst_n),
    .rst_clocked_n(up_rst_clocked_n)
  );

  // channel ports as arrays
  logic [CHANNELS-1:0] axis_tvalid;
  logic [CHANNELS-1:0] axis_tready;
  logic [CHANNELS-1:0][31:0] axis_tdata;
  logic [CHANNELS-1:0][3:0] axis_tkeep;
  logic [CHANNELS-1:0] axis_tlast;
  logic [CHANNELS-1:0][11:0] axis_tuser;

  assign axis_tvalid = {s3_axis_tvalid, s2_axis_tvalid, s1_axis_tvalid, s0_axis_tvalid};
  assign axis_tdata = {s3_axis_tdata, s2_axis_tdata, s1_axis_tdata, s0_axis_tdata};
  assign axis_tkeep = {s3_axis_tkeep, s2_axis_tkeep, s1_axis_tkeep, s0_axis_tkeep};
  assign axis_tlast = {s3_axis_tlast, s2_axis_tlast, s1_axis_tlast, s0_axis_tlast};
  assign axis_tuser = {s3_axis_tuser, s2_axis_tuser, s1_axis_tuser, s0_axis_tuser};
  assign s0_axis_tready = axis_tready[0];
  assign s1_axis_tready = axis_tready[1];
  assign s2_axis_tready = axis_tready[2];
  assign s3_axis_tready = axis_tready[3];

  // configuration from the register block
  logic [12:0] max_frame_bytes;
  logic [15:0] age_tick;
  logic [CHANNELS-1:0][7:0] wrr_weight;
  logic counter_clear;

  // intake to pool, writer and engine
  logic [CHANNELS-1:0] alloc_request;
  logic [CHANNELS-1:0] alloc_grant;
  logic [PAGE_W-1:0] alloc_page;
  logic pool_empty_next;
  logic [CHANNELS-1:0] slot_request;
  write_slot_t [CHANNELS-1:0] slot;
  logic [CHANNELS-1:0] slot_grant;
  logic [CHANNELS-1:0] page_close_valid;
  page_close_t [CHANNELS-1:0] page_close;
  logic [CHANNELS-1:0] op_valid;
  logic [CHANNELS-1:0] op_waiting;
  fragment_op_t [CHANNELS-1:0] op;
  logic [CHANNELS-1:0] op_ready;
  logic contexts_ready;
  logic age_pass;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    urm_intake u_intake (
      .scan_en(scan_en),
      .clk(core_clk),
      .rst_n(core_rst_n),
      .accept_enable(contexts_ready),
      .age_pass(age_pass),
      .s_axis_tvalid(axis_tvalid[channel]),
      .s_axis_tready(axis_tready[channel]),
      .s_axis_tdata(axis_tdata[channel]),
      .s_axis_tkeep(axis_tkeep[channel]),
      .s_axis_tlast(axis_tlast[channel]),
      .s_axis_tuser(axis_tuser[channel]),
      .alloc_request(alloc_request[channel]),
      .alloc_grant(alloc_grant[channel]),
      .alloc_page(alloc_page),
      .pool_empty_next(pool_empty_next),
      .slot_request(slot_request[channel]),
      .slot(slot[channel]),
      .slot_grant(slot_grant[channel]),
      .page_close_valid(page_close_valid[channel]),
      .page_close(page_close[channel]),
      .op_valid(op_valid[channel]),
      .op_waiting(op_waiting[channel]),
      .op(op[channel]),
      .op_ready(op_ready[channel])
    );
  end

  // page memory
  logic [LANES-1:0] page_write_enable;
  logic [LANES-1:0][LANE_ADDR_W-1:0] page_write_address;
  logic [LANES-1:0][31:0] page_write_data;
  logic [LANES-1:0] page_read_enable;
  logic [LANES-1:0][LANE_ADDR_W-1:0] page_read_address;
  logic [LANES-1:0][31:0] page_read_data;

  urm_page_writer u_page_writer (
    .scan_en(scan_en),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .slot_request(slot_request),
    .slot(slot),
    .slot_grant(slot_grant),
    .ram_write_enable(page_write_enable),
    .ram_write_address(page_write_address),
    .ram_write_data(page_write_data)
  );

  urm_page_ram u_page_ram (
    .clk(core_clk),
    .write_enable(page_write_enable),
    .write_address(page_write_address),
    .write_data(page_write_data),
    .read_enable(page_read_enable),
    .read_address(page_read_address),
    .read_data(page_read_data)
  );

  // context engine and its memory
  logic [BANKS-1:0] context_write_enable;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] context_write_address;
  logic [BANKS-1:0][31:0] context_write_data;
  logic [BANKS-1:0] context_read_enable;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] context_read_address;
  logic [BANKS-1:0][31:0] context_read_data;
  logic [CHANNELS-1:0] completion_valid;
  completion_t [CHANNELS-1:0] completion;
  logic [BANKS-1:0] bank_release_valid;
  release_t [BANKS-1:0] bank_release;
  logic [BANKS-1:0] bank_link_valid;
  logic [BANKS-1:0][PAGE_W-1:0] bank_link_page;
  logic [BANKS-1:0][PAGE_W-1:0] bank_link_next;
  logic [4:0] release_queue_free;
  logic close_hold;
  logic reader_release_valid;
  logic [PAGE_W-1:0] reader_release_page;
  logic [CHANNELS-1:0] engine_drop;
  logic [2:0] aged_drop_count;
  logic [CHANNELS-1:0] frame_end_done;

  urm_context_engine u_context_engine (
    .scan_en(scan_en),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .contexts_ready(contexts_ready),
    .max_frame_bytes(max_frame_bytes),
    .age_tick(age_tick),
    .age_pass(age_pass),
    .op_valid(op_valid),
    .op_waiting(op_waiting),
    .op(op),
    .op_ready(op_ready),
    .ram_write_enable(context_write_enable),
    .ram_write_address(context_write_address),
    .ram_write_data(context_write_data),
    .ram_read_enable(context_read_enable),
    .ram_read_address(context_read_address),
    .ram_read_data(context_read_data),
    .completion_valid(completion_valid),
    .completion(completion),
    .release_valid(bank_release_valid),
    .release_chain(bank_release),
    .link_valid(bank_link_valid),
    .link_page(bank_link_page),
    .link_next(bank_link_next),
    .release_queue_free(release_queue_free),
    .close_hold(close_hold),
    .drop(engine_drop),
    .aged_drop_count(aged_drop_count),
    .frame_end_done(frame_end_done)
  );

  urm_context_ram u_context_ram (
    .clk(core_clk),
    .write_enable(context_write_enable),
    .write_address(context_write_address),
    .write_data(context_write_data),
    .read_enable(context_read_enable),
    .read_address(context_read_address),
    .read_data(context_read_data)
  );

  // page pool
  logic [META_COPIES-1:0][PAGE_W-1:0] meta_page;
  logic meta_used;
  page_meta_t meta;
  logic [PAGE_W:0] free_pages;

  urm_page_pool u_page_pool (
    .scan_en(scan_en),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .alloc_request(alloc_request),
    .alloc_grant(alloc_grant),
    .alloc_page(alloc_page),
    .pool_empty_next(pool_empty_next),
    .page_close_valid(page_close_valid),
    .page_close(page_close),
    .link_valid(bank_link_valid),
    .link_page(bank_link_page),
    .link_next(bank_link_next),
    .bank_release_valid(bank_release_valid),
    .bank_release(bank_release),
    .reader_release_valid(reader_release_valid),
    .reader_release_page(reader_release_page),
    .release_queue_free(release_queue_free),
    .close_hold(close_hold),
    .meta_page(meta_page),
    .meta_used(meta_used),
    .meta(meta),
    .free_pages(free_pages)
  );

  // completion queue
  logic frame_valid;
  completion_t frame;
  logic [1:0] frame_channel;
  logic frame_pop;
  logic [CHANNELS-1:0][6:0] queue_level;

  urm_completion_queue u_completion_queue (
    .scan_en(scan_en),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .push_valid(completion_valid),
    .push(completion),
    .weight(wrr_weight),
    .head_valid(frame_valid),
    .head(frame),
    .head_channel(frame_channel),
    .pop(frame_pop),
    .level(queue_level)
  );

  // uplink reader
  logic beat_valid;
  uplink_beat_t beat;
  logic beat_ready;
  logic uplink_running;
  logic frame_done;
  logic [1:0] frame_done_channel;
  logic [BYTES_W-1:0] frame_done_bytes;
  logic reader_drop;
  logic [1:0] reader_drop_channel;

  urm_uplink_reader u_uplink_reader (
    .scan_en(scan_en),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_clocked_n(core_rst_clocked_n),
    .frame_valid(frame_valid),
    .frame(frame),
    .frame_channel(frame_channel),
    .frame_pop(frame_pop),
    .meta_page(meta_page),
    .meta_used(meta_used),
    .meta(meta),
    .ram_read_enable(page_read_enable),
    .ram_read_address(page_read_address),
    .ram_read_data(page_read_data),
    .release_valid(reader_release_valid),
    .release_page(reader_release_page),
    .beat_valid(beat_valid),
    .beat(beat),
    .beat_ready(beat_ready),
    .uplink_running(uplink_running),
    .frame_done(frame_done),
    .frame_done_channel(frame_done_channel),
    .frame_done_bytes(frame_done_bytes),
    .drop(reader_drop),
    .drop_channel(reader_drop_channel)
  );

  // clock crossing to the uplink
  logic lost_frame;
  logic [1:0] lost_frame_channel;

  urm_async_fifo u_async_fifo (
    .scan_en(scan_en),
    .write_clk(core_clk),
    .write_rst_n(core_rst_n),
    .write_rst_clocked_n(core_rst_clocked_n),
    .write_valid(beat_valid),
    .write_beat(beat),
    .write_ready(beat_ready),
    .write_running(uplink_running),
    .lost_frame(lost_frame),
    .lost_frame_channel(lost_frame_channel),
    .read_clk(up_clk),
    .read_rst_n(up_rst_n),
    .read_rst_clocked_n(up_rst_clocked_n),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // counters and registers
  logic [CHANNELS-1:0][31:0] frame_count;
  logic [CHANNELS-1:0][31:0] byte_count;
  logic [CHANNELS-1:0][31:0] drop_count;
  logic [31:0] aged_count;

  urm_counters u_counters (
    .scan_en(scan_en),
    .clk(core_clk),
    .rst_n(core_rst_n),
    .clear_pulse(counter_clear),
    .frame_done(frame_done),
    .frame_done_channel(frame_done_channel),
    .frame_done_bytes(frame_done_bytes),
    .engine_drop(engine_drop),
    .reader_drop(reader_drop),
    .reader_drop_channel(reader_drop_channel),
    .lost_frame(lost_frame),
    .lost_frame_channel(lost_frame_channel),
    .aged_drop_count(aged_drop_count),
    .frame_count(frame_count),
    .byte_count(byte_count),
    .drop_count(drop_count),
    .aged_count(aged_count)
  );

  urm_registers u_registers (
    .scan_en(scan_en),
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .max_frame_bytes(max_frame_bytes),
    .age_tick(age_tick),
    .wrr_weight(wrr_weight),
    .counter_clear(counter_clear),
    .frame_count(frame_count),
    .byte_count(byte_count),
    .drop_count(drop_count),
    .aged_count(aged_count),
    .free_pages(free_pages),
    .queue_level(queue_level),
    .contexts_ready(contexts_ready),
    .uplink_running(uplink_running)
  );

  // completion latency check
  // Without contention the last word of a frame reaches the completion queue
  // within 9 clk_core cycles. The check starts at the last beat of a fragment
  // whose first beat carried LF, and ends when that LF operation leaves B3,
  // whatever the bank does with it. It counts only while no other channel
  // offers data, a write slot or an operation. Operations of fragments under
  // 16 bytes can queue behind each other, so it skips a frame when such a
  // fragment has ended on the channel since the previous LF fragment, or
  // when the channel's previous LF operation is still in the engine.
  logic [CHANNELS-1:0] latency_in_fragment;
  logic [CHANNELS-1:0] latency_last_fragment;
  logic [CHANNELS-1:0][4:0] latency_fragment_bytes;
  logic [CHANNELS-1:0] latency_short;
  logic [CHANNELS-1:0][4:0] latency_pending;
  logic [CHANNELS-1:0] latency_armed;
  logic [CHANNELS-1:0] latency_quiet;
  logic [CHANNELS-1:0][4:0] latency_cycles;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_latency
    logic beat_accepted;
    logic beat_last_fragment;
    logic [5:0] bytes_after;
    logic fragment_end;
    logic frame_end_accepted;
    logic short_after;
    logic others_busy;
    logic earlier_pending;

    assign beat_accepted = axis_tvalid[channel] && axis_tready[channel];
    assign beat_last_fragment = latency_in_fragment[channel] ? latency_last_fragment[channel] : axis_tuser[channel][10];
    assign bytes_after = 6'(latency_fragment_bytes[channel]) + 6'(axis_tkeep[channel][0]) + 6'(axis_tkeep[channel][1])
                         + 6'(axis_tkeep[channel][2]) + 6'(axis_tkeep[channel][3]);
    assign fragment_end = beat_accepted && axis_tlast[channel];
    assign frame_end_accepted = fragment_end && beat_last_fragment;
    assign short_after = latency_short[channel] || (fragment_end && bytes_after < 6'd16);
    assign others_busy = ((axis_tvalid | slot_request | op_valid) & ~(CHANNELS'(1) << channel)) != '0;
    assign earlier_pending = latency_pending[channel] != 5'(frame_end_done[channel]);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        latency_in_fragment[channel] <= 1'b0;
        latency_last_fragment[channel] <= 1'b0;
        latency_fragment_bytes[channel] <= '0;
        latency_short[channel] <= 1'b0;
        latency_pending[channel] <= '0;
      end else begin
        if (beat_accepted) begin
          latency_in_fragment[channel] <= !axis_tlast[channel];
          latency_last_fragment[channel] <= beat_last_fragment;
          latency_fragment_bytes[channel] <= axis_tlast[channel] ? 5'd0 : (bytes_after > 6'd16 ? 5'd16 : 5'(bytes_after));
        end
        latency_short[channel] <= short_after && !frame_end_accepted;
        latency_pending[channel] <= latency_pending[channel] + 5'(frame_end_accepted) - 5'(frame_end_done[channel]);
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        latency_armed[channel] <= 1'b0;
        latency_quiet[channel] <= 1'b0;
        latency_cycles[channel] <= '0;
      end else if (!latency_armed[channel]) begin
        latency_armed[channel] <= frame_end_accepted && !earlier_pending;
        latency_quiet[channel] <= !others_busy && !short_after;
        latency_cycles[channel] <= 5'd1;
      end else begin
        if (frame_end_done[channel]) begin
          latency_armed[channel] <= 1'b0;
        end
        if (others_busy) begin
          latency_quiet[channel] <= 1'b0;
        end
        if (latency_cycles[channel] != 5'd31) begin
          latency_cycles[channel] <= latency_cycles[channel] + 5'd1;
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst_n && latency_armed[channel] && latency_quiet[channel] && frame_end_done[channel]) begin
        assert (latency_cycles[channel] <= 5'd9)
          else $error("channel %0d: last word to completion queue took %0d cycles", channel, latency_cycles[channel]);
      end
      if (core_rst_n) begin
        assert (latency_pending[channel] != 5'd31)
          else $error("channel %0d: LF operation count out of range", channel);
      end
    end
  end

endmodule
