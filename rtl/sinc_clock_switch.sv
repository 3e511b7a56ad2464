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
  output logic silent_sb
);

  localparam int HANDOVER = 7;
  localparam int STOP_CYCLES = 16;
  localparam int REARM_CYCLES = 12;

  // A side that wants the clock, is not open, and sees no edge of the other
  // source for STOP_CYCLES of its own cycles holds the other side: that gate
  // is forced shut and the whole side is cleared until the hold is
  // released. A stale acknowledge from a stopped side is cleared the same
  // way.
  logic hold_bi;              // raised by the clk_sb side
  logic hold_sb;              // raised by the clk_bi side
  logic rearm_bi;             // raised by the clk_sb side
  logic rearm_sb;             // raised by the clk_bi side
  logic bi_clear_n;
  logic sb_clear_n;
  logic open_bi_clear;
  logic open_sb_clear;
  logic bi_rst_n;
  logic sb_rst_n;
  logic bi_edge_rst_n;
  logic sb_edge_rst_n;

  logic req_bi;
  logic ack_bi;
  logic edge_bi;
  logic open_bi;
  logic gate_bi;
  logic req_sb;
  logic ack_sb;
  logic edge_sb;
  logic open_sb;
  logic gate_sb;

  // A side whose source has been silent with its gate shut is re-armed: its
  // synchronizers, handshake flops and the flop ahead of its gate are
  // cleared, so that after a restart it acts only on what it samples anew.
  // The gate flop itself is shut already and is left alone.
  assign bi_clear_n = rst_core_n && !hold_bi && !(rearm_bi && !gate_bi);
  assign sb_clear_n = rst_core_n && !hold_sb && !(rearm_sb && !gate_sb);
  assign open_bi_clear = hold_bi || (rearm_bi && !gate_bi);

  // The edge toggles are left out of the re-arm, since the other side would
  // take the cleared toggle for a restart.
  assign open_sb_clear = hold_sb || (rearm_sb && !gate_sb);

  // BI SIDE
  logic rate_bi;
  logic select_bi;
  logic core_run_bi;
  logic req_sb_bi;
  logic ack_sb_bi;
  logic edge_sb_bi;
  logic edge_sb_last;
  logic [2:0] handover_bi;
  logic rate_held_bi;
  logic rate_seen_bi;
  logic want_bi;
  logic [4:0] quiet_sb;
  logic [4:0] wanted_bi;

  sinc_reset_sync u_reset_bi (
    .clk        (clk_bi),
    .rst_n      (bi_clear_n),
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

  sinc_sync_clear u_req_sb_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n),
    .d     (req_sb),
    .q     (req_sb_bi)
  );

  sinc_sync_clear u_ack_sb_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n),
    .d     (ack_sb),
    .q     (ack_sb_bi)
  );

  sinc_sync_clear u_edge_sb_bi (
    .clk   (clk_bi),
    .rst_n (bi_rst_n),
    .d     (edge_sb),
    .q     (edge_sb_bi)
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

  // Edge toggle
  sinc_reset_sync u_edge_reset_bi (
    .clk        (clk_bi),
    .rst_n      (rst_core_n && !hold_bi),
    .test_mode  (test_mode),
    .rst_n_sync (bi_edge_rst_n)
  );

  always_ff @(posedge clk_bi or negedge bi_edge_rst_n) begin
    if (!bi_edge_rst_n) begin
      edge_bi <= 1'b0;
    end else begin
      edge_bi <= !edge_bi;
    end
  end

  // A request is raised only once the acknowledge of the last one is seen
  // low, so that a stale acknowledge is never taken for a new one. Under a
  // hold the other side is shut and cleared, so no acknowledge is needed.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      req_bi <= 1'b0;
    end else begin
      req_bi <= want_bi && (req_bi || !ack_sb_bi || hold_sb);
    end
  end

  // The clk_bi side goes first: it withdraws its acknowledge as soon as it
  // asks for the clock itself.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      ack_bi <= 1'b0;
    end else begin
      ack_bi <= req_sb_bi && !req_bi && !open_bi && !gate_bi && !hold_sb;
    end
  end

  // Stop detection
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      edge_sb_last <= 1'b0;
      quiet_sb <= '0;
    end else begin
      edge_sb_last <= edge_sb_bi;
      if (edge_sb_bi != edge_sb_last || hold_sb) begin
        quiet_sb <= '0;
      end else if (quiet_sb != 5'(STOP_CYCLES)) begin
        quiet_sb <= quiet_sb + 5'd1;
      end
    end
  end

  // The want must be as old as the quiet count before it can raise a hold,
  // so that a restart close to the want's start is seen in time, in
  // particular one that itself caused the want.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      wanted_bi <= '0;
    end else if (!want_bi) begin
      wanted_bi <= '0;
    end else if (wanted_bi != 5'(STOP_CYCLES)) begin
      wanted_bi <= wanted_bi + 5'd1;
    end
  end

  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      hold_sb <= 1'b0;
    end else if (hold_sb) begin
      hold_sb <= want_bi || req_bi || open_bi || gate_bi;
    end else begin
      hold_sb <= want_bi && wanted_bi == 5'(STOP_CYCLES) && !open_bi && quiet_sb == 5'(STOP_CYCLES)
                 && edge_sb_bi == edge_sb_last;
    end
  end

  assign silent_bi = hold_sb;

  // Re-arm of the clk_sb side
  // Raised only while this side is shut, so that no open gate here rests on
  // an acknowledge that the re-arm clears, and kept until clk_sb is seen
  // again or a hold takes over.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      rearm_sb <= 1'b0;
    end else if (hold_sb || edge_sb_bi != edge_sb_last) begin
      rearm_sb <= 1'b0;
    end else if (!rearm_sb) begin
      rearm_sb <= quiet_sb >= 5'(REARM_CYCLES) && !open_bi && !gate_bi;
    end
  end

  // Gate enable
  // Only the hold clears these two. A core reset drops the request, and the
  // gate then shuts at the source's next falling edge, so that a running
  // source never loses part of a high phase. open_bi takes that reset edge
  // as a first stage and gate_bi half a cycle later.
  always_ff @(posedge clk_bi or posedge open_bi_clear) begin
    if (open_bi_clear) begin
      open_bi <= 1'b0;
    end else begin
      open_bi <= req_bi && (hold_sb || (ack_sb_bi && !ack_bi && !rearm_sb));
    end
  end

  always_ff @(negedge clk_bi or posedge hold_bi) begin
    if (hold_bi) begin
      gate_bi <= 1'b0;
    end else begin
      gate_bi <= open_bi;
    end
  end

  // SB SIDE
  logic rate_sb;
  logic select_sb;
  logic core_run_sb;
  logic req_bi_sb;
  logic ack_bi_sb;
  logic edge_bi_sb;
  logic edge_bi_last;
  logic [2:0] handover_sb;
  logic rate_held_sb;
  logic rate_seen_sb;
  logic want_sb;
  logic [4:0] quiet_bi;
  logic [4:0] wanted_sb;

  sinc_reset_sync u_reset_sb (
    .clk        (clk_sb),
    .rst_n      (sb_clear_n),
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

  sinc_sync_clear u_req_bi_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n),
    .d     (req_bi),
    .q     (req_bi_sb)
  );

  sinc_sync_clear u_ack_bi_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n),
    .d     (ack_bi),
    .q     (ack_bi_sb)
  );

  sinc_sync_clear u_edge_bi_sb (
    .clk   (clk_sb),
    .rst_n (sb_rst_n),
    .d     (edge_bi),
    .q     (edge_bi_sb)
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

  // Edge toggle
  sinc_reset_sync u_edge_reset_sb (
    .clk        (clk_sb),
    .rst_n      (rst_core_n && !hold_sb),
    .test_mode  (test_mode),
    .rst_n_sync (sb_edge_rst_n)
  );

  always_ff @(posedge clk_sb or negedge sb_edge_rst_n) begin
    if (!sb_edge_rst_n) begin
      edge_sb <= 1'b0;
    end else begin
      edge_sb <= !edge_sb;
    end
  end

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      req_sb <= 1'b0;
    end else begin
      req_sb <= want_sb && (req_sb || !ack_bi_sb || hold_bi);
    end
  end

  // The clk_sb side acknowledges a clk_bi request even while it asks itself,
  // unless it already holds an acknowledge, and keeps its acknowledge while
  // the request stands.
  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      ack_sb <= 1'b0;
    end else begin
      ack_sb <= req_bi_sb && !open_sb && !gate_sb && (ack_sb || !ack_bi_sb) && !hold_bi;
    end
  end

  // Stop detection
  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      edge_bi_last <= 1'b0;
      quiet_bi <= '0;
    end else begin
      edge_bi_last <= edge_bi_sb;
      if (edge_bi_sb != edge_bi_last || hold_bi) begin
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
    end else if (wanted_sb != 5'(STOP_CYCLES)) begin
      wanted_sb <= wanted_sb + 5'd1;
    end
  end

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      hold_bi <= 1'b0;
    end else if (hold_bi) begin
      hold_bi <= want_sb || req_sb || open_sb || gate_sb;
    end else begin
      hold_bi <= want_sb && wanted_sb == 5'(STOP_CYCLES) && !open_sb && quiet_bi == 5'(STOP_CYCLES)
                 && edge_bi_sb == edge_bi_last;
    end
  end

  assign silent_sb = hold_bi;

  // Re-arm of the clk_bi side
  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      rearm_bi <= 1'b0;
    end else if (hold_bi || edge_bi_sb != edge_bi_last) begin
      rearm_bi <= 1'b0;
    end else if (!rearm_bi) begin
      rearm_bi <= quiet_bi >= 5'(REARM_CYCLES) && !open_sb && !gate_sb;
    end
  end

  // Gate enable
  always_ff @(posedge clk_sb or posedge open_sb_clear) begin
    if (open_sb_clear) begin
      open_sb <= 1'b0;
    end else begin
      open_sb <= req_sb && (hold_bi || (ack_bi_sb && !ack_sb && !rearm_bi));
    end
  end

  always_ff @(negedge clk_sb or posedge hold_sb) begin
    if (hold_sb) begin
      gate_sb <= 1'b0;
    end else begin
      gate_sb <= open_sb;
    end
  end

  assign active_sb = gate_sb;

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
