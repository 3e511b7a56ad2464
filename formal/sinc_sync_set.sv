// Proof model of the presettable two-flop synchronizer, whose first flop may take a fresh change one edge late.
module sinc_sync_set (
  input  logic clk,
  input  logic set,
  input  logic d,
  output logic q
);

  localparam int FRESH_STEPS = `FRESH_STEPS;

  logic       stage;
  logic       sampled;
  logic       delayed;
  logic       late;
  logic       fresh;
  logic       d_last;
  logic [2:0] age;

  assign late = $anyseq;

  always @($global_clock) begin
    d_last <= d;
    if (d != d_last) begin
      age <= 3'd1;
    end else if (age < 3'(FRESH_STEPS)) begin
      age <= age + 3'd1;
    end
  end

  assign fresh = (d != d_last) || (age < 3'(FRESH_STEPS));

  always_ff @(posedge clk or posedge set) begin
    if (set) begin
      sampled <= 1'b1;
      delayed <= 1'b0;
      stage <= 1'b1;
      q <= 1'b1;
    end else begin
      sampled <= d;
      if (delayed) begin
        stage <= sampled;
        delayed <= d != sampled;
      end else if (late && fresh && d != sampled) begin
        stage <= sampled;
        delayed <= 1'b1;
      end else begin
        stage <= d;
      end
      q <= stage;
    end
  end

endmodule
