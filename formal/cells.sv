// Logic models of the ASAP7 cells in the clock switch's gates and merge.
module NAND2x1p5_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !(A && B);
endmodule

module INVx3_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule

module NOR2x2_ASAP7_75t_L (
  input  logic A,
  input  logic B,
  output logic Y
);
  assign Y = !(A || B);
endmodule

module INVx5_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = !A;
endmodule
