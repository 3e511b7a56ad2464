// Proof model of the reset synchronizer, whose first flop may take a fresh release one edge late.
module sinc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  localparam int FRESH_STEPS = `FRESH_STEPS;

  logic [1:0] stage;
  logic       edge_seen;   // an edge since the release
  logic       late;
  logic       fresh;
  logic       clear_n;
  logic       clear_last;
  logic [2:0] age;

  assign late = $anyseq;

  // The reset reaches the flops one global step late. That stands for the
  // delay of the clear network, and it breaks the loop that the two holds
  // of the switch close through the reset synchronizers of its sides.
  always @($global_clock) begin
    clear_n <= rst_n;
    clear_last <= clear_n;
    if (clear_n && !clear_last) begin
      age <= 3'd1;
    end else if (age < 3'(FRESH_STEPS)) begin
      age <= age + 3'd1;
    end
  end

  assign fresh = (clear_n && !clear_last) || (age < 3'(FRESH_STEPS));

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 2'b00;
      edge_seen <= 1'b0;
    end else begin
      stage <= {stage[0], !(late && fresh && !edge_seen)};
      edge_seen <= 1'b1;
    end
  end

  assign rst_n_sync = test_mode ? clear_n : stage[1];

endmodule
