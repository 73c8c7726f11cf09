// Age order of up to one request a channel, for the crossbar and the page
// writer. waiting names the channels whose requests wait into the next
// cycle. In that cycle they are seen, and older[i][j] (i < j) keeps their
// order. A request not seen is a newcomer, younger than every one seen. Of
// two newcomers the lower channel is the older, unless junior_next marked
// it in the cycle before and not the other, when it is the younger.
// age[i][j] is 1 when channel i's request is older than channel j's.
module urm_age_order
  import urm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [CHANNELS-1:0] waiting,
  input  logic [CHANNELS-1:0] junior_next,
  output logic [CHANNELS-1:0][CHANNELS-1:0] age
);

  logic [CHANNELS-1:0] seen;
  logic [CHANNELS-1:0] junior;
  logic [CHANNELS-1:0][CHANNELS-1:0] older;

  always_comb begin
    for (int first = 0; first < CHANNELS; first++) begin
      age[first][first] = 1'b0;
      for (int second = first + 1; second < CHANNELS; second++) begin
        age[first][second] = seen[first] ? (!seen[second] || older[first][second])
                                         : (!seen[second] && (!junior[first] || junior[second]));
        age[second][first] = !age[first][second];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen <= '0;
      junior <= '0;
      older <= '0;
    end else begin
      seen <= waiting;
      junior <= junior_next;
      for (int first = 0; first < CHANNELS; first++) begin
        for (int second = first + 1; second < CHANNELS; second++) begin
          older[first][second] <= age[first][second];
        end
      end
    end
  end

endmodule
