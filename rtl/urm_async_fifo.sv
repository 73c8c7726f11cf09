// Uplink beats from core_clk to up_clk through eight entries held in the core
// domain, read with Gray pointers into a two-beat output slice that drives the
// AXI4-Stream port from flops. Each side has a run flag and a seen flag, and
// after its reset a side starts again only when the other no longer reports it
// as seen, so neither reset has to reach the other clock. The core side counts
// the frames lost in an up reset, and the up side ends a frame cut by a core
// reset with its own abort beat.
module urm_async_fifo
  import urm_pkg::*;
(
  input  logic scan_en,

  // core side
  input  logic write_clk,
  input  logic write_rst_n,
  input  logic write_rst_clocked_n,
  input  logic write_valid,
  input  uplink_beat_t write_beat,
  output logic write_ready,
  output logic write_running,
  output logic lost_frame,
  output logic [1:0] lost_frame_channel,

  // up side
  input  logic read_clk,
  input  logic read_rst_n,
  input  logic read_rst_clocked_n,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [BEAT_W-1:0] m_axis_tdata,
  output logic [KEEP_W-1:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [UPLINK_USER_W-1:0] m_axis_tuser
);

  localparam int DEPTH = 8;
  localparam int INDEX_W = 3;
  localparam int POINTER_W = INDEX_W + 1;

  function automatic logic [POINTER_W-1:0] to_gray(input logic [POINTER_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_W-1:0] from_gray(input logic [POINTER_W-1:0] value);
    logic [POINTER_W-1:0] result;
    result[POINTER_W-1] = value[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // flags and pointers that cross
  logic write_run;
  logic write_seen;
  logic [POINTER_W-1:0] write_gray;
  logic read_run;
  logic read_seen;
  logic [POINTER_W-1:0] read_gray;

  // core side synchronisers
  logic read_run_at_write;
  logic read_seen_at_write;
  logic [POINTER_W-1:0] read_gray_at_write;

  urm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_read_run (
    .clk(write_clk),
    .rst_n(write_rst_clocked_n),
    .d(read_run),
    .q(read_run_at_write)
  );

  // Reset to 1 so that the reset value itself never reads as an
  // acknowledgement from the up side.
  urm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_read_seen (
    .clk(write_clk),
    .rst_n(write_rst_clocked_n),
    .d(read_seen),
    .q(read_seen_at_write)
  );

  // no reset, like the pointer it follows
  urm_sync #(
    .WIDTH(POINTER_W),
    .RESET_VALUE('0)
  ) u_sync_read_gray (
    .clk(write_clk),
    .rst_n(1'b1),
    .d(read_gray),
    .q(read_gray_at_write)
  );

  // core side handshake
  logic write_stopped_seen;
  logic write_restart;
  logic write_linked;
  logic write_linked_q;
  logic read_lost;
  logic walk_arm;
  logic [INDEX_W-1:0] walk_index;
  logic [POINTER_W-1:0] walk_count;
  logic walk_busy;

  assign write_stopped_seen = !write_run && !read_seen_at_write;
  assign write_linked = write_seen && read_run_at_write && read_seen_at_write;
  assign read_lost = write_linked_q && !write_linked;
  assign walk_busy = walk_arm || (walk_count != '0);

  // write_run falls at once in a core reset, so that the up side stops as
  // early as it can, and it holds write_gray from the next edge on. The rest
  // of the core side takes the clocked reset.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_run <= 1'b0;
    end else begin
      write_run <= write_run || write_restart;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_clocked_n) begin
    if (!write_rst_clocked_n) begin
      write_restart <= 1'b0;
      write_seen <= 1'b0;
      write_linked_q <= 1'b0;
    end else begin
      write_restart <= write_stopped_seen;
      write_seen <= write_run && read_run_at_write && !read_lost && !walk_busy;
      write_linked_q <= write_linked;
    end
  end

  // write pointer
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] full_gray;
  logic [POINTER_W-1:0] read_pointer_at_write;
  logic [POINTER_W-1:0] write_used;
  logic write_full;
  logic write_fire;
  logic write_clear;

  // The FIFO is full when the read pointer is eight behind, which in Gray
  // code is the write pointer with its top two bits inverted. That value is
  // kept in a register, so the reader's take sees a 4-bit compare of two
  // flops instead of the Gray decode and the subtract.
  assign write_full = (read_gray_at_write == full_gray);
  assign write_ready = write_linked && !write_full;
  assign write_running = write_linked;
  assign write_fire = write_valid && write_ready;
  assign write_clear = write_stopped_seen || walk_arm;

  always_comb begin
    write_pointer_next = write_pointer;
    if (write_clear) begin
      write_pointer_next = '0;
    end else if (write_fire) begin
      write_pointer_next = write_pointer + 1'b1;
    end
  end

  // No reset, so that a core reset never moves the pointer that write_gray
  // and the entry enables are formed from. The handshake clears it before
  // the FIFO carries beats again, as it does write_gray.
  always_ff @(posedge write_clk) begin
    write_pointer <= write_pointer_next;
    full_gray <= to_gray(write_pointer_next ^ POINTER_W'(DEPTH));
  end

  assign read_pointer_at_write = from_gray(read_gray_at_write);
  assign write_used = write_pointer - read_pointer_at_write;

  // The exported Gray pointer has no reset, so that a core reset cannot move
  // it under the up side. It is cleared only while the up side ignores it.
  // A core reset can catch a partly cleared beat in the reader's beat
  // register, which the FIFO may then write, so write_run holds the pointer
  // from the first edge after the assertion. At that edge itself write_run
  // only picks the old code or the next, and every other input comes from
  // flops that change at clock edges.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (write_fire && write_run) begin
      write_gray <= to_gray(write_pointer + 1'b1);
    end
  end

  // entries
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  uplink_beat_t entry [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [1:0] entry_channel [DEPTH];

  // The entries have no reset either. The up side may be copying one when
  // rst_core_n is asserted, and clearing it then could fake a last beat.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    uplink_beat_t value;

    assign entry_write[index] = write_fire && (write_pointer[INDEX_W-1:0] == INDEX_W'(index));

    urm_clock_gate u_clock_gate (
      .clk(write_clk),
      .enable(entry_write[index]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      value <= write_beat;
    end

    assign entry[index] = value;
    assign entry_last[index] = value.last;
    assign entry_channel[index] = value.user[CONTEXT_W +: 2];
  end

  // lost frame walk
  // The read pointer is sampled one cycle after the loss is seen because its
  // synchroniser can trail the run flag's by a cycle.
  always_ff @(posedge write_clk or negedge write_rst_clocked_n) begin
    if (!write_rst_clocked_n) begin
      walk_arm <= 1'b0;
      walk_index <= '0;
      walk_count <= '0;
      lost_frame <= 1'b0;
      lost_frame_channel <= '0;
    end else begin
      walk_arm <= read_lost;
      if (walk_arm) begin
        walk_index <= read_pointer_at_write[INDEX_W-1:0];
        walk_count <= write_pointer - read_pointer_at_write;
      end else if (walk_count != '0) begin
        walk_index <= walk_index + 1'b1;
        walk_count <= walk_count - 1'b1;
      end
      lost_frame <= (walk_count != '0) && entry_last[walk_index];
      if (walk_count != '0) begin
        lost_frame_channel <= entry_channel[walk_index];
      end
    end
  end

  // up side synchronisers
  logic write_run_at_read;
  logic write_seen_at_read;
  logic [POINTER_W-1:0] write_gray_at_read;

  urm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_sync_write_run (
    .clk(read_clk),
    .rst_n(read_rst_clocked_n),
    .d(write_run),
    .q(write_run_at_read)
  );

  urm_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_sync_write_seen (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_seen),
    .q(write_seen_at_read)
  );

  urm_sync #(
    .WIDTH(POINTER_W),
    .RESET_VALUE('0)
  ) u_sync_write_gray (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_gray),
    .q(write_gray_at_read)
  );

  // up side handshake
  logic read_stopped_seen;
  logic read_restart;
  logic read_linked;
  logic read_linked_q;
  logic read_clear;

  assign read_stopped_seen = !read_run && !write_seen_at_read;
  assign read_linked = read_seen && write_run_at_read && write_seen_at_read;
  assign read_clear = read_stopped_seen || (read_run && !write_run_at_read);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_run <= 1'b0;
      read_restart <= 1'b0;
      read_seen <= 1'b0;
      read_linked_q <= 1'b0;
    end else begin
      read_restart <= read_stopped_seen;
      read_run <= read_run || read_restart;
      read_seen <= read_run && write_run_at_read;
      read_linked_q <= read_linked;
    end
  end

  // output slice state
  logic out_valid;
  logic out_from_fifo;
  uplink_beat_t out_beat;
  logic hold_valid;
  logic hold_from_fifo;
  uplink_beat_t hold_beat;
  logic frame_open;
  logic [CONTEXT_W+1:0] open_user;
  logic reset_abort;
  logic down_check;

  // read pointers
  // read_pointer counts the beats taken by the MAC and is the one the core
  // side sees, so that beats still in the output slice at an up reset are
  // walked as unread. fetch_pointer runs ahead of it by the FIFO beats that
  // the slice holds, at most two.
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] fetch_pointer;
  logic [POINTER_W-1:0] write_pointer_at_read;
  logic [POINTER_W-1:0] read_available;
  logic [INDEX_W-1:0] head_index;
  logic head_ready;
  logic accept;
  logic out_counts;
  logic take_entry;
  logic [POINTER_W-1:0] read_pointer_kept;
  logic [POINTER_W-1:0] read_pointer_taken;
  logic [POINTER_W-1:0] read_gray_kept;
  logic [POINTER_W-1:0] read_gray_taken;

  assign write_pointer_at_read = from_gray(write_gray_at_read);
  assign read_available = write_pointer_at_read - read_pointer;
  assign head_index = fetch_pointer[INDEX_W-1:0];
  assign head_ready = write_pointer_at_read != fetch_pointer;
  assign accept = out_valid && m_axis_tready;
  assign out_counts = out_valid && out_from_fifo && read_linked;

  // Both values of each read pointer are formed from flops, and
  // m_axis_tready picks between them last.
  assign read_pointer_kept = read_clear ? '0 : read_pointer;
  assign read_pointer_taken = read_clear ? '0 : read_pointer + POINTER_W'(out_counts);
  assign read_gray_kept = read_clear ? '0 : read_gray;
  assign read_gray_taken = read_clear ? '0 : (out_counts ? to_gray(read_pointer + 1'b1) : read_gray);

  // No reset, so that an up reset never moves the pointer that read_gray is
  // formed from. The handshake clears both before the up side reads again.
  always_ff @(posedge read_clk) begin
    read_pointer <= m_axis_tready ? read_pointer_taken : read_pointer_kept;
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fetch_pointer <= '0;
    end else if (read_clear) begin
      fetch_pointer <= '0;
    end else if (take_entry) begin
      fetch_pointer <= fetch_pointer + 1'b1;
    end
  end

  // No reset, for the same reason as the core side's Gray pointer. An up
  // reset clears out_valid and read_seen at once, but these only pick the
  // old code or the next. read_pointer changes only at clock edges, and
  // read_clear stays low through the assertion: write_run_at_read, on the
  // clocked reset, holds its term off while read_run falls, and
  // write_seen_at_read is reset to the 1 it already holds.
  always_ff @(posedge read_clk) begin
    read_gray <= m_axis_tready ? read_gray_taken : read_gray_kept;
  end

  // offered beat, abort or entry
  logic open_after;
  logic [CONTEXT_W+1:0] user_after;
  logic abort_due;
  logic offer_entry;
  logic offer;
  logic take;
  uplink_beat_t abort_beat;
  uplink_beat_t offer_beat;

  assign open_after = out_valid ? !out_beat.last : frame_open;
  assign user_after = out_valid ? out_beat.user[CONTEXT_W+1:0] : open_user;
  assign abort_due = reset_abort || (down_check && open_after);
  assign offer_entry = !abort_due && read_linked && head_ready;
  assign offer = abort_due || offer_entry;
  assign take = offer && !hold_valid;
  assign take_entry = take && !abort_due;

  always_comb begin
    abort_beat = '0;
    abort_beat.last = 1'b1;
    abort_beat.user = {1'b1, user_after};
  end

  assign offer_beat = abort_due ? abort_beat : entry[head_index];

  // Output slice of two beats, the port registers and a holding register
  // behind them. The slice takes a beat whenever the holding register is
  // empty, so the FIFO side never sees m_axis_tready. The ready only picks
  // between loading and keeping each register, and every select and data
  // input beside it comes from flops.
  logic hold_keep;
  logic slice_next;
  logic out_load;
  logic hold_load;
  uplink_beat_t next_beat;
  logic next_from_fifo;

  // A FIFO beat waiting in the holding register is dropped when the core
  // side stops, as the unread entries are. An abort beat there stays.
  assign hold_keep = read_linked || !hold_from_fifo;
  assign slice_next = hold_valid ? hold_keep : offer;
  assign out_load = (!out_valid || m_axis_tready) && slice_next;
  assign hold_load = take && out_valid && !m_axis_tready;
  assign next_beat = hold_valid ? hold_beat : offer_beat;
  assign next_from_fifo = hold_valid ? hold_from_fifo : offer_entry;

  // port registers
  logic out_clk;

  urm_clock_gate u_clock_gate_out (
    .clk(read_clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      out_beat <= '0;
    end else begin
      out_beat <= next_beat;
    end
  end

  // holding register
  logic hold_clk;

  urm_clock_gate u_clock_gate_hold (
    .clk(read_clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= offer_beat;
  end

  // Reset leaves one abort beat pending, which closes whatever frame the MAC
  // had open when rst_up_n was asserted.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
      out_from_fifo <= 1'b0;
      hold_valid <= 1'b0;
      hold_from_fifo <= 1'b0;
      frame_open <= 1'b0;
      open_user <= '0;
      reset_abort <= 1'b1;
      down_check <= 1'b0;
    end else begin
      out_valid <= out_load || (out_valid && !m_axis_tready);
      hold_valid <= slice_next && out_valid && !m_axis_tready;

      if (out_load) begin
        out_from_fifo <= next_from_fifo;
      end else if (accept || !read_linked) begin
        out_from_fifo <= 1'b0;
      end

      if (hold_load) begin
        hold_from_fifo <= offer_entry;
      end

      if (accept) begin
        frame_open <= !out_beat.last;
        open_user <= out_beat.user[CONTEXT_W+1:0];
      end

      if (take && reset_abort) begin
        reset_abort <= 1'b0;
      end

      if (read_linked_q && !read_linked) begin
        down_check <= 1'b1;
      end else if (!hold_valid) begin
        down_check <= 1'b0;
      end
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata = out_beat.data;
  assign m_axis_tkeep = out_beat.keep;
  assign m_axis_tlast = out_beat.last;
  assign m_axis_tuser = out_beat.user;

  // invariants
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
    end else begin
      assert (!write_linked || (write_used <= POINTER_W'(DEPTH)))
        else $error("async fifo: core side sees more than eight entries");
      assert (!write_linked || (write_full == write_used[INDEX_W]))
        else $error("async fifo: full flag apart from the pointer difference");
      assert (walk_count <= POINTER_W'(DEPTH))
        else $error("async fifo: lost frame walk longer than the FIFO");
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
    end else begin
      assert (!read_linked || (read_available <= POINTER_W'(DEPTH)))
        else $error("async fifo: up side sees more than eight entries");
      assert (!hold_valid || out_valid)
        else $error("async fifo: holding register full behind an empty port register");
      assert (!read_linked || (fetch_pointer - read_pointer
                               == POINTER_W'(out_valid && out_from_fifo) + POINTER_W'(hold_valid && hold_from_fifo)))
        else $error("async fifo: fetch pointer %0d and read pointer %0d disagree with the slice", fetch_pointer,
                    read_pointer);
    end
  end

endmodule
