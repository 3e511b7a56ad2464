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

module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module INVx2_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module OR2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule
