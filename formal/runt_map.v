// Flops that take any value at the end of a clock phase shorter than the pulse figure.
(* techmap_celltype = "$dff" *)
module runt_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;

  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] state;
  wire [WIDTH-1:0] d_past;
  wire [WIDTH-1:0] noise;
  wire [`PULSE_STEPS-1:0] clk_past;
  wire active;
  wire runt;

  \$ff #(.WIDTH(WIDTH)) state_reg (.D(Q), .Q(state));
  \$ff #(.WIDTH(WIDTH)) d_reg (.D(D), .Q(d_past));
  \$ff #(.WIDTH(`PULSE_STEPS)) clk_reg (.D({clk_past[`PULSE_STEPS-2:0], CLK}), .Q(clk_past));
  \$anyseq #(.WIDTH(WIDTH)) noise_source (.Y(noise));

  assign active = CLK_POLARITY ? (CLK && !clk_past[0]) : (!CLK && clk_past[0]);
  assign runt = (CLK != clk_past[0]) && (clk_past[`PULSE_STEPS-1:1] != {(`PULSE_STEPS-1){clk_past[0]}});
  assign Q = runt ? noise : active ? d_past : state;
endmodule

(* techmap_celltype = "$adff" *)
module runt_adff (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] state;
  wire [WIDTH-1:0] d_past;
  wire [WIDTH-1:0] noise;
  wire [`PULSE_STEPS-1:0] clk_past;
  wire active;
  wire runt;
  wire reset;

  \$ff #(.WIDTH(WIDTH)) state_reg (.D(Q), .Q(state));
  \$ff #(.WIDTH(WIDTH)) d_reg (.D(D), .Q(d_past));
  \$ff #(.WIDTH(`PULSE_STEPS)) clk_reg (.D({clk_past[`PULSE_STEPS-2:0], CLK}), .Q(clk_past));
  \$anyseq #(.WIDTH(WIDTH)) noise_source (.Y(noise));

  assign reset = ARST == ARST_POLARITY;
  assign active = CLK_POLARITY ? (CLK && !clk_past[0]) : (!CLK && clk_past[0]);
  assign runt = (CLK != clk_past[0]) && (clk_past[`PULSE_STEPS-1:1] != {(`PULSE_STEPS-1){clk_past[0]}});
  assign Q = reset ? ARST_VALUE : runt ? noise : active ? d_past : state;
endmodule
