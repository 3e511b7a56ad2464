// Two-flop synchronizer that a reset of the receiving side clears.
module sinc_sync_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      q <= 1'b0;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
