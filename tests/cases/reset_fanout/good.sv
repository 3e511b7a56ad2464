// Write side that sees the read side's reset on its own clock before use.
module reset_fanout_good (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_rst_n,
  input  logic       test_mode,
  input  logic       valid,
  input  logic [7:0] data,
  output logic [3:0] count,
  output logic       cleared,
  output logic [7:0] entry,
  output logic       mirror
);

  logic read_seen_n;
  logic read_ready;
  logic push;
  logic source;

  sinc_reset_sync u_read_reset (
    .clk        (clk),
    .rst_n      (read_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (read_seen_n)
  );

  // Asynchronous clear
  always_ff @(posedge clk or negedge read_seen_n) begin
    if (!read_seen_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= valid;
    end
  end

  // Registered copy, so the push changes only on clock edges
  always_ff @(posedge clk) begin
    read_ready <= read_seen_n && rst_n;
  end

  assign push = read_ready && valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push) begin
      count <= count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry <= data;
    end
  end

  // Loaded from a flop outside the reset's fanout while the reset is seen
  always_ff @(posedge clk) begin
    source <= valid;
  end

  always_ff @(posedge clk) begin
    if (!read_seen_n) begin
      mirror <= source;
    end else begin
      mirror <= !mirror;
    end
  end

endmodule
