// Testbench types, payload generator and case file records
package urm_tb_pkg;

  localparam int CHANNELS = 4;
  localparam int BANKS = 4;
  localparam int SWEEP_CYCLES = 256;
  localparam int USABLE_PAGES = 127;
  localparam int IDLE_FREE_PAGES = USABLE_PAGES - CHANNELS;

  // Frames that the reader can hold behind a stalled uplink beyond
  // QUEUE_LEVEL: its frame queue of eight, and frames of two beats or more
  // wholly in the FIFO, its output slice and the beat register (11 beats).
  localparam int READER_HOLD = 13;

  // Clock edge at which a port first takes a transfer after its reset pin
  // rises, edge 1 being the first edge after the release. Test mode bypasses
  // the two synchroniser flops.
  localparam int CFG_FIRST_EDGE = 3;
  localparam int CORE_FIRST_EDGE = SWEEP_CYCLES + 4;
  localparam int UP_FIRST_EDGE = 4;
  localparam int BYPASSED_EDGES = 2;

  // In test mode every domain runs on scan_clk, so the handshake between the
  // two sides of the uplink FIFO takes a fixed number of edges. With frames
  // waiting, the first frame beat follows rst_up_n at this edge.
  localparam int TEST_FIRST_FRAME_EDGE = 13;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_MAX_FRAME = 12'h004;
  localparam logic [11:0] REG_WRR_WEIGHT = 12'h008;
  localparam logic [11:0] REG_AGE_TICK = 12'h00C;
  localparam logic [11:0] REG_CONTROL = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h018;
  localparam logic [11:0] REG_AGED_DROPS = 12'h01C;
  localparam logic [11:0] REG_FRAMES = 12'h100;
  localparam logic [11:0] REG_BYTES = 12'h104;
  localparam logic [11:0] REG_DROPS = 12'h108;
  localparam logic [31:0] ID_VALUE = 32'h55524D01;
  localparam logic [1:0] RESP_OKAY = 2'b00;

  // case file opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_FRAGMENT = 8'h01;
  localparam logic [7:0] OP_BARRIER = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h03;
  localparam logic [7:0] OP_READ = 8'h04;
  localparam logic [7:0] OP_PACE = 8'h05;
  localparam logic [7:0] OP_UPLINK = 8'h06;
  localparam logic [7:0] OP_MEASURE = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_REPORTED = 8'h09;

  localparam int PACE_FULL = 0;
  localparam int PACE_RATE = 1;
  localparam int PACE_RANDOM = 2;

  localparam int UPLINK_READY = 0;
  localparam int UPLINK_STALLED = 1;
  localparam int UPLINK_RANDOM = 2;

  localparam logic [7:0] NO_BAD_BEAT = 8'hFF;

  // one fragment as the channel driver sends it
  typedef struct packed {
    logic [11:0] tuser;
    logic [15:0] size;
    logic [15:0] offset;
    logic [31:0] key;
    logic [7:0] bad_beat;
    logic [3:0] bad_keep;
    logic steady;
    logic [7:0] pause_after;
    logic [7:0] pause_cycles;
    logic last_user_set;
    logic [11:0] last_user;
  } fragment_t;

  // one frame that the uplink must deliver
  typedef struct packed {
    logic [9:0] context_index;
    logic aborted;
    logic [15:0] size;
    logic [31:0] crc;
  } expected_frame_t;

  // a frame sent by a generated test
  typedef struct packed {
    logic [1:0] channel;
    logic [9:0] context_index;
    logic [15:0] size;
    logic must_drop;
    logic must_deliver;
    logic last_sent;
    logic seen;
    logic [15:0] epoch;
  } sent_frame_t;

  function automatic logic [31:0] frame_key(input int channel, input int context_index, input int serial);
    return {1'b1, 2'(channel), 10'(context_index), 19'(serial)};
  endfunction

  // Word 0 of a frame is its key, the others a hash of key and index with bit 31 clear.
  function automatic logic [31:0] data_word(input logic [31:0] key, input int index);
    logic [31:0] value;
    if (index == 0) begin
      return key;
    end
    value = key ^ (32'(index) * 32'h9E3779B1);
    value = value ^ (value >> 16);
    value = value * 32'h85EBCA6B;
    value = value ^ (value >> 13);
    value = value * 32'hC2B2AE35;
    value = value ^ (value >> 16);
    return {1'b0, value[30:0]};
  endfunction

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    end
    return value;
  endfunction

  function automatic int fragment_beats(input fragment_t fragment);
    return (int'(fragment.size) + 3) / 4;
  endfunction

  function automatic logic [3:0] fragment_keep(input fragment_t fragment, input int beat);
    int remainder;
    if (fragment.bad_beat != NO_BAD_BEAT && int'(fragment.bad_beat) == beat) begin
      return fragment.bad_keep;
    end
    remainder = int'(fragment.size) - 4 * beat;
    if (remainder >= 4) begin
      return 4'hF;
    end
    return 4'((1 << remainder) - 1);
  endfunction

  function automatic int keep_bytes(input logic [15:0] keep);
    int count = 0;
    for (int lane = 0; lane < 16; lane++) begin
      count += int'(keep[lane]);
    end
    return count;
  endfunction

endpackage
