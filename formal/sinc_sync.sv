// Proof model of the two-flop synchronizer, whose first flop may take a fresh change one edge late.
module sinc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int FRESH_STEPS = `FRESH_STEPS;

  logic [WIDTH-1:0]      stage;
  logic [WIDTH-1:0]      sampled;   // d at the last edge
  logic [WIDTH-1:0]      delayed;   // the first flop runs one edge behind
  logic [WIDTH-1:0]      late;
  logic [WIDTH-1:0]      fresh;
  logic [WIDTH-1:0]      d_last;    // d one global step ago
  logic [WIDTH-1:0][2:0] age;       // global steps since d last changed

  assign late = $anyseq;

  // A change is fresh for FRESH_STEPS global steps, and only a fresh change
  // can fall in the first flop's setup window.
  always @($global_clock) begin
    d_last <= d;
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != d_last[i]) begin
        age[i] <= 3'd1;
      end else if (age[i] < 3'(FRESH_STEPS)) begin
        age[i] <= age[i] + 3'd1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      fresh[i] = (d[i] != d_last[i]) || (age[i] < 3'(FRESH_STEPS));
    end
  end

  // A late first flop takes the value of the edge before and stays one edge
  // behind until the input holds still, so no value is lost.
  always_ff @(posedge clk) begin
    sampled <= d;
    for (int i = 0; i < WIDTH; i++) begin
      if (delayed[i]) begin
        stage[i] <= sampled[i];
        delayed[i] <= d[i] != sampled[i];
      end else if (late[i] && fresh[i] && d[i] != sampled[i]) begin
        stage[i] <= sampled[i];
        delayed[i] <= 1'b1;
      end else begin
        stage[i] <= d[i];
      end
    end
    q <= stage;
  end

endmodule
