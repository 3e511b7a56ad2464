// Test clock select in front of a functional clock port.
module sinc_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  INVx2_ASAP7_75t_L u_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk_functional),
    .A2 (functional_mode),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
