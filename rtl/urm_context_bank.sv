// One context bank of 256 contexts. An operation granted by the crossbar, or an
// ageing sweep step in a cycle the crossbar leaves free, reads its context in
// B0 and registers the read data at the end of B1. B2 picks the newest value
// of the context, adds the fragment's bytes, compares the length and checks
// the frame's channel, and B3 applies the state table, writes the result back,
// pushes the completion or release and links the old tail page to the
// fragment. B2 takes a newer value of the same context from B3, B4 or B5 when
// the memory has not written it yet, and the matches for that are found in B1.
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
  output logic pass_end,
  input  logic op_valid,
  input  logic op_offered,
  input  fragment_op_t op,
  input  logic [1:0] op_channel,
  output logic stage_load,
  output logic [3:0] stage_valid,
  output logic ram_write_enable,
  output logic [BANK_ADDR_W-1:0] ram_write_address,
  output logic [31:0] ram_write_data,
  output logic ram_read_enable,
  output logic [BANK_ADDR_W-1:0] ram_read_address,
  input  logic [31:0] ram_read_data,
  output logic [1:0] event_channel,
  output logic completion_valid,
  output completion_t completion,
  output logic release_valid,
  output release_t release_chain,
  output logic link_valid,
  output logic [PAGE_W-1:0] link_page,
  output logic [PAGE_W-1:0] link_next,
  output logic drop,
  output logic aged_drop,
  output logic frame_end_done
);

  // ageing sweep
  logic sweep_pending;
  logic sweep_insert;
  logic [BANK_ADDR_W-1:0] sweep_address;

  assign sweep_insert = sweep_pending && sweep_enable && !op_offered;
  assign pass_end = sweep_insert && sweep_address == '1;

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
  logic b0_flush;
  logic b0_last_fragment;
  logic b0_errored;
  logic b0_continued;
  logic b0_has_pages;
  logic [PAGE_W-1:0] b0_first_page;
  logic [PAGE_W-1:0] b0_last_page;
  logic [BYTES_W-1:0] b0_bytes;

  assign b0_load = op_valid || sweep_insert;

  // The data of B0 is chosen by op_offered, which comes before the room
  // count that op_valid waits for. The two differ only while B0 does not
  // load, since a sweep step needs room for eight releases and the crossbar
  // then grants every bank it offers.
  assert property (@(posedge clk) disable iff (!rst_n) !b0_load || (op_offered == op_valid))
    else $error("bank: offered operation differs from the grant at a B0 load");

  // A flush hands one held page and nothing else.
  assert property (@(posedge clk) disable iff (!rst_n) !(op_valid && op.flush) ||
                   (!op.last_fragment && !op.errored && !op.truncated && op.has_pages &&
                    op.first_page == op.last_page && op.bytes == '0))
    else $error("bank: flush operation with bytes, LF, an error or more than one page");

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
      b0_flush <= 1'b0;
      b0_last_fragment <= 1'b0;
      b0_errored <= 1'b0;
      b0_continued <= 1'b0;
      b0_has_pages <= 1'b0;
      b0_first_page <= '0;
      b0_last_page <= '0;
      b0_bytes <= '0;
    end else begin
      b0_sweep <= !op_offered;
      b0_channel <= op_channel;
      b0_address <= op_offered ? op.context_index[CONTEXT_W-1:2] : sweep_address;
      b0_flush <= op.flush;
      b0_last_fragment <= op.last_fragment;
      b0_errored <= op.errored || op.truncated;
      b0_continued <= op.continued;
      b0_has_pages <= op.has_pages;
      b0_first_page <= op.first_page;
      b0_last_page <= op.last_page;
      b0_bytes <= op.bytes;
    end
  end

  // B0: read address and fragment length checks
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
  logic b1_flush;
  logic b1_last_fragment;
  logic b1_bad;
  logic b1_continued;
  logic b1_has_pages;
  logic [PAGE_W-1:0] b1_first_page;
  logic [PAGE_W-1:0] b1_last_page;
  logic [BYTES_W-1:0] b1_bytes;
  logic [FRAME_WORDS_W-1:0] b1_room;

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
      b1_flush <= 1'b0;
      b1_last_fragment <= 1'b0;
      b1_bad <= 1'b0;
      b1_continued <= 1'b0;
      b1_has_pages <= 1'b0;
      b1_first_page <= '0;
      b1_last_page <= '0;
      b1_bytes <= '0;
      b1_room <= '0;
    end else begin
      b1_sweep <= b0_sweep;
      b1_channel <= b0_channel;
      b1_address <= b0_address;
      b1_flush <= b0_flush;
      b1_last_fragment <= b0_last_fragment;
      b1_bad <= b0_errored || b0_over;
      b1_continued <= b0_continued;
      b1_has_pages <= b0_has_pages;
      b1_first_page <= b0_first_page;
      b1_last_page <= b0_last_page;
      b1_bytes <= b0_bytes;
      b1_room <= b0_room[12:2];
    end
  end

  // B2 to B5 registers, declared here for the forward matches
  logic b2_valid;
  logic [BANK_ADDR_W-1:0] b2_address;
  logic b3_valid;
  logic [BANK_ADDR_W-1:0] b3_address;
  context_word_t b3_result;
  logic b4_valid;
  logic [BANK_ADDR_W-1:0] b4_address;
  context_word_t b4_word;
  context_word_t b5_word;

  // B1: forward matches
  logic match_b3;
  logic match_b4;
  logic match_b5;

  assign match_b3 = b2_valid && b2_address == b1_address;
  assign match_b4 = b3_valid && b3_address == b1_address;
  assign match_b5 = b4_valid && b4_address == b1_address;

  // B2 registers. The read data goes into b2_read with no logic in front,
  // because the macro gives it late after the falling edge and its wire from
  // the west column takes most of the half cycle.
  logic b2_clk;
  context_word_t b2_read;
  logic b2_sweep;
  logic [1:0] b2_channel;
  logic b2_flush;
  logic b2_last_fragment;
  logic b2_bad;
  logic b2_continued;
  logic b2_has_pages;
  logic [PAGE_W-1:0] b2_first_page;
  logic [PAGE_W-1:0] b2_last_page;
  logic [BYTES_W-1:0] b2_bytes;
  logic [FRAME_WORDS_W-1:0] b2_room;
  logic b2_forward;
  logic b2_forward_b3;
  logic b2_forward_b4;

  urm_clock_gate u_b2_gate (
    .clk(clk),
    .enable(b1_valid),
    .test_enable(scan_en),
    .gated_clk(b2_clk)
  );

  always_ff @(posedge b2_clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_read <= '0;
      b2_sweep <= 1'b0;
      b2_channel <= '0;
      b2_address <= '0;
      b2_flush <= 1'b0;
      b2_last_fragment <= 1'b0;
      b2_bad <= 1'b0;
      b2_continued <= 1'b0;
      b2_has_pages <= 1'b0;
      b2_first_page <= '0;
      b2_last_page <= '0;
      b2_bytes <= '0;
      b2_room <= '0;
      b2_forward <= 1'b0;
      b2_forward_b3 <= 1'b0;
      b2_forward_b4 <= 1'b0;
    end else begin
      b2_read <= context_word_t'(ram_read_data);
      b2_sweep <= b1_sweep;
      b2_channel <= b1_channel;
      b2_address <= b1_address;
      b2_flush <= b1_flush;
      b2_last_fragment <= b1_last_fragment;
      b2_bad <= b1_bad;
      b2_continued <= b1_continued;
      b2_has_pages <= b1_has_pages;
      b2_first_page <= b1_first_page;
      b2_last_page <= b1_last_page;
      b2_bytes <= b1_bytes;
      b2_room <= b1_room;
      b2_forward <= match_b3 || match_b4 || match_b5;
      b2_forward_b3 <= match_b3;
      b2_forward_b4 <= match_b4;
    end
  end

  // B2: newest value of the context, byte-count add and length compare
  context_word_t forward_word;
  context_word_t current;
  logic [BYTES_W-1:0] frame_bytes;
  logic frame_over;

  always_comb begin
    if (b2_forward_b3) begin
      forward_word = b3_result;
    end else if (b2_forward_b4) begin
      forward_word = b4_word;
    end else begin
      forward_word = b5_word;
    end
  end

  assign current = b2_forward ? forward_word : b2_read;

  // A frame that is kept never exceeds 4096 bytes, so we add only 13 bits.
  assign frame_bytes = {1'b0, {current.words, 2'b00} + b2_bytes[12:0]};

  // The room left by the fragment is compared instead of the sum, so the
  // length check runs beside the add. An open frame's count is whole words,
  // so B1 keeps only the room's whole words.
  assign frame_over = current.words > b2_room;

  // B2: channel checks beside the add, so that B3 takes them from flops
  logic current_in_frame;
  logic own_channel;
  logic misplaced;
  logic flush_release;

  assign current_in_frame = current.state == CONTEXT_IN_FRAME;
  assign own_channel = current.channel == b2_channel;
  assign misplaced = current_in_frame ? !own_channel : b2_continued;
  assign flush_release = b2_flush && !b2_sweep && !(current_in_frame && own_channel);

  // B3 registers
  logic b3_clk;
  logic [1:0] b3_channel;
  context_word_t b3_current;
  logic [BYTES_W-1:0] b3_frame_bytes;
  logic b3_over;
  logic b3_misplaced;
  logic b3_flush_release;
  logic b3_sweep;
  logic b3_flush;
  logic b3_last_fragment;
  logic b3_bad;
  logic b3_has_pages;
  logic [PAGE_W-1:0] b3_first_page;
  logic [PAGE_W-1:0] b3_last_page;
  logic [BYTES_W-1:0] b3_bytes;

  urm_clock_gate u_b3_gate (
    .clk(clk),
    .enable(b2_valid),
    .test_enable(scan_en),
    .gated_clk(b3_clk)
  );

  always_ff @(posedge b3_clk or negedge rst_n) begin
    if (!rst_n) begin
      b3_channel <= '0;
      b3_address <= '0;
      b3_current <= '0;
      b3_frame_bytes <= '0;
      b3_over <= 1'b0;
      b3_misplaced <= 1'b0;
      b3_flush_release <= 1'b0;
      b3_sweep <= 1'b0;
      b3_flush <= 1'b0;
      b3_last_fragment <= 1'b0;
      b3_bad <= 1'b0;
      b3_has_pages <= 1'b0;
      b3_first_page <= '0;
      b3_last_page <= '0;
      b3_bytes <= '0;
    end else begin
      b3_channel <= b2_channel;
      b3_address <= b2_address;
      b3_current <= current;
      b3_frame_bytes <= frame_bytes;
      b3_over <= frame_over;
      b3_misplaced <= misplaced;
      b3_flush_release <= flush_release;
      b3_sweep <= b2_sweep;
      b3_flush <= b2_flush;
      b3_last_fragment <= b2_last_fragment;
      b3_bad <= b2_bad;
      b3_has_pages <= b2_has_pages;
      b3_first_page <= b2_first_page;
      b3_last_page <= b2_last_page;
      b3_bytes <= b2_bytes;
    end
  end

  // B3: state table. Head and tail are left holding the chain to complete or
  // release, so the actions take the chain from the written word, except for
  // a flush that releases its page and leaves the word as it was. b3_bad
  // already covers a fragment that alone is too long, where the room compare
  // is meaningless.
  logic in_frame;
  logic open_chain;
  logic frame_bad;
  logic aged;
  logic result_complete;
  logic result_release;
  logic result_link;
  logic result_drop;

  assign in_frame = b3_current.state == CONTEXT_IN_FRAME;
  assign open_chain = in_frame && b3_current.linked;
  assign frame_bad = b3_bad || b3_misplaced || (in_frame && b3_over);
  assign aged = b3_sweep && in_frame && b3_current.age == 2'd3;

  always_comb begin
    b3_result = b3_current;
    result_complete = 1'b0;
    result_release = 1'b0;
    result_link = 1'b0;
    result_drop = 1'b0;
    if (b3_sweep) begin
      if (aged) begin
        b3_result.state = CONTEXT_DISCARD;
        result_release = b3_current.linked;
      end else if (in_frame) begin
        b3_result.age = b3_current.age + 2'd1;
      end
    end else if (b3_flush_release) begin
      result_release = 1'b1;
    end else begin
      // pages onto the chain. A flush is no sign of life from the source,
      // so it leaves the age alone.
      b3_result.age = b3_flush ? b3_current.age : 2'd0;
      b3_result.head = open_chain ? b3_current.head : b3_first_page;
      b3_result.tail = (open_chain && !b3_has_pages) ? b3_current.tail : b3_last_page;
      b3_result.linked = open_chain || b3_has_pages;
      result_link = open_chain && b3_has_pages;

      // a flush that gets here only appends its page
      if (!b3_flush) begin
        b3_result.words = in_frame ? b3_frame_bytes[12:2] : b3_bytes[12:2];
        case (b3_current.state)
          CONTEXT_IDLE, CONTEXT_IN_FRAME: begin
            if (frame_bad) begin
              b3_result.state = b3_last_fragment ? CONTEXT_IDLE : CONTEXT_DISCARD;
              result_release = b3_result.linked;
              result_drop = 1'b1;
            end else begin
              if (!in_frame) begin
                b3_result.channel = b3_channel;
              end
              b3_result.state = b3_last_fragment ? CONTEXT_IDLE : CONTEXT_IN_FRAME;
              result_complete = b3_last_fragment;
            end
          end
          CONTEXT_DISCARD: begin
            b3_result.state = b3_last_fragment ? CONTEXT_IDLE : CONTEXT_DISCARD;
            result_release = b3_has_pages;
          end
          default: begin
            b3_result.state = b3_last_fragment ? CONTEXT_IDLE : CONTEXT_STALE;
            result_release = b3_has_pages;
            result_drop = b3_last_fragment;
          end
        endcase
      end
    end
  end

  // An open frame's count is whole words, and until the frame is linked all
  // of them sit in one part-filled page. Every completion has a chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (b3_valid) begin
      assert (!(b3_result.state == CONTEXT_IN_FRAME && !b3_sweep && !b3_flush) ||
              (in_frame ? b3_frame_bytes[1:0] : b3_bytes[1:0]) == 2'd0)
        else $error("bank: open frame at context %0d ends in a part word", {b3_address, bank_index});
      assert (!(b3_result.state == CONTEXT_IN_FRAME && !b3_result.linked) ||
              b3_result.words < FRAME_WORDS_W'(WORDS_PER_PAGE))
        else $error("bank: unlinked frame at context %0d has %0d words", {b3_address, bank_index}, b3_result.words);
      assert (!result_complete || b3_result.linked)
        else $error("bank: completion at context %0d without pages", {b3_address, bank_index});
    end
  end

  // B4 and B5 hold the words written in the two previous cycles
  logic b4_clk;
  logic b5_clk;

  urm_clock_gate u_b4_gate (
    .clk(clk),
    .enable(b3_valid),
    .test_enable(scan_en),
    .gated_clk(b4_clk)
  );

  always_ff @(posedge b4_clk or negedge rst_n) begin
    if (!rst_n) begin
      b4_address <= '0;
      b4_word <= '0;
    end else begin
      b4_address <= b3_address;
      b4_word <= b3_result;
    end
  end

  urm_clock_gate u_b5_gate (
    .clk(clk),
    .enable(b4_valid),
    .test_enable(scan_en),
    .gated_clk(b5_clk)
  );

  always_ff @(posedge b5_clk or negedge rst_n) begin
    if (!rst_n) begin
      b5_word <= '0;
    end else begin
      b5_word <= b4_word;
    end
  end

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_valid <= 1'b0;
      b1_valid <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
    end else begin
      b0_valid <= b0_load;
      b1_valid <= b0_valid;
      b2_valid <= b1_valid;
      b3_valid <= b2_valid;
      b4_valid <= b3_valid;
    end
  end

  assign stage_load = b0_load;
  assign stage_valid = {b3_valid, b2_valid, b1_valid, b0_valid};

  // B3: write back
  assign ram_write_enable = b3_valid;
  assign ram_write_address = b3_address;
  assign ram_write_data = b3_result;

  // B3: completion, or release and drop
  assign event_channel = b3_channel;
  assign completion_valid = b3_valid && result_complete;
  assign completion.head = b3_result.head;
  assign completion.bytes = in_frame ? b3_frame_bytes : b3_bytes;
  assign completion.context_index = {b3_address, bank_index};
  assign release_valid = b3_valid && result_release;
  assign release_chain.head = b3_flush_release ? b3_first_page : b3_result.head;
  assign release_chain.tail = b3_flush_release ? b3_last_page : b3_result.tail;
  assign drop = b3_valid && result_drop;
  assign aged_drop = b3_valid && aged;
  assign frame_end_done = b3_valid && !b3_sweep && b3_last_fragment;

  // B3: link the old tail to the fragment
  assign link_valid = b3_valid && result_link;
  assign link_page = b3_current.tail;
  assign link_next = b3_first_page;

endmodule
