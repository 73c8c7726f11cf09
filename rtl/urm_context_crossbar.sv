// Four channels onto four context banks, round-robin per bank
module urm_context_crossbar
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic grant_enable,
  input  logic [CHANNELS-1:0] op_valid,
  input  fragment_op_t [CHANNELS-1:0] op,
  output logic [CHANNELS-1:0] op_ready,
  output logic [BANKS-1:0] bank_valid,
  output fragment_op_t [BANKS-1:0] bank_op,
  output logic [BANKS-1:0][1:0] bank_channel
);

  logic [BANKS-1:0][CHANNELS-1:0] request;
  logic [BANKS-1:0][CHANNELS-1:0] grant;
  logic [BANKS-1:0][1:0] last_winner;
  logic [1:0] candidate;

  // requests by target bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request[bank][channel] = op_valid[channel] && op[channel].context_index[1:0] == 2'(bank);
      end
    end
  end

  // round-robin from the channel after the last winner
  always_comb begin
    grant = '0;
    bank_valid = '0;
    bank_channel = '0;
    candidate = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int offset = 1; offset <= CHANNELS; offset++) begin
        candidate = last_winner[bank] + 2'(offset);
        if (grant_enable && !bank_valid[bank] && request[bank][candidate]) begin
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
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_valid[bank]) begin
          last_winner[bank] <= bank_channel[bank];
        end
      end
    end
  end

endmodule
