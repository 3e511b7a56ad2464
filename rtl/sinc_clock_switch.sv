// Glitch-free switch that makes clk_core from clk_bi or clk_sb.
module sinc_clock_switch (
  input  logic clk_bi,
  input  logic clk_sb,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic rate_cfg,      // CTRL.RATE, clk_cfg
  input  logic select,        // core select register, clk_core
  input  logic core_rst_n,    // core reset synchronizer output, clk_core
  output logic clk_core,
  output logic active_sb,
  output logic silent_bi,
  output logic silent_sb
);

  localparam int HANDOVER = 7;
  localparam int FIRST_WAIT = 12;
  localparam int SB_WAIT = 3;

  logic bi_rst_n;
  logic sb_rst_n;
  logic enable_bi;
  logic enable_sb;

  // BI SIDE
  logic rate_bi;
  logic select_bi;
  logic core_run_bi;
  logic sb_open_bi;
  logic [2:0] handover_bi;
  logic rate_held_bi;
  logic rate_seen_bi;
  logic want_bi;
  logic want_bi_held;
  logic [3:0] wanted_bi;
  logic [6:0] wait_bi;

  sinc_reset_sync u_reset_bi (
    .clk        (clk_bi),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (bi_rst_n)
  );

  sinc_sync u_rate_bi (
    .clk (clk_bi),
    .d   (rate_cfg),
    .q   (rate_bi)
  );

  sinc_sync u_select_bi (
    .clk (clk_bi),
    .d   (select),
    .q   (select_bi)
  );

  sinc_sync u_core_run_bi (
    .clk (clk_bi),
    .d   (core_rst_n),
    .q   (core_run_bi)
  );

  sinc_sync u_sb_open_bi (
    .clk (clk_bi),
    .d   (enable_sb),
    .q   (sb_open_bi)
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

  // CTRL.RATE is followed only while the core is in reset. Its value is held
  // once the core runs, because a write in the window would turn this side
  // while the other side still follows the select register, and both gates
  // could open together.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      rate_held_bi <= 1'b0;
    end else if (!core_run_bi) begin
      rate_held_bi <= rate_bi;
    end
  end

  assign rate_seen_bi = core_run_bi ? rate_held_bi : rate_bi;
  assign want_bi = (handover_bi == 3'(HANDOVER)) ? !select_bi : !rate_seen_bi;

  // Both gates are shut after a core reset, and a CTRL.RATE write near the
  // release can reach the two sides at different times, so both may want
  // their gate at once. The clk_bi side then goes first: its want crosses to
  // the clk_sb side, which never opens while it sees it, and the clk_bi side
  // opens only after wanting for FIRST_WAIT cycles, by which time a clk_sb
  // gate that opened just before has been seen and has closed again.
  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      want_bi_held <= 1'b0;
      wanted_bi <= '0;
    end else begin
      want_bi_held <= want_bi;
      if (!want_bi) begin
        wanted_bi <= '0;
      end else if (wanted_bi != 4'(FIRST_WAIT)) begin
        wanted_bi <= wanted_bi + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      enable_bi <= 1'b0;
    end else begin
      enable_bi <= want_bi && !sb_open_bi && wanted_bi == 4'(FIRST_WAIT);
    end
  end

  always_ff @(posedge clk_bi or negedge bi_rst_n) begin
    if (!bi_rst_n) begin
      wait_bi <= '0;
    end else if (!(want_bi && sb_open_bi)) begin
      wait_bi <= '0;
    end else if (!wait_bi[6]) begin
      wait_bi <= wait_bi + 7'd1;
    end
  end

  // The count stops at 64, so its top bit is the silent flag, and it
  // crosses to clk_cfg from a flop rather than from a compare.
  assign silent_bi = wait_bi[6];

  // SB SIDE
  logic rate_sb;
  logic select_sb;
  logic core_run_sb;
  logic bi_open_sb;
  logic [2:0] handover_sb;
  logic rate_held_sb;
  logic rate_seen_sb;
  logic want_sb;
  logic bi_want_sb;
  logic [1:0] wanted_sb;
  logic [6:0] wait_sb;

  sinc_reset_sync u_reset_sb (
    .clk        (clk_sb),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (sb_rst_n)
  );

  sinc_sync u_rate_sb (
    .clk (clk_sb),
    .d   (rate_cfg),
    .q   (rate_sb)
  );

  sinc_sync u_select_sb (
    .clk (clk_sb),
    .d   (select),
    .q   (select_sb)
  );

  sinc_sync u_core_run_sb (
    .clk (clk_sb),
    .d   (core_rst_n),
    .q   (core_run_sb)
  );

  sinc_sync u_bi_open_sb (
    .clk (clk_sb),
    .d   (enable_bi),
    .q   (bi_open_sb)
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

  sinc_sync u_bi_want_sb (
    .clk (clk_sb),
    .d   (want_bi_held),
    .q   (bi_want_sb)
  );

  // The synchronizers keep what they saw before clk_sb stopped, so after a
  // reset released on a restarted clk_sb the side waits until they have
  // been refilled.
  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      wanted_sb <= '0;
    end else if (!want_sb) begin
      wanted_sb <= '0;
    end else if (wanted_sb != 2'(SB_WAIT)) begin
      wanted_sb <= wanted_sb + 2'd1;
    end
  end

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      enable_sb <= 1'b0;
    end else begin
      enable_sb <= want_sb && !bi_open_sb && !bi_want_sb && wanted_sb == 2'(SB_WAIT);
    end
  end

  always_ff @(posedge clk_sb or negedge sb_rst_n) begin
    if (!sb_rst_n) begin
      wait_sb <= '0;
    end else if (!(want_sb && (bi_open_sb || bi_want_sb))) begin
      wait_sb <= '0;
    end else if (!wait_sb[6]) begin
      wait_sb <= wait_sb + 7'd1;
    end
  end

  assign silent_sb = wait_sb[6];

  assign active_sb = enable_sb;

  // GATES AND MERGE
  logic clk_bi_gated;
  logic clk_sb_gated;
  logic clk_core_n;
  logic enable_sb_functional;

  // Test mode forces the bi gate open and the sb gate shut, since the
  // enable flops are not scanned.
  assign enable_sb_functional = enable_sb && !test_mode;

  sinc_clock_gate u_gate_bi (
    .clk         (clk_bi),
    .enable      (enable_bi),
    .test_enable (test_mode),
    .gated_clk   (clk_bi_gated)
  );

  sinc_clock_gate u_gate_sb (
    .clk         (clk_sb),
    .enable      (enable_sb_functional),
    .test_enable (1'b0),
    .gated_clk   (clk_sb_gated)
  );

  // The merge is a NOR2 and an inverter rather than an OR2 cell, so that the
  // inverter that drives the trunk delays the rising edge a little more than
  // the falling one. The OR2x6 left the falling edge 6 ps later instead, and
  // clk_core's low pulse came out under 400 ps at SS. clk_core is named at
  // u_merge/Y in the constraints.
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
