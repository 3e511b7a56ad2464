// Glitch-free switch that makes clk_core from clk_bi or clk_sb.
module sinc_clock_switch (
  input  logic clk_bi,
  input  logic clk_sb,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic rate_cfg,      // CTRL.RATE, clk_cfg
  input  logic select,        // core select register, clk_core
  input  logic core_ready,    // core out of reset with the select loaded, clk_core
  output logic clk_core,
  output logic active_sb,
  output logic silent_bi,
  output logic silent_sb,
  output logic suspect        // either side suspects a stopped source
);

  localparam int HANDOVER = 7;
  localparam int STOP_CYCLES = 15;    // and the watch latency, 19 or 20 after the last edge
  localparam int WANT_CYCLES = 18;    // three more, for a restart still in the watch
  localparam int SUSPECT_CYCLES = 10;
  localparam int SUSPECT_WANT_CYCLES = 12;

  // OWNERSHIP
  // One token decides which side may open its gate. tok_bi and tok_sb are
  // toggles, and the clk_bi side owns the token while they are equal. A side
  // passes the token by toggling its flop, only with its own gate shut and
  // when it does not want the clock, and takes it when it sees the other
  // side's toggle change, so the two sides never own it together however
  // late a synchronizer or a source is. After a clear a side owns nothing
  // until its synchronizers have refilled, and it opens only while it sees
  // the other gate shut, which a core reset leaves to the next falling edge.
  //
  // A side that wants the clock and sees no edge of the other source for
  // STOP_CYCLES of its own cycles holds the other side: that gate is forced
  // shut, the whole side is cleared, and the holder sets its toggle so that
  // it owns the token against the cleared one. From SUSPECT_CYCLES on, the
  // watching side also presets the other side's suspect synchronizer, which
  // keeps that side's gate shut from its next falling edge. A source that
  // restarts too late to be seen before the hold therefore shuts its gate
  // cleanly instead of opening it in a high phase that the hold would cut.
  logic suspect_bi;           // raised by the clk_sb side
  logic suspect_sb;           // raised by the clk_bi side
  logic hold_bi;              // raised by the clk_sb side
  logic hold_sb;              // raised by the clk_bi side
  logic bi_rst_n;
  logic sb_rst_n;

  logic tok_bi;
  logic tok_sb;
  logic open_bi;
  logic gate_bi;
  logic open_sb;
  logic gate_sb;

  // BI SIDE
  logic rate_bi;
  logic select_bi;
  logic core_run_bi;
  logic tok_sb_bi;
  logic gate_sb_bi;
  logic sb_seen;
  logic suspected_bi;
  logic [2:0] handover_bi;
  logic rate_held_bi;
  logic rate_seen_bi;
  logic want_bi;
  logic own_bi;
  logic [1:0] ready_bi;       // synchronizers refilled after a clear
  logic hold_sb_start;
  logic [4:0] quiet_sb;
  logic [4:0] wanted_bi;

  sinc_reset_sync u_reset_bi (
    .clk        (clk_bi),
    .rst_n      (rst_core_n && !hold_bi),
    .test_mode  (test_mode),
    .rst_n_sync (bi_rst_n)
  );

  sinc_sync_clear u_rate_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n),
    .d     (rate_cfg),
    .q     (rate_bi)
  );

  sinc_sync_clear u_select_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n),
    .d     (select),
    .q     (select_bi)
  );

  sinc_sync_clear u_core_run_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n),
    .d     (core_ready),
    .q     (core_run_bi)
  );

  // Cleared under the hold as well, since a value of tok_sb from before the
  // clk_sb side was cleared can still be in flight.
  sinc_sync_clear u_tok_sb_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n && !hold_sb),
    .d     (tok_sb),
    .q     (tok_sb_bi)
  );

  sinc_sync_clear u_gate_sb_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n),
    .d     (gate_sb),
    .q     (gate_sb_bi)
  );

  sinc_sync_set u_suspect_bi (
    .clk   (clk_bi),
    .set   (suspect_bi || !bi_rst_n),
    .d     (suspect_bi),
    .q     (suspected_bi)
  );

  sinc_edge_watch u_watch_sb (
    .clk_source (clk_sb),
    .clk        (clk_bi),
    .rst_n      (bi_rst_n),
    .seen       (sb_seen)
  );

  // The select register is loaded from the active source only after the
  // core leaves reset, so CTRL.RATE stays in charge for a few more cycles.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      handover_bi <= '0;
    end else if (!core_run_bi) begin
      handover_bi <= '0;
    end else if (handover_bi != 3'(HANDOVER)) begin
      handover_bi <= handover_bi + 3'd1;
    end
  end

  // CTRL.RATE is followed only while the core is in reset and held once it
  // runs, so that a late write cannot turn one side against the select.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      rate_held_bi <= 1'b0;
    end else if (!core_run_bi) begin
      rate_held_bi <= rate_bi;
    end
  end

  assign rate_seen_bi = core_run_bi ? rate_held_bi : rate_bi;
  assign want_bi = (handover_bi == 3'(HANDOVER)) ? !select_bi : !rate_seen_bi;

  // Token
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      ready_bi <= '0;
    end else if (ready_bi != 2'd3) begin
      ready_bi <= ready_bi + 2'd1;
    end
  end

  assign own_bi = ready_bi == 2'd3 && tok_bi == tok_sb_bi;

  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      tok_bi <= 1'b0;
    end else if (hold_sb || hold_sb_start) begin
      tok_bi <= 1'b0;
    end else if (own_bi && !want_bi && !open_bi && !gate_bi) begin
      tok_bi <= !tok_bi;
    end
  end

  // Stop detection
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      quiet_sb <= '0;
    end else begin
      if (sb_seen || hold_sb) begin
        quiet_sb <= '0;
      end else if (quiet_sb != 5'(STOP_CYCLES)) begin
        quiet_sb <= quiet_sb + 5'd1;
      end
    end
  end

  // The want must be older than the quiet count before it can raise a hold,
  // by the edges that a restart takes to reach the watch, so that a restart
  // soon after the want or the side's reset release is seen in time.
  // wanted_bi is cleared with the side.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      wanted_bi <= '0;
    end else if (!want_bi) begin
      wanted_bi <= '0;
    end else if (wanted_bi != 5'(WANT_CYCLES)) begin
      wanted_bi <= wanted_bi + 5'd1;
    end
  end

  assign hold_sb_start = !hold_sb && want_bi && wanted_bi == 5'(WANT_CYCLES) && !open_bi
                        && quiet_sb == 5'(STOP_CYCLES) && !sb_seen;

  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      hold_sb <= 1'b0;
    end else if (hold_sb) begin
      hold_sb <= want_bi || open_bi || gate_bi;
    end else begin
      hold_sb <= hold_sb_start;
    end
  end

  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      suspect_sb <= 1'b0;
    end else begin
      suspect_sb <= want_bi && wanted_bi >= 5'(SUSPECT_WANT_CYCLES) && quiet_sb >= 5'(SUSPECT_CYCLES)
                    && !sb_seen && !hold_sb;
    end
  end

  assign silent_bi = hold_sb;

  // Gate enable
  // A core reset clears the flop ahead of the gate, and the gate then shuts
  // at the source's next falling edge, so that a running source never loses
  // part of a high phase. Only the hold clears the gate flop itself.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      open_bi <= 1'b0;
    end else begin
      open_bi <= want_bi && own_bi && (!gate_sb_bi || hold_sb) && !suspected_bi;
    end
  end

  always_ff @(negedge clk_bi or posedge hold_bi) begin
    if (hold_bi) begin
      gate_bi <= 1'b0;
    end else begin
      gate_bi <= open_bi && !suspected_bi;
    end
  end

  // SB SIDE
  logic rate_sb;
  logic select_sb;
  logic core_run_sb;
  logic tok_bi_sb;
  logic gate_bi_sb;
  logic bi_seen;
  logic suspected_sb;
  logic [2:0] handover_sb;
  logic rate_held_sb;
  logic rate_seen_sb;
  logic want_sb;
  logic own_sb;
  logic [1:0] ready_sb;       // synchronizers refilled after a clear
  logic hold_bi_start;
  logic [4:0] quiet_bi;
  logic [4:0] wanted_sb;

  sinc_reset_sync u_reset_sb (
    .clk        (clk_sb),
    .rst_n      (rst_core_n && !hold_sb),
    .test_mode  (test_mode),
    .rst_n_sync (sb_rst_n)
  );

  sinc_sync_clear u_rate_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n),
    .d     (rate_cfg),
    .q     (rate_sb)
  );

  sinc_sync_clear u_select_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n),
    .d     (select),
    .q     (select_sb)
  );

  sinc_sync_clear u_core_run_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n),
    .d     (core_ready),
    .q     (core_run_sb)
  );

  sinc_sync_clear u_tok_bi_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n && !hold_bi),
    .d     (tok_bi),
    .q     (tok_bi_sb)
  );

  sinc_sync_clear u_gate_bi_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n),
    .d     (gate_bi),
    .q     (gate_bi_sb)
  );

  sinc_sync_set u_suspect_sb (
    .clk   (clk_sb),
    .set   (suspect_sb || !sb_rst_n),
    .d     (suspect_sb),
    .q     (suspected_sb)
  );

  sinc_edge_watch u_watch_bi (
    .clk_source (clk_bi),
    .clk        (clk_sb),
    .rst_n      (sb_rst_n),
    .seen       (bi_seen)
  );

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      handover_sb <= '0;
    end else if (!core_run_sb) begin
      handover_sb <= '0;
    end else if (handover_sb != 3'(HANDOVER)) begin
      handover_sb <= handover_sb + 3'd1;
    end
  end

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      rate_held_sb <= 1'b0;
    end else if (!core_run_sb) begin
      rate_held_sb <= rate_sb;
    end
  end

  assign rate_seen_sb = core_run_sb ? rate_held_sb : rate_sb;
  assign want_sb = (handover_sb == 3'(HANDOVER)) ? select_sb : rate_seen_sb;

  // Token
  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      ready_sb <= '0;
    end else if (ready_sb != 2'd3) begin
      ready_sb <= ready_sb + 2'd1;
    end
  end

  assign own_sb = ready_sb == 2'd3 && tok_sb != tok_bi_sb;

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      tok_sb <= 1'b0;
    end else if (hold_bi || hold_bi_start) begin
      tok_sb <= 1'b1;
    end else if (own_sb && !want_sb && !open_sb && !gate_sb) begin
      tok_sb <= !tok_sb;
    end
  end

  // Stop detection
  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      quiet_bi <= '0;
    end else begin
      if (bi_seen || hold_bi) begin
        quiet_bi <= '0;
      end else if (quiet_bi != 5'(STOP_CYCLES)) begin
        quiet_bi <= quiet_bi + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      wanted_sb <= '0;
    end else if (!want_sb) begin
      wanted_sb <= '0;
    end else if (wanted_sb != 5'(WANT_CYCLES)) begin
      wanted_sb <= wanted_sb + 5'd1;
    end
  end

  assign hold_bi_start = !hold_bi && want_sb && wanted_sb == 5'(WANT_CYCLES) && !open_sb
                        && quiet_bi == 5'(STOP_CYCLES) && !bi_seen;

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      hold_bi <= 1'b0;
    end else if (hold_bi) begin
      hold_bi <= want_sb || open_sb || gate_sb;
    end else begin
      hold_bi <= hold_bi_start;
    end
  end

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      suspect_bi <= 1'b0;
    end else begin
      suspect_bi <= want_sb && wanted_sb >= 5'(SUSPECT_WANT_CYCLES) && quiet_bi >= 5'(SUSPECT_CYCLES)
                    && !bi_seen && !hold_bi;
    end
  end

  assign silent_sb = hold_bi;

  // Gate enable
  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      open_sb <= 1'b0;
    end else begin
      open_sb <= want_sb && own_sb && (!gate_bi_sb || hold_bi) && !suspected_sb;
    end
  end

  always_ff @(negedge clk_sb or posedge hold_sb) begin
    if (hold_sb) begin
      gate_sb <= 1'b0;
    end else begin
      gate_sb <= open_sb && !suspected_sb;
    end
  end

  assign active_sb = gate_sb;
  assign suspect = suspect_bi || suspect_sb;

  // GATES AND MERGE
  logic enable_bi_test;
  logic enable_sb_functional;
  logic clk_bi_gated_n;
  logic clk_sb_gated_n;
  logic clk_bi_gated;
  logic clk_sb_gated;
  logic clk_core_n;

  // Test mode forces the bi gate open and the sb gate shut, since the
  // switch's flops are not scanned.
  assign enable_bi_test = gate_bi || test_mode;
  assign enable_sb_functional = gate_sb && !test_mode;

  // Each gate is a NAND2 and an inverter, so that every clock edge passes
  // one rising and one falling stage. Its enable changes only while its
  // source is low. The clock takes the NAND2's B pin, and the NAND2x1p5 and
  // INVx3 gave the longest low pulse at SS of the sizes tried on the layout.
  NAND2x1p5_ASAP7_75t_L u_gate_bi_nand (
    .A (enable_bi_test),
    .B (clk_bi),
    .Y (clk_bi_gated_n)
  );

  INVx3_ASAP7_75t_L u_gate_bi (
    .A (clk_bi_gated_n),
    .Y (clk_bi_gated)
  );

  NAND2x1p5_ASAP7_75t_L u_gate_sb_nand (
    .A (enable_sb_functional),
    .B (clk_sb),
    .Y (clk_sb_gated_n)
  );

  INVx3_ASAP7_75t_L u_gate_sb (
    .A (clk_sb_gated_n),
    .Y (clk_sb_gated)
  );

  // The merge is a NOR2 and an inverter rather than an OR2 cell, so that the
  // inverter that drives the trunk delays the rising edge a little more than
  // the falling one. clk_core is named at u_merge/Y in the constraints.
  NOR2x2_ASAP7_75t_L u_merge_nor (
    .A (clk_bi_gated),
    .B (clk_sb_gated),
    .Y (clk_core_n)
  );

  INVx5_ASAP7_75t_L u_merge (
    .A (clk_core_n),
    .Y (clk_core)
  );

endmodule
