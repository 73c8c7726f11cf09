// Per-channel frame, byte and drop counters and the aged drop counter. Events
// and the clear request are registered together first, and a clear wins over
// an event of the same cycle. Every counter is 32 bits wide and wraps.
module urm_counters
  import urm_pkg::*;
(
  input  logic scan_en,
  input  logic clk,
  input  logic rst_n,
  input  logic clear_pulse,
  input  logic frame_done,
  input  logic [1:0] frame_done_channel,
  input  logic [BYTES_W-1:0] frame_done_bytes,
  input  logic [CHANNELS-1:0] engine_drop,
  input  logic reader_drop,
  input  logic [1:0] reader_drop_channel,
  input  logic lost_frame,
  input  logic [1:0] lost_frame_channel,
  input  logic [2:0] aged_drop_count,
  output logic [CHANNELS-1:0][31:0] frame_count,
  output logic [CHANNELS-1:0][31:0] byte_count,
  output logic [CHANNELS-1:0][31:0] drop_count,
  output logic [31:0] aged_count
);

  // event register
  logic clear_seen;
  logic clear_now;
  logic [CHANNELS-1:0] frame_event;
  logic [BYTES_W-1:0] frame_bytes;
  logic [CHANNELS-1:0][1:0] drop_increment;
  logic [2:0] aged_increment;

  // The clear request is high for one cfg cycle, two core cycles, and only
  // its rising edge clears.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen <= 1'b0;
      clear_now <= 1'b0;
      frame_event <= '0;
      frame_bytes <= '0;
      drop_increment <= '0;
      aged_increment <= '0;
    end else begin
      clear_seen <= clear_pulse;
      clear_now <= clear_pulse && !clear_seen;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        frame_event[channel] <= frame_done && (frame_done_channel == 2'(channel));
        drop_increment[channel] <= 2'(engine_drop[channel])
                                   + 2'(reader_drop && (reader_drop_channel == 2'(channel)))
                                   + 2'(lost_frame && (lost_frame_channel == 2'(channel)));
      end
      if (frame_done) begin
        frame_bytes <= frame_done_bytes;
      end
      aged_increment <= aged_drop_count;
    end
  end

  // channel counters
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic frame_clk;
    logic drop_clk;
    logic [31:0] frames;
    logic [31:0] bytes;
    logic [31:0] drops;

    urm_clock_gate u_clock_gate_frame (
      .clk(clk),
      .enable(frame_event[channel] || clear_now),
      .test_enable(scan_en),
      .gated_clk(frame_clk)
    );

    always_ff @(posedge frame_clk or negedge rst_n) begin
      if (!rst_n) begin
        frames <= '0;
        bytes <= '0;
      end else if (clear_now) begin
        frames <= '0;
        bytes <= '0;
      end else begin
        frames <= frames + 32'd1;
        bytes <= bytes + 32'(frame_bytes);
      end
    end

    urm_clock_gate u_clock_gate_drop (
      .clk(clk),
      .enable((drop_increment[channel] != 2'd0) || clear_now),
      .test_enable(scan_en),
      .gated_clk(drop_clk)
    );

    always_ff @(posedge drop_clk or negedge rst_n) begin
      if (!rst_n) begin
        drops <= '0;
      end else if (clear_now) begin
        drops <= '0;
      end else begin
        drops <= drops + 32'(drop_increment[channel]);
      end
    end

    assign frame_count[channel] = frames;
    assign byte_count[channel] = bytes;
    assign drop_count[channel] = drops;
  end

  // aged drops
  logic aged_clk;

  urm_clock_gate u_clock_gate_aged (
    .clk(clk),
    .enable((aged_increment != 3'd0) || clear_now),
    .test_enable(scan_en),
    .gated_clk(aged_clk)
  );

  always_ff @(posedge aged_clk or negedge rst_n) begin
    if (!rst_n) begin
      aged_count <= '0;
    end else if (clear_now) begin
      aged_count <= '0;
    end else begin
      aged_count <= aged_count + 32'(aged_increment);
    end
  end

endmodule
