// Four channels onto four context banks, oldest operation first. An
// operation's age runs from the cycle in which its intake loads it, and no
// operation is granted ahead of an older one that it competes with: at most
// one LF operation a cycle over all banks (the oldest), one operation a bank
// (the oldest it is offered) and as many banks as grant_room allows (those
// with the oldest picks). Every decision is a flat sum of products over
// registers, because op_ready goes back to the intakes and the grant selects
// the B0 data in the same cycle.
module urm_context_crossbar
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [BANKS-1:0] grant_room,
  input  logic [CHANNELS-1:0] op_valid,
  input  logic [CHANNELS-1:0] op_waiting,
  input  fragment_op_t [CHANNELS-1:0] op,
  output logic [CHANNELS-1:0] op_ready,
  output logic [BANKS-1:0] bank_valid,
  output logic [BANKS-1:0] bank_offered,
  output fragment_op_t [BANKS-1:0] bank_op,
  output logic [BANKS-1:0][1:0] bank_channel
);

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

  // Age order
  // An operation arrives in the cycle in which op_waiting rises, and the
  // intake drops op_waiting for a cycle after every grant, so no arrival is
  // missed. seen marks the channels that waited in the previous cycle, and
  // older[i][j] (i < j) orders two of them. A newcomer is younger than every
  // operation seen, and of two newcomers the lower channel is older. A fold
  // leaves op_waiting high, so the operation keeps its place.
  logic [CHANNELS-1:0][CHANNELS-1:0] age;

  urm_age_order u_age_order (
    .clk(clk),
    .rst_n(rst_n),
    .waiting(op_waiting),
    .junior_next('0),
    .age(age)
  );

  // LF slot
  // The completion queue takes one push a cycle, so only the oldest LF
  // operation is shown to its bank. The others are hidden for the cycle and
  // leave their banks free for non-LF operations.
  logic [CHANNELS-1:0] holder;
  logic [BANKS-1:0][CHANNELS-1:0] request;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      holder[channel] = last_waiting[channel];
      for (int other = 0; other < CHANNELS; other++) begin
        if (other != channel) begin
          holder[channel] = holder[channel] && (!last_waiting[other] || age[channel][other]);
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        request[bank][channel] = (other_waiting[channel] || holder[channel]) && target[channel][bank];
      end
    end
  end

  // each bank's oldest request
  logic [BANKS-1:0][CHANNELS-1:0] select;
  logic [CHANNELS-1:0] picked;

  always_comb begin
    picked = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        select[bank][channel] = request[bank][channel];
        for (int other = 0; other < CHANNELS; other++) begin
          if (other != channel) begin
            select[bank][channel] = select[bank][channel] && (!request[bank][other] || age[channel][other]);
          end
        end
        picked[channel] = picked[channel] || select[bank][channel];
      end
      bank_offered[bank] = request[bank] != '0;
    end
  end

  // Room for grants
  // A pick is granted while fewer older picks stand in other banks than
  // there is room for, so the room goes to the oldest picks.
  logic [CHANNELS-1:0] room_left;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [1:0] older_picks;
      older_picks = '0;
      for (int other = 0; other < CHANNELS; other++) begin
        if (other != channel) begin
          older_picks = older_picks + 2'(picked[other] && age[other][channel]);
        end
      end
      room_left[channel] = grant_room[older_picks];
    end
  end

  // grants, and the operation that each bank takes
  always_comb begin
    op_ready = '0;
    bank_op = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_valid[bank] = 1'b0;
      bank_channel[bank] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        bank_valid[bank] = bank_valid[bank] || (select[bank][channel] && room_left[channel]);
        op_ready[channel] = op_ready[channel] || (select[bank][channel] && room_left[channel]);
        if (select[bank][channel]) begin
          bank_channel[bank] = bank_channel[bank] | 2'(channel);
        end
        bank_op[bank] = bank_op[bank] | (op[channel] & {$bits(fragment_op_t){select[bank][channel]}});
      end
    end
  end

  // Reference arbiter, for the check below. Each operation is stamped with
  // the cycle of its arrival, and the channels are taken one at a time by
  // stamp and channel number. An LF operation after the first LF one is
  // skipped, even when the first loses its bank, and so is an operation
  // whose bank already has one. The others are granted while the room lasts.
  logic [31:0] reference_cycle;
  logic [CHANNELS-1:0] reference_stamped;
  logic [CHANNELS-1:0][31:0] reference_stamp;
  logic [CHANNELS-1:0][31:0] reference_arrival;
  logic [CHANNELS-1:0][1:0] reference_rank;
  logic [BANKS-1:0] reference_offered;
  logic [BANKS-1:0][1:0] reference_pick;
  logic [BANKS-1:0] reference_valid;
  logic [CHANNELS-1:0] reference_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_cycle <= '0;
      reference_stamped <= '0;
      reference_stamp <= '0;
    end else begin
      reference_cycle <= reference_cycle + 32'd1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (op_ready[channel]) begin
          reference_stamped[channel] <= 1'b0;
        end else if (op_waiting[channel] && !reference_stamped[channel]) begin
          reference_stamped[channel] <= 1'b1;
          reference_stamp[channel] <= reference_cycle;
        end
      end
    end
  end

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reference_arrival[channel] = reference_stamped[channel] ? reference_stamp[channel] : reference_cycle;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reference_rank[channel] = '0;
      for (int other = 0; other < CHANNELS; other++) begin
        if (op_valid[other] && (reference_arrival[other] < reference_arrival[channel]
                                || (reference_arrival[other] == reference_arrival[channel] && other < channel))) begin
          reference_rank[channel] = reference_rank[channel] + 2'd1;
        end
      end
    end

    reference_offered = '0;
    reference_pick = '0;
    reference_valid = '0;
    reference_ready = '0;
    begin
      logic last_taken;
      int grants;
      last_taken = 1'b0;
      grants = 0;
      for (int rank = 0; rank < CHANNELS; rank++) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          int bank;
          logic shown;
          bank = int'(op[channel].context_index[1:0]);
          shown = op_valid[channel] && reference_rank[channel] == 2'(rank) && !(op[channel].last_fragment && last_taken);
          if (op_valid[channel] && reference_rank[channel] == 2'(rank) && op[channel].last_fragment) begin
            last_taken = 1'b1;
          end
          if (shown && !reference_offered[bank]) begin
            reference_offered[bank] = 1'b1;
            reference_pick[bank] = 2'(channel);
            if (grants < $countones(grant_room)) begin
              reference_valid[bank] = 1'b1;
              reference_ready[channel] = 1'b1;
              grants = grants + 1;
            end
          end
        end
      end
    end
  end

  // Wait bound
  // In a cycle in which every bank may grant, an operation that is offered
  // and not granted always sees an older one granted: its bank's pick, or the
  // LF holder, or that holder's own bank pick. At most three operations are
  // older than it, so it waits at most three such cycles. Cycles with less
  // room, and the cycle of a fold, in which the operation is not offered,
  // are not counted.
  logic [CHANNELS-1:0][2:0] wait_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_cycles <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!op_waiting[channel] || op_ready[channel]) begin
          wait_cycles[channel] <= '0;
        end else if (op_valid[channel] && grant_room[BANKS-1]) begin
          wait_cycles[channel] <= wait_cycles[channel] + 3'd1;
          assert (wait_cycles[channel] < 3'd3)
            else $error("channel %0d: operation waited more than three full-room cycles for its grant", channel);
        end
      end
    end
  end

  // arbiter checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ((op_valid & ~op_waiting) == '0)
        else $error("crossbar: operation offered without its waiting flag");
      assert ($countones(op_ready & last_waiting) <= 1)
        else $error("crossbar: two LF operations granted in one cycle");
      for (int first = 0; first < CHANNELS; first++) begin
        for (int second = 0; second < CHANNELS; second++) begin
          for (int third = 0; third < CHANNELS; third++) begin
            assert (!(op_waiting[first] && op_waiting[second] && op_waiting[third]
                      && age[first][second] && age[second][third]) || age[first][third])
              else $error("crossbar: age order of channels %0d, %0d and %0d not transitive", first, second, third);
          end
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        assert ($onehot0(select[bank]) && (bank_offered[bank] == (select[bank] != '0)))
          else $error("crossbar: bank %0d select not one-hot or not offered", bank);
      end
      assert ((grant_room & (grant_room + 1'b1)) == '0)
        else $error("crossbar: grant room is not a thermometer code");
      assert (op_ready == reference_ready && bank_valid == reference_valid && bank_offered == reference_offered)
        else $error("crossbar: grants differ from the reference arbiter");
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!bank_offered[bank] || bank_channel[bank] == reference_pick[bank])
          else $error("crossbar: bank %0d offered another channel than the reference", bank);
      end
    end
  end

endmodule
