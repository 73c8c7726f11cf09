// Four channels onto four context banks, round-robin per bank, with at most
// one LF operation granted a cycle over all banks and at most as many banks
// granted a cycle as grant_room allows. When the room holds a bank back, that
// bank comes first in the next cycle. Every decision is a flat sum of products
// over one-hot registers, because op_ready goes back to the intakes and the
// grant selects the B0 data in the same cycle.
module urm_context_crossbar
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] grant_room,
  input  logic [CHANNELS-1:0] op_valid,
  input  fragment_op_t [CHANNELS-1:0] op,
  output logic [CHANNELS-1:0] op_ready,
  output logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_offered,
  output fragment_op_t [BANKS-1:0] bank_op,
  output logic [BANKS-1:0][1:0] bank_channel
);

  // Places from a pointer to a channel in round-robin order, 1 for the
  // channel after the pointer up to CHANNELS for the pointer's own.
  function automatic int distance(int from, int to);
    return ((to - from + CHANNELS - 1) % CHANNELS) + 1;
  endfunction

  // operations by kind and bank
  logic [CHANNELS-1:0] last_waiting;
  logic [CHANNELS-1:0] other_waiting;
  logic [CHANNELS-1:0][BANKS-1:0] target;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      last_waiting[channel] = op_valid[channel] && op[channel].last_fragment;
      other_waiting[channel] = op_valid[channel] && !op[channel].last_fragment;
      for (int bank = 0; bank < BANKS; bank++) begin
        target[channel][bank] = op[channel].context_index[1:0] == 2'(bank);
      end
    end
  end

  // LF slot
  // The completion queue takes one push a cycle, so only the channel holding
  // the slot may offer an LF operation to its bank, where it goes ahead of the
  // bank's round-robin. The slot passes by round-robin among the channels
  // waiting with LF operations, after the one granted last (slot_last).
  logic [CHANNELS-1:0] slot_last;
  logic [CHANNELS-1:0] holder;
  logic [BANKS-1:0] holder_bank;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      holder[channel] = 1'b0;
      for (int pointer = 0; pointer < CHANNELS; pointer++) begin
        logic clear;
        clear = slot_last[pointer];
        for (int step = 1; step < distance(pointer, channel); step++) begin
          clear = clear && !last_waiting[(pointer + step) % CHANNELS];
        end
        holder[channel] = holder[channel] || clear;
      end
      holder[channel] = holder[channel] && last_waiting[channel];
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      holder_bank[bank] = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        holder_bank[bank] = holder_bank[bank] || (holder[channel] && target[channel][bank]);
      end
    end
  end

  // Round-robin among the other operations of each bank, after the last
  // winner. The slot holder needs no place in it, because it wins its bank.
  logic [BANKS-1:0][CHANNELS-1:0] winner_last;
  logic [BANKS-1:0][CHANNELS-1:0] other_request;
  logic [BANKS-1:0][CHANNELS-1:0] round_robin;
  logic [BANKS-1:0][CHANNELS-1:0] select;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        other_request[bank][channel] = other_waiting[channel] && target[channel][bank];
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        round_robin[bank][channel] = 1'b0;
        for (int pointer = 0; pointer < CHANNELS; pointer++) begin
          logic clear;
          clear = winner_last[bank][pointer];
          for (int step = 1; step < distance(pointer, channel); step++) begin
            clear = clear && !other_request[bank][(pointer + step) % CHANNELS];
          end
          round_robin[bank][channel] = round_robin[bank][channel] || clear;
        end
        round_robin[bank][channel] = round_robin[bank][channel] && other_request[bank][channel];
        select[bank][channel] = (holder[channel] && target[channel][bank]) || (!holder_bank[bank] && round_robin[bank][channel]);
      end
      bank_offered[bank] = holder_bank[bank] || other_request[bank] != '0;
    end
  end

  // Room for grants, taken in bank order from first_bank. A bank may grant
  // while fewer offered banks come before it than there is room for.
  logic [BANKS-1:0] first_bank;
  logic [BANKS-1:0] room_left;
  logic [BANKS-1:0] held_back;
  logic [BANKS-1:0] first_held;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      room_left[bank] = 1'b0;
      for (int first = 0; first < BANKS; first++) begin
        logic [1:0] offered_before;
        offered_before = '0;
        for (int step = 0; step < (bank - first + BANKS) % BANKS; step++) begin
          offered_before = offered_before + 2'(bank_offered[(first + step) % BANKS]);
        end
        room_left[bank] = room_left[bank] || (first_bank[first] && grant_room[offered_before]);
      end
      held_back[bank] = bank_offered[bank] && !room_left[bank];
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      first_held[bank] = 1'b0;
      for (int first = 0; first < BANKS; first++) begin
        logic clear;
        clear = first_bank[first];
        for (int step = 0; step < (bank - first + BANKS) % BANKS; step++) begin
          clear = clear && !held_back[(first + step) % BANKS];
        end
        first_held[bank] = first_held[bank] || clear;
      end
      first_held[bank] = first_held[bank] && held_back[bank];
    end
  end

  // grants, and the operation that each bank takes
  always_comb begin
    op_ready = '0;
    bank_op = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_valid[bank] = bank_offered[bank] && room_left[bank];
      bank_channel[bank] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        op_ready[channel] = op_ready[channel] || (select[bank][channel] && room_left[bank]);
        if (select[bank][channel]) begin
          bank_channel[bank] = bank_channel[bank] | 2'(channel);
        end
        bank_op[bank] = bank_op[bank] | (op[channel] & {$bits(fragment_op_t){select[bank][channel]}});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_last <= {BANKS{CHANNELS'(1)}};
      slot_last <= CHANNELS'(1);
      first_bank <= BANKS'(1);
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_valid[bank]) begin
          winner_last[bank] <= select[bank];
        end
      end
      if ((op_ready & holder) != '0) begin
        slot_last <= holder;
      end
      if (held_back != '0) begin
        first_bank <= first_held;
      end
    end
  end

  // Reference arbiter, for the check below: the slot search, the room count
  // and the round-robin one step at a time from encoded pointers.
  logic [1:0] slot_last_index;
  logic [1:0] first_bank_index;
  logic [BANKS-1:0][1:0] winner_last_index;
  logic reference_slot_found;
  logic [1:0] reference_slot;
  logic [CHANNELS-1:0] reference_offered;
  logic [BANKS-1:0][CHANNELS-1:0] reference_request;
  logic [BANKS-1:0] reference_allowed;
  logic [1:0] reference_first_bank;
  logic [BANKS-1:0] reference_valid;
  logic [BANKS-1:0][1:0] reference_channel;
  logic [CHANNELS-1:0] reference_ready;

  always_comb begin
    slot_last_index = '0;
    first_bank_index = '0;
    winner_last_index = '0;
    for (int index = 0; index < CHANNELS; index++) begin
      if (slot_last[index]) begin
        slot_last_index = 2'(index);
      end
      if (first_bank[index]) begin
        first_bank_index = 2'(index);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (winner_last[bank][index]) begin
          winner_last_index[bank] = 2'(index);
        end
      end
    end

    reference_slot_found = 1'b0;
    reference_slot = slot_last_index;
    for (int offset = 1; offset <= CHANNELS; offset++) begin
      if (!reference_slot_found && last_waiting[2'(slot_last_index + 2'(offset))]) begin
        reference_slot_found = 1'b1;
        reference_slot = slot_last_index + 2'(offset);
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reference_offered[channel] = op_valid[channel] && (!op[channel].last_fragment || reference_slot == 2'(channel));
      for (int bank = 0; bank < BANKS; bank++) begin
        reference_request[bank][channel] = reference_offered[channel] && op[channel].context_index[1:0] == 2'(bank);
      end
    end

    reference_allowed = '0;
    reference_first_bank = first_bank_index;
    begin
      logic [2:0] count;
      logic held;
      logic [1:0] bank_index;
      count = '0;
      held = 1'b0;
      for (int offset = 0; offset < BANKS; offset++) begin
        bank_index = first_bank_index + 2'(offset);
        if (reference_request[bank_index] != '0) begin
          if (count < 3'($countones(grant_room))) begin
            reference_allowed[bank_index] = 1'b1;
            count = count + 3'd1;
          end else if (!held) begin
            held = 1'b1;
            reference_first_bank = bank_index;
          end
        end
      end
    end

    reference_valid = '0;
    reference_channel = '0;
    reference_ready = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reference_allowed[bank] && reference_slot_found && reference_request[bank][reference_slot]) begin
        reference_valid[bank] = 1'b1;
        reference_channel[bank] = reference_slot;
      end
      for (int offset = 1; offset <= CHANNELS; offset++) begin
        if (reference_allowed[bank] && !reference_valid[bank] && reference_request[bank][2'(winner_last_index[bank] + 2'(offset))]) begin
          reference_valid[bank] = 1'b1;
          reference_channel[bank] = winner_last_index[bank] + 2'(offset);
        end
      end
      if (reference_valid[bank]) begin
        reference_ready[reference_channel[bank]] = 1'b1;
      end
    end
  end

  // LF wait bound
  // The slot's holder is granted at once when every bank may grant, and the
  // slot reaches every channel waiting with an LF operation within three
  // grants, so no LF operation waits more than three cycles in which all
  // four banks may grant. Cycles with less room are not counted.
  logic [CHANNELS-1:0][2:0] last_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_wait <= '0;
    end else begin
      assert ($countones(op_ready & last_waiting) <= 1) else $error("two LF operations granted in one cycle");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!last_waiting[channel] || op_ready[channel]) begin
          last_wait[channel] <= '0;
        end else if (grant_room[BANKS-1]) begin
          last_wait[channel] <= last_wait[channel] + 3'd1;
          assert (last_wait[channel] < 3'd3)
            else $error("channel %0d: LF operation waited more than three cycles for its grant", channel);
        end
      end
    end
  end

  // one-hot arbiter against the reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ($onehot(slot_last) && $onehot(first_bank))
        else $error("crossbar: slot or first bank pointer not one-hot");
      for (int bank = 0; bank < BANKS; bank++) begin
        assert ($onehot(winner_last[bank]))
          else $error("crossbar: bank %0d winner pointer not one-hot", bank);
        assert ($onehot0(select[bank]) && (bank_offered[bank] == (select[bank] != '0)))
          else $error("crossbar: bank %0d select not one-hot or not offered", bank);
      end
      assert ((grant_room & (grant_room + 1'b1)) == '0)
        else $error("crossbar: grant room is not a thermometer code");
      assert (op_ready == reference_ready && bank_valid == reference_valid)
        else $error("crossbar: grants differ from the reference arbiter");
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!bank_valid[bank] || bank_channel[bank] == reference_channel[bank])
          else $error("crossbar: bank %0d granted another channel than the reference", bank);
      end
      assert (held_back == '0 || first_held == (BANKS'(1) << reference_first_bank))
        else $error("crossbar: first bank differs from the reference");
    end
  end

endmodule
