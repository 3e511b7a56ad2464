// Write side whose push is gated by the read side's reset, seen asynchronously.
module reset_fanout_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       read_rst_n,
  input  logic       test_mode,
  input  logic       valid,
  input  logic [7:0] data,
  output logic [3:0] count,
  output logic       pending,
  output logic [7:0] entry
);

  logic read_seen_n;
  logic push;
  logic counted;

  sinc_reset_sync u_read_reset (
    .clk        (clk),
    .rst_n      (read_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (read_seen_n)
  );

  assign push = read_seen_n && valid;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b1;
      pending <= 1'b0;
    end else begin
      counted <= !read_seen_n;
      pending <= !read_seen_n && !counted;
    end
  end

endmodule
