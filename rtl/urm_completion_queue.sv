// Completion queue with a weighted round-robin head.
// Each channel has its own FIFO of DEPTH/4 finished frames. The head is taken
// from one channel at a time, which keeps it for up to its weight in frames
// (0 counts as 1) before the next channel holding a frame takes over.
module urm_completion_queue
  import urm_pkg::*;
#(
  parameter int DEPTH = 48
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [CHANNELS-1:0] push_valid,
  input  completion_t [CHANNELS-1:0] push,
  output logic [CHANNELS-1:0] full,

  input  logic [CHANNELS-1:0][7:0] weight,

  output logic head_valid,
  output completion_t head,
  output logic [1:0] head_channel,
  input  logic pop,

  output logic [CHANNELS-1:0][6:0] level
);

  localparam int ENTRIES = DEPTH / CHANNELS;
  localparam int POINTER_W = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  completion_t entry [CHANNELS][ENTRIES];
  logic [CHANNELS-1:0][POINTER_W-1:0] write_pointer;
  logic [CHANNELS-1:0][POINTER_W-1:0] read_pointer;
  logic [CHANNELS-1:0][COUNT_W-1:0] count;
  logic [CHANNELS-1:0][COUNT_W-1:0] count_next;
  logic [CHANNELS-1:0] push_accept;
  logic [CHANNELS-1:0] pop_channel;
  logic [CHANNELS-1:0] holds_next;

  logic [1:0] current;
  logic [7:0] served;
  logic [7:0] served_next;
  logic [7:0] turn_length;
  logic stay;
  logic found;
  logic [1:0] candidate;
  logic [1:0] current_next;

  // fill levels
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      full[c] = (count[c] == COUNT_W'(ENTRIES));
      push_accept[c] = push_valid[c] && !full[c];
      pop_channel[c] = pop && head_valid && (current == 2'(c));
      count_next[c] = count[c] + COUNT_W'(push_accept[c]) - COUNT_W'(pop_channel[c]);
      holds_next[c] = (count_next[c] != '0);
      level[c] = 7'(count[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (push_accept[c]) begin
          if (write_pointer[c] == POINTER_W'(ENTRIES - 1)) begin
            write_pointer[c] <= '0;
          end else begin
            write_pointer[c] <= write_pointer[c] + 1'b1;
          end
        end
        if (pop_channel[c]) begin
          if (read_pointer[c] == POINTER_W'(ENTRIES - 1)) begin
            read_pointer[c] <= '0;
          end else begin
            read_pointer[c] <= read_pointer[c] + 1'b1;
          end
        end
        assert (!(push_valid[c] && full[c])) else $error("completion pushed into a full queue");
      end
      count <= count_next;
      assert (!(pop && !head_valid)) else $error("completion popped from an empty queue");
      assert ((DEPTH % CHANNELS == 0) && (DEPTH >= 32) && (DEPTH <= 64)) else $error("DEPTH must be a multiple of 4 from 32 to 64");
    end
  end

  // entry storage, one gated clock per entry
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic entry_clk;

      urm_clock_gate u_clock_gate (
        .clk(clk),
        .enable(push_accept[c] && (write_pointer[c] == POINTER_W'(e))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      completion_t stored;

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= push[c];
        end
      end

      assign entry[c][e] = stored;
    end
  end

  // head of the channel whose turn it is
  assign head_valid = (count[current] != '0);
  assign head = entry[current][read_pointer[current]];
  assign head_channel = current;

  // turn bookkeeping
  always_comb begin
    turn_length = (weight[current] == '0) ? 8'd1 : weight[current];
    served_next = served + 8'(pop_channel[current]);
    stay = holds_next[current] && (served_next < turn_length);

    // first channel after the current one that will hold a frame
    found = 1'b0;
    candidate = current;
    for (int step = 1; step <= CHANNELS; step++) begin
      if (!found && holds_next[2'(current + 2'(step))]) begin
        found = 1'b1;
        candidate = 2'(current + 2'(step));
      end
    end

    current_next = stay ? current : candidate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      served <= '0;
    end else begin
      current <= current_next;
      if (stay) begin
        served <= served_next;
      end else begin
        served <= '0;
      end
    end
  end

endmodule
