// One context bank of 256 contexts. An operation granted by the crossbar, or an
// ageing sweep step in a cycle the crossbar leaves free, reads its context in
// B0. B1 picks the newest value of the context, adds the fragment's bytes and
// compares the length, and B2 applies the state table, writes the result back,
// pushes the completion or release and links the old tail page to the
// fragment. B1 takes a newer value of the same context from B2 or B3 when the
// memory has not written it yet, and the matches for that are found in B0.
module urm_context_bank
  import urm_pkg::*;
(
  input  logic scan_en,
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] bank_index,
  input  logic [12:0] max_frame_bytes,
  input  logic sweep_enable,
  input  logic age_step,
  input  logic op_valid,
  input  fragment_op_t op,
  input  logic [1:0] op_channel,
  output logic stage_load,
  output logic [2:0] stage_valid,
  output logic ram_write_enable,
  output logic [BANK_ADDR_W-1:0] ram_write_address,
  output logic [31:0] ram_write_data,
  output logic ram_read_enable,
  output logic [BANK_ADDR_W-1:0] ram_read_address,
  input  logic [31:0] ram_read_data,
  input  logic [CHANNELS-1:0] completion_full,
  output logic [1:0] event_channel,
  output logic completion_valid,
  output completion_t completion,
  output logic release_valid,
  output release_t release_chain,
  output logic link_valid,
  output logic [PAGE_W-1:0] link_page,
  output logic [PAGE_W-1:0] link_next,
  output logic drop,
  output logic aged_drop
);

  // ageing sweep
  logic sweep_pending;
  logic sweep_insert;
  logic [BANK_ADDR_W-1:0] sweep_address;

  assign sweep_insert = sweep_pending && sweep_enable && !op_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      sweep_address <= '0;
    end else begin
      sweep_pending <= age_step || (sweep_pending && !sweep_insert);
      if (sweep_insert) begin
        sweep_address <= sweep_address + 1'b1;
      end
    end
  end

  // B0: operation or sweep step registered from X
  logic b0_load;
  logic b0_clk;
  logic b0_valid;
  logic b0_sweep;
  logic [1:0] b0_channel;
  logic [BANK_ADDR_W-1:0] b0_address;
  logic b0_last_fragment;
  logic b0_errored;
  logic b0_has_pages;
  logic [PAGE_W-1:0] b0_first_page;
  logic [PAGE_W-1:0] b0_last_page;
  logic [BYTES_W-1:0] b0_bytes;

  assign b0_load = op_valid || sweep_insert;

  urm_clock_gate u_b0_gate (
    .clk(clk),
    .enable(b0_load),
    .test_enable(scan_en),
    .gated_clk(b0_clk)
  );

  always_ff @(posedge b0_clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_sweep <= 1'b0;
      b0_channel <= '0;
      b0_address <= '0;
      b0_last_fragment <= 1'b0;
      b0_errored <= 1'b0;
      b0_has_pages <= 1'b0;
      b0_first_page <= '0;
      b0_last_page <= '0;
      b0_bytes <= '0;
    end else begin
      b0_sweep <= !op_valid;
      b0_channel <= op_channel;
      b0_address <= op_valid ? op.context_index[CONTEXT_W-1:2] : sweep_address;
      b0_last_fragment <= op.last_fragment;
      b0_errored <= op.errored || op.truncated;
      b0_has_pages <= op.has_pages;
      b0_first_page <= op.first_page;
      b0_last_page <= op.last_page;
      b0_bytes <= op.bytes;
    end
  end

  // B0: read address, fragment length checks and forward matches
  logic b0_over;
  logic [12:0] b0_room;

  assign ram_read_enable = b0_valid;
  assign ram_read_address = b0_address;
  assign b0_over = b0_bytes > BYTES_W'(max_frame_bytes);
  assign b0_room = max_frame_bytes - b0_bytes[12:0];

  // B1 registers
  logic b1_clk;
  logic b1_valid;
  logic b1_sweep;
  logic [1:0] b1_channel;
  logic [BANK_ADDR_W-1:0] b1_address;
  logic b1_last_fragment;
  logic b1_bad;
  logic b1_has_pages;
  logic [PAGE_W-1:0] b1_first_page;
  logic [PAGE_W-1:0] b1_last_page;
  logic [BYTES_W-1:0] b1_bytes;
  logic [12:0] b1_room;
  logic b1_forward;
  logic b1_forward_b2;

  // B2 and B3 registers, declared here for the forward matches
  logic b2_valid;
  logic [BANK_ADDR_W-1:0] b2_address;
  context_word_t b2_result;
  context_word_t b3_word;

  urm_clock_gate u_b1_gate (
    .clk(clk),
    .enable(b0_valid),
    .test_enable(scan_en),
    .gated_clk(b1_clk)
  );

  always_ff @(posedge b1_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_sweep <= 1'b0;
      b1_channel <= '0;
      b1_address <= '0;
      b1_last_fragment <= 1'b0;
      b1_bad <= 1'b0;
      b1_has_pages <= 1'b0;
      b1_first_page <= '0;
      b1_last_page <= '0;
      b1_bytes <= '0;
      b1_room <= '0;
      b1_forward <= 1'b0;
      b1_forward_b2 <= 1'b0;
    end else begin
      b1_sweep <= b0_sweep;
      b1_channel <= b0_channel;
      b1_address <= b0_address;
      b1_last_fragment <= b0_last_fragment;
      b1_bad <= b0_errored || b0_over;
      b1_has_pages <= b0_has_pages;
      b1_first_page <= b0_first_page;
      b1_last_page <= b0_last_page;
      b1_bytes <= b0_bytes;
      b1_room <= b0_room;
      b1_forward <= (b1_valid && b1_address == b0_address) || (b2_valid && b2_address == b0_address);
      b1_forward_b2 <= b1_valid && b1_address == b0_address;
    end
  end

  // B1: forward select on the half-cycle path after the read data. Only the
  // forward mux, the add and the length compare sit between the read data and
  // the B2 registers; the state table waits for B2.
  context_word_t forward_word;
  context_word_t current;
  logic [BYTES_W-1:0] frame_bytes;
  logic frame_over;

  assign forward_word = b1_forward_b2 ? b2_result : b3_word;
  assign current = b1_forward ? forward_word : context_word_t'(ram_read_data);

  // A frame that is kept never exceeds 4096 bytes, so we add only 13 bits to
  // shorten the carry chain on this path.
  assign frame_bytes = {1'b0, current.bytes[12:0] + b1_bytes[12:0]};

  // The room left by the fragment is compared instead of the sum, so the
  // length check runs beside the add.
  assign frame_over = current.bytes > BYTES_W'(b1_room);

  // B2 registers
  logic b2_clk;
  logic [1:0] b2_channel;
  context_word_t b2_current;
  logic [BYTES_W-1:0] b2_frame_bytes;
  logic b2_over;
  logic b2_sweep;
  logic b2_last_fragment;
  logic b2_bad;
  logic b2_has_pages;
  logic [PAGE_W-1:0] b2_first_page;
  logic [PAGE_W-1:0] b2_last_page;
  logic [BYTES_W-1:0] b2_bytes;

  urm_clock_gate u_b2_gate (
    .clk(clk),
    .enable(b1_valid),
    .test_enable(scan_en),
    .gated_clk(b2_clk)
  );

  always_ff @(posedge b2_clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_channel <= '0;
      b2_address <= '0;
      b2_current <= '0;
      b2_frame_bytes <= '0;
      b2_over <= 1'b0;
      b2_sweep <= 1'b0;
      b2_last_fragment <= 1'b0;
      b2_bad <= 1'b0;
      b2_has_pages <= 1'b0;
      b2_first_page <= '0;
      b2_last_page <= '0;
      b2_bytes <= '0;
    end else begin
      b2_channel <= b1_channel;
      b2_address <= b1_address;
      b2_current <= current;
      b2_frame_bytes <= frame_bytes;
      b2_over <= frame_over;
      b2_sweep <= b1_sweep;
      b2_last_fragment <= b1_last_fragment;
      b2_bad <= b1_bad;
      b2_has_pages <= b1_has_pages;
      b2_first_page <= b1_first_page;
      b2_last_page <= b1_last_page;
      b2_bytes <= b1_bytes;
    end
  end

  // B2: state table. Whatever the outcome, head and tail are left holding the
  // chain to complete or release, so the actions take the chain from the
  // written word. b2_bad already covers a fragment that alone is too long,
  // where the room compare is meaningless.
  logic in_frame;
  logic frame_bad;
  logic aged;
  logic result_complete;
  logic result_release;
  logic result_link;
  logic result_drop;

  assign in_frame = b2_current.state == CONTEXT_IN_FRAME;
  assign frame_bad = b2_bad || (in_frame && b2_over);
  assign aged = b2_sweep && in_frame && b2_current.age == 2'd3;

  always_comb begin
    b2_result = b2_current;
    result_complete = 1'b0;
    result_release = 1'b0;
    result_link = 1'b0;
    result_drop = 1'b0;
    if (b2_sweep) begin
      if (aged) begin
        b2_result.state = CONTEXT_DISCARD;
        result_release = 1'b1;
      end else if (in_frame) begin
        b2_result.age = b2_current.age + 2'd1;
      end
    end else begin
      b2_result.age = 2'd0;
      b2_result.head = in_frame ? b2_current.head : b2_first_page;
      b2_result.tail = (in_frame && !b2_has_pages) ? b2_current.tail : b2_last_page;
      b2_result.bytes = in_frame ? b2_frame_bytes : b2_bytes;
      case (b2_current.state)
        CONTEXT_IDLE, CONTEXT_IN_FRAME: begin
          result_link = in_frame && b2_has_pages;
          if (frame_bad) begin
            b2_result.state = b2_last_fragment ? CONTEXT_IDLE : CONTEXT_DISCARD;
            result_release = in_frame || b2_has_pages;
            result_drop = 1'b1;
          end else begin
            b2_result.state = b2_last_fragment ? CONTEXT_IDLE : CONTEXT_IN_FRAME;
            result_complete = b2_last_fragment;
          end
        end
        CONTEXT_DISCARD: begin
          b2_result.state = b2_last_fragment ? CONTEXT_IDLE : CONTEXT_DISCARD;
          result_release = b2_has_pages;
        end
        default: begin
          b2_result.state = b2_last_fragment ? CONTEXT_IDLE : CONTEXT_STALE;
          result_release = b2_has_pages;
          result_drop = b2_last_fragment;
        end
      endcase
    end
  end

  // B3 holds the word written in the previous cycle
  logic b3_clk;

  urm_clock_gate u_b3_gate (
    .clk(clk),
    .enable(b2_valid),
    .test_enable(scan_en),
    .gated_clk(b3_clk)
  );

  always_ff @(posedge b3_clk or negedge rst_n) begin
    if (!rst_n) begin
      b3_word <= '0;
    end else begin
      b3_word <= b2_result;
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
    end else begin
      b0_valid <= b0_load;
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
    end
  end

  assign stage_load = b0_load;
  assign stage_valid = {b2_valid, b1_valid, b0_valid};

  // B2: write back
  assign ram_write_enable = b2_valid;
  assign ram_write_address = b2_address;
  assign ram_write_data = b2_result;

  // B2: completion, or release and drop when the completion queue is full
  logic b2_complete;
  logic queue_full;

  assign b2_complete = b2_valid && result_complete;
  assign queue_full = completion_full[b2_channel];
  assign event_channel = b2_channel;
  assign completion_valid = b2_complete && !queue_full;
  assign completion.head = b2_result.head;
  assign completion.bytes = b2_result.bytes;
  assign completion.context_index = {b2_address, bank_index};
  assign release_valid = (b2_valid && result_release) || (b2_complete && queue_full);
  assign release_chain.head = b2_result.head;
  assign release_chain.tail = b2_result.tail;
  assign drop = (b2_valid && result_drop) || (b2_complete && queue_full);
  assign aged_drop = b2_valid && aged;

  // B2: link the old tail to the fragment
  assign link_valid = b2_valid && result_link;
  assign link_page = b2_current.tail;
  assign link_next = b2_first_page;

endmodule
