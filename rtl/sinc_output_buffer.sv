// Core-side group stage and the clock-crossing FIFO into clk_ras.
module sinc_output_buffer (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_ras,
  input  logic        ras_rst_n,
  input  logic        test_mode,
  input  logic        group_valid,
  input  logic [47:0] group_data,
  input  logic [3:0]  group_mark,
  input  logic [7:0]  group_tag,
  output logic        stage_pop,
  output logic [15:0] dropped,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [47:0] out_data,
  output logic [3:0]  out_mark,
  output logic [7:0]  out_tag
);

  localparam int ENTRY = 60;

  // read side, declared ahead for the pointer crossing
  logic             core_seen_n;
  logic             read_rst_n;
  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       taken_binary;
  logic [4:0]       taken_gray;
  logic [4:0]       write_gray_ras;
  logic             empty;
  logic             load;
  logic             valid_held;
  logic             group_taken;
  logic [ENTRY-1:0] out_entry;

  // CORE-SIDE STAGE
  logic [ENTRY-1:0] stage_entry [16];
  logic [3:0]       stage_write;
  logic [3:0]       stage_read;
  logic [4:0]       stage_count;
  logic             push;

  always_ff @(posedge clk_core) begin
    if (group_valid) begin
      stage_entry[stage_write] <= {group_tag, group_mark, group_data};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stage_write <= '0;
      stage_read <= '0;
      stage_count <= '0;
    end else begin
      if (group_valid) begin
        stage_write <= stage_write + 4'd1;
      end
      if (push) begin
        stage_read <= stage_read + 4'd1;
      end
      stage_count <= stage_count + {4'd0, group_valid} - {4'd0, push};
    end
  end

  assign stage_pop = push;

  // CROSSING FIFO WRITE SIDE
  // A rasterizer-side reset reaches clk_core as a flush request, so the write
  // side stops, counts and clears on its own edges and the stage and credits
  // stay in step. The flush takes effect only once clk_core runs.
  logic             flush;               // clk_ras
  logic             flush_core;
  logic [1:0]       flush_seen;
  logic             flush_ack;
  logic             write_rst_n;
  logic [ENTRY-1:0] fifo_entry [16];
  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       read_gray_core;
  logic [4:0]       read_binary_core;
  logic             full;
  logic             drop_pending;
  logic [4:0]       lost_groups;
  logic [4:0]       lost_held;
  logic [17:0]      dropped_sum;

  sinc_sync u_flush_sync (
    .clk (clk_core),
    .d   (flush),
    .q   (flush_core)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flush_seen <= '0;
      flush_ack <= 1'b0;
    end else begin
      flush_seen <= {flush_seen[0], flush_core};
      flush_ack <= flush_seen[1];
    end
  end

  assign write_rst_n = core_rst_n && !flush_seen[1];

  sinc_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (clk_core),
    .d   (taken_gray),
    .q   (read_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_binary_core[i] = ^(read_gray_core >> i);
    end
  end

  assign full = (write_gray == {~read_gray_core[4:3], read_gray_core[2:0]});
  assign push = !flush_core && !flush_seen[1] && (stage_count != 5'd0) && !full;

  always_ff @(posedge clk_core) begin
    if (push) begin
      fifo_entry[write_binary[3:0]] <= stage_entry[stage_read];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary + 5'd1;
      write_gray <= (write_binary + 5'd1) ^ ((write_binary + 5'd1) >> 1);
    end
  end

  // DROPPED COUNT
  // Pushes stop when the flush is seen, and the groups left are counted two
  // edges later, once the read pointer has crossed, before the write pointer
  // clears. The sum is added on the next edge.
  assign lost_groups = write_binary - read_binary_core;
  assign dropped_sum = {2'b00, dropped} + {11'd0, lost_held, 2'b00};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      dropped <= '0;
      drop_pending <= 1'b0;
      lost_held <= '0;
    end else begin
      drop_pending <= flush_seen[0] && !flush_seen[1];
      if (flush_seen[0] && !flush_seen[1]) begin
        lost_held <= lost_groups;
      end
      if (drop_pending) begin
        dropped <= (dropped_sum > 18'hFFFF) ? 16'hFFFF : dropped_sum[15:0];
      end
    end
  end

  // CROSSING FIFO READ SIDE
  // The core reset arrives from the core reset synchronizer, so the read
  // side leaves reset only after clk_core edges have cleared the write pointer.
  // A rasterizer reset holds the read side until the flush handshake with the
  // write side has finished. The taken pointer keeps its count until the
  // write side has read it for DROPPED.
  logic flush_wanted;
  logic flush_ack_ras;

  sinc_reset_sync u_core_reset_ras (
    .clk        (clk_ras),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_seen_n)
  );

  sinc_sync u_flush_ack_sync (
    .clk (clk_ras),
    .d   (flush_ack),
    .q   (flush_ack_ras)
  );

  always_ff @(posedge clk_ras) begin
    if (!ras_rst_n) begin
      flush_wanted <= 1'b1;
    end else if (flush || !core_seen_n) begin
      flush_wanted <= 1'b0;
    end
  end

  always_ff @(posedge clk_ras) begin
    if (!core_seen_n) begin
      flush <= 1'b0;
    end else if (!flush) begin
      if (flush_wanted && !flush_ack_ras) begin
        flush <= 1'b1;
      end
    end else if (flush_ack_ras && !flush_wanted) begin
      flush <= 1'b0;
    end
  end

  assign read_rst_n = ras_rst_n && core_seen_n && !flush_wanted && !flush && !flush_ack_ras;

  sinc_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (clk_ras),
    .d   (write_gray),
    .q   (write_gray_ras)
  );

  assign read_gray = read_binary ^ (read_binary >> 1);
  assign empty = (read_gray == write_gray_ras);
  assign load = !empty && (!valid_held || out_ready);

  always_ff @(posedge clk_ras) begin
    if (!read_rst_n) begin
      read_binary <= '0;
    end else if (load) begin
      read_binary <= read_binary + 5'd1;
    end
  end

  // The rasterizer reset masks out_valid at once, so that no group passes on
  // the edge where that reset takes hold, and the flag itself clears on the
  // next edge to stay a scan flop.
  always_ff @(posedge clk_ras) begin
    if (!read_rst_n) begin
      valid_held <= 1'b0;
    end else if (load) begin
      valid_held <= 1'b1;
    end else if (out_ready) begin
      valid_held <= 1'b0;
    end
  end

  // The write side sees the pointer of groups taken by the rasterizer, so
  // the group held at the output keeps its entry and counts as lost in a reset.
  // A take is first held in one flop, since the reset can mask out_valid at
  // any time and the pointer's bits must not split over it. The pointer then
  // counts it a cycle later, so the Gray pointer that crosses is either old or
  // new, and the binary count is cleared by the flush before the next take.
  always_ff @(posedge clk_ras) begin
    group_taken <= out_valid && out_ready;
  end

  always_ff @(posedge clk_ras) begin
    if (!core_seen_n || (flush && flush_ack_ras && !flush_wanted)) begin
      taken_binary <= '0;
      taken_gray <= '0;
    end else if (group_taken) begin
      taken_binary <= taken_binary + 5'd1;
      taken_gray <= (taken_binary + 5'd1) ^ ((taken_binary + 5'd1) >> 1);
    end
  end

  always_ff @(posedge clk_ras) begin
    if (load) begin
      out_entry <= fifo_entry[read_binary[3:0]];
    end
  end

  // OUTPUTS
  assign out_valid = valid_held && ras_rst_n;
  assign out_data = out_entry[47:0];
  assign out_mark = out_entry[51:48];
  assign out_tag = out_entry[59:52];

endmodule
