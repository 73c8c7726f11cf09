// Reset with asynchronous assertion and synchronous release, bypassed in test mode
module urm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_meta;
  logic stage_out;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_meta <= 1'b0;
      stage_out <= 1'b0;
    end else begin
      stage_meta <= 1'b1;
      stage_out <= stage_meta;
    end
  end

  assign rst_out_n = test_mode ? rst_in_n : stage_out;

endmodule
