// Tells the watching side whether its source had a rising edge, a fixed number of its own cycles later.
module sinc_edge_watch (
  input  logic clk_source,
  input  logic clk,
  input  logic rst_n,
  output logic seen
);

  // Four slots take turns. A slot records source edges for one watching
  // cycle, is sampled for two more and cleared in the fourth, so that every
  // edge lands in a slot that is not cleared near it. A toggle would lose
  // two edges that fall between the same two samples.
  logic [3:0] slot;           // one-hot, the slot that records this cycle
  logic [3:0] clear;
  logic [3:0] alive;
  logic [3:0] alive_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 4'b1111;
    end else if (&slot) begin
      slot <= 4'b0001;
    end else begin
      slot <= {slot[2:0], slot[3]};
    end
  end

  assign clear = {slot[2:0], slot[3]};

  // Slot flops
  // Each is cleared straight from a flop of the watching side, and the
  // clear is released on the edge that starts the slot's recording cycle.
  always_ff @(posedge clk_source or posedge clear[0]) begin
    if (clear[0]) begin
      alive[0] <= 1'b0;
    end else begin
      alive[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk_source or posedge clear[1]) begin
    if (clear[1]) begin
      alive[1] <= 1'b0;
    end else begin
      alive[1] <= 1'b1;
    end
  end

  always_ff @(posedge clk_source or posedge clear[2]) begin
    if (clear[2]) begin
      alive[2] <= 1'b0;
    end else begin
      alive[2] <= 1'b1;
    end
  end

  always_ff @(posedge clk_source or posedge clear[3]) begin
    if (clear[3]) begin
      alive[3] <= 1'b0;
    end else begin
      alive[3] <= 1'b1;
    end
  end

  sinc_sync_clear u_sync_0 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alive[0]),
    .q     (alive_sync[0])
  );

  sinc_sync_clear u_sync_1 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alive[1]),
    .q     (alive_sync[1])
  );

  sinc_sync_clear u_sync_2 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alive[2]),
    .q     (alive_sync[2])
  );

  sinc_sync_clear u_sync_3 (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (alive[3]),
    .q     (alive_sync[3])
  );

  // The slot about to be cleared recorded three cycles ago, and its
  // synchronizer output shows the sample taken two edges after that.
  assign seen = |(alive_sync & clear);

endmodule
