module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  // Latch transparent while CLK is low
  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule

module INVx2_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module INVx5_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module NAND2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A & B);

endmodule

module NOR2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A | B);

endmodule

module NAND2x1p5_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A & B);

endmodule

module INVx3_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
