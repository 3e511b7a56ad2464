// Test clock select in front of a functional clock port.
module sinc_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;
  logic functional_n;
  logic test_n;

  INVx2_ASAP7_75t_L u_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  // Two NAND stages in place of an AO22 cell, so that each clock edge passes
  // one rising and one falling output. The AO22 delayed the falling edge by
  // 5 ps more than the rising one, which shortened the low pulse of clk_core.
  NAND2x2_ASAP7_75t_L u_nand_functional (
    .A (clk_functional),
    .B (functional_mode),
    .Y (functional_n)
  );

  NAND2x2_ASAP7_75t_L u_nand_test (
    .A (clk_test),
    .B (test_mode),
    .Y (test_n)
  );

  NAND2x2_ASAP7_75t_L u_select (
    .A (functional_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule
