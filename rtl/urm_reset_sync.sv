// Reset with asynchronous assertion and synchronous release, bypassed in test
// mode, and a copy that both asserts and releases at a clock edge
module urm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic rst_clocked_n
);

  logic stage_meta;
  logic stage_out;
  logic stage_clocked;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_meta <= 1'b0;
      stage_out <= 1'b0;
    end else begin
      stage_meta <= 1'b1;
      stage_out <= stage_meta;
    end
  end

  // The copy has no reset of its own. Logic that it clears changes only
  // just after an edge, never inside a capture window.
  always_ff @(posedge clk) begin
    stage_clocked <= stage_out;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage_out;
  assign rst_clocked_n = test_mode ? rst_in_n : stage_clocked;

endmodule
