// Functional or scan clock, chosen by test_mode
module urm_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0(clk_functional),
    .A1(clk_scan),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
