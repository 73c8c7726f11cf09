// Four channels onto four context banks, round-robin per bank, with at most
// one LF operation granted a cycle over all banks and at most grant_limit
// banks granted a cycle. When the limit holds a bank back, that bank comes
// first in the next cycle.
module urm_context_crossbar
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] grant_limit,
  input  logic [CHANNELS-1:0] op_valid,
  input  fragment_op_t [CHANNELS-1:0] op,
  output logic [CHANNELS-1:0] op_ready,
  output logic [BANKS-1:0] bank_valid,
  output fragment_op_t [BANKS-1:0] bank_op,
  output logic [BANKS-1:0][1:0] bank_channel
);

  logic [BANKS-1:0][CHANNELS-1:0] request;
  logic [BANKS-1:0] bank_request;
  logic [BANKS-1:0][CHANNELS-1:0] grant;
  logic [BANKS-1:0][1:0] last_winner;
  logic [1:0] candidate;

  // LF slot
  // The completion queue takes one push a cycle, so only the channel holding
  // the slot may offer an LF operation to its bank, where it goes ahead of the
  // bank's round-robin. The slot passes by round-robin among the channels
  // waiting with LF operations.
  logic [CHANNELS-1:0] last_waiting;
  logic [1:0] last_granted;
  logic [1:0] slot_channel;
  logic slot_found;
  logic [1:0] slot_candidate;
  logic [CHANNELS-1:0] offered;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      last_waiting[channel] = op_valid[channel] && op[channel].last_fragment;
    end

    slot_found = 1'b0;
    slot_channel = last_granted;
    slot_candidate = '0;
    for (int offset = 1; offset <= CHANNELS; offset++) begin
      slot_candidate = last_granted + 2'(offset);
      if (!slot_found && last_waiting[slot_candidate]) begin
        slot_found = 1'b1;
        slot_channel = slot_candidate;
      end
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      offered[channel] = op_valid[channel] && (!op[channel].last_fragment || slot_channel == 2'(channel));
    end
  end

  // requests by target bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request[bank][channel] = offered[channel] && op[channel].context_index[1:0] == 2'(bank);
      end
      bank_request[bank] = request[bank] != '0;
    end
  end

  // banks allowed under the limit, from the first bank on
  logic [1:0] first_bank;
  logic [1:0] next_first_bank;
  logic [BANKS-1:0] bank_allowed;
  logic [2:0] allowed_count;
  logic held_back;
  logic [1:0] bank_index;

  always_comb begin
    bank_allowed = '0;
    allowed_count = '0;
    held_back = 1'b0;
    next_first_bank = first_bank;
    bank_index = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      bank_index = first_bank + 2'(offset);
      if (bank_request[bank_index]) begin
        if (allowed_count < grant_limit) begin
          bank_allowed[bank_index] = 1'b1;
          allowed_count = allowed_count + 1'b1;
        end else if (!held_back) begin
          held_back = 1'b1;
          next_first_bank = bank_index;
        end
      end
    end
  end

  // the slot's LF operation first, then round-robin from the channel after the last winner
  always_comb begin
    grant = '0;
    bank_valid = '0;
    bank_channel = '0;
    candidate = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_allowed[bank] && slot_found && request[bank][slot_channel]) begin
        grant[bank][slot_channel] = 1'b1;
        bank_valid[bank] = 1'b1;
        bank_channel[bank] = slot_channel;
      end
      for (int offset = 1; offset <= CHANNELS; offset++) begin
        candidate = last_winner[bank] + 2'(offset);
        if (bank_allowed[bank] && !bank_valid[bank] && request[bank][candidate]) begin
          grant[bank][candidate] = 1'b1;
          bank_valid[bank] = 1'b1;
          bank_channel[bank] = candidate;
        end
      end
    end
  end

  // winning operation per bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_op[bank] = op[bank_channel[bank]];
    end
  end

  // a channel targets one bank, so at most one grant reaches it
  always_comb begin
    op_ready = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      op_ready = op_ready | grant[bank];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_winner <= '0;
      last_granted <= '0;
      first_bank <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_valid[bank]) begin
          last_winner[bank] <= bank_channel[bank];
        end
      end
      if ((op_ready & last_waiting) != '0) begin
        last_granted <= slot_channel;
      end
      first_bank <= next_first_bank;
    end
  end

  // LF wait bound
  // The slot's holder is granted at once when every bank may grant, and the
  // slot reaches every channel waiting with an LF operation within three
  // grants, so no LF operation waits more than three cycles in which all
  // four banks may grant. Cycles under a lower grant limit are not counted.
  logic [CHANNELS-1:0][2:0] last_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_wait <= '0;
    end else begin
      assert ($countones(op_ready & last_waiting) <= 1) else $error("two LF operations granted in one cycle");
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!last_waiting[channel] || op_ready[channel]) begin
          last_wait[channel] <= '0;
        end else if (grant_limit >= 3'd4) begin
          last_wait[channel] <= last_wait[channel] + 3'd1;
          assert (last_wait[channel] < 3'd3)
            else $error("channel %0d: LF operation waited more than three cycles for its grant", channel);
        end
      end
    end
  end

endmodule
