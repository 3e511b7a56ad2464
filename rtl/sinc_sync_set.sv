// Two-flop synchronizer that an asynchronous set forces high.
module sinc_sync_set (
  input  logic clk,
  input  logic set,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or posedge set) begin
    if (set) begin
      stage <= 1'b1;
      q <= 1'b1;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
