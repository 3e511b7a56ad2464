// Proof harness of the clock switch with the select register, the core reset and the switch status.
module switch_proof (
  input  logic        tick_bi,        // source toggles, one global step ahead
  input  logic        tick_sb,
  input  logic        tick_cfg,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        running,
  input  logic        run_done,
  input  logic [7:0]  bank_state,
  input  logic        framing_error,
  input  logic [15:0] dropped
);

  localparam int HALF_MIN = `PULSE_STEPS;    // shortest phase of a running source
  localparam int HALF_MAX = `HALF_MAX;      // longest phase of a running source
  localparam int CFG_HALF_MIN = 4 * HALF_MIN;
  localparam int CFG_HALF_MAX = 4 * HALF_MAX;
  localparam int WINDOW_FIRST = 14;
  localparam int WINDOW_LAST = 21;
  localparam int RUNT_GRACE = 8;           // other source's edges after a restart
  localparam int SILENT_CYCLES = 16;
  localparam int STATUS_CYCLES = 3;
`ifdef REACH_CYCLES
  localparam int REACH_CYCLES = `REACH_CYCLES;
`else
  localparam int REACH_CYCLES = 64;
`endif

  // SOURCES
  // Each source holds a phase for at least HALF_MIN global steps. clk_bi and
  // clk_sb may hold it for any time, which is a stop; clk_cfg always runs. In
  // test mode every clock port takes scan_clk, whose phases are free, so that
  // a shift leaves the scan flops at any value. clk_cfg holds each phase for
  // four to six times the shortest source phase, because the register port
  // runs at 4,000 ps against 833 ps for clk_bi and takes no faster writes.
  logic       source_bi;
  logic       source_sb;
  logic       source_cfg;
  logic [2:0] length_bi;
  logic [2:0] length_sb;
  logic [3:0] length_cfg;

  initial begin
    length_bi = 3'(HALF_MIN);
    length_sb = 3'(HALF_MIN);
    length_cfg = 4'(CFG_HALF_MIN);
  end

  always @($global_clock) begin
    source_bi <= source_bi ^ tick_bi;
    source_sb <= source_sb ^ tick_sb;
    source_cfg <= source_cfg ^ tick_cfg;
    length_bi <= tick_bi ? 3'd1 : (length_bi == 3'd7) ? length_bi : length_bi + 3'd1;
    length_sb <= tick_sb ? 3'd1 : (length_sb == 3'd7) ? length_sb : length_sb + 3'd1;
    length_cfg <= tick_cfg ? 4'd1 : (length_cfg == 4'd15) ? length_cfg : length_cfg + 4'd1;
  end

  always @* begin
    assume (!tick_bi || length_bi >= 3'(HALF_MIN));
    assume (!tick_sb || length_sb >= 3'(HALF_MIN));
    assume (!tick_cfg || length_cfg >= 4'(CFG_HALF_MIN));
    assume (tick_cfg || length_cfg < 4'(CFG_HALF_MAX));
  end

  logic clk_bi;
  logic clk_sb;
  logic clk_cfg;

  assign clk_bi = test_mode ? scan_clk : source_bi;
  assign clk_sb = test_mode ? scan_clk : source_sb;
  assign clk_cfg = test_mode ? scan_clk : source_cfg;

  // DESIGN
  logic clk_core;
  logic core_rst_n;
  logic cfg_rst_n;
  logic active_sb;
  logic silent_bi;
  logic silent_sb;
  logic rate_cfg;
  logic core_rate;
  logic core_ready;           // what the sides see as the core leaving reset

  sinc_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  sinc_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n)
  );

  logic suspect;

  sinc_clock_switch u_switch (
    .clk_bi     (clk_bi),
    .clk_sb     (clk_sb),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .rate_cfg   (rate_cfg),
    .select     (core_rate),
`ifdef RELEASE_1_1
    .core_rst_n (core_rst_n),
`else
    .core_ready (core_ready),
    .suspect    (suspect),
`endif
    .clk_core   (clk_core),
    .active_sb  (active_sb),
    .silent_bi  (silent_bi),
    .silent_sb  (silent_sb)
  );

  sinc_registers u_registers (
    .clk_cfg             (clk_cfg),
    .cfg_rst_n           (cfg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (),
    .reg_rdata           (),
    .rate_cfg            (rate_cfg),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .run_start           (),
    .run_stop            (),
    .cfg_factor          (),
    .cfg_start_sample    (),
    .cfg_start_numerator (),
    .cfg_segments        (),
    .cfg_points          (),
    .cfg_trig_sample     (),
    .cfg_trig_enable     (),
    .cfg_kset            (),
    .core_rate           (core_rate),
`ifndef RELEASE_1_1
    .core_ready          (core_ready),
    .suspect             (suspect),
`endif
    .kernel_write        (),
    .kernel_address      (),
    .kernel_mask         (),
    .kernel_data         (),
    .running             (running),
    .run_done            (run_done),
    .bank_state          (bank_state),
    .framing_error       (framing_error),
    .dropped             (dropped),
    .active_sb           (active_sb),
    .silent_bi           (silent_bi),
    .silent_sb           (silent_sb)
  );

`ifdef RELEASE_1_1
  assign core_ready = core_rst_n;
`endif

  // Internal nets, connected by the proof script after flattening
  (* keep *) logic gate_bi;           // gate flops
  (* keep *) logic gate_sb;
  (* keep *) logic hold_bi;           // hold that shuts the clk_bi side
  (* keep *) logic hold_sb;
  (* keep *) logic want_bi;
  (* keep *) logic want_sb;
  (* keep *) logic side_bi_rst_n;     // reset synchronizer of each side
  (* keep *) logic side_sb_rst_n;
  (* keep *) logic silent_bi_status;  // STATUS.SILENT, per side
  (* keep *) logic silent_sb_status;
  (* keep *) logic clock_status;      // STATUS.CLOCK
  (* keep *) logic switch_taken;      // SWITCH command seen by the core

  // Side state that the lemmas of P5 name
  (* keep *) logic [4:0] quiet_bi;    // quiet cycles of clk_bi, counted by the clk_sb side
  (* keep *) logic [4:0] quiet_sb;
  (* keep *) logic [3:0] ring_bi;     // slot ring of the watch of clk_bi
  (* keep *) logic [3:0] ring_sb;
  (* keep *) logic suspect_bi;        // suspect raised on the clk_bi side
  (* keep *) logic suspect_sb;
  (* keep *) logic core_run_bi;       // core_ready as each side sees it
  (* keep *) logic core_run_sb;
  (* keep *) logic [2:0] handover_bi;
  (* keep *) logic [2:0] handover_sb;
  (* keep *) logic select_bi;         // select register as each side sees it
  (* keep *) logic select_sb;

  // EDGES
  logic clk_bi_last;
  logic clk_sb_last;
  logic clk_cfg_last;
  logic clk_core_last;
  logic side_bi_last;
  logic side_sb_last;
  logic want_bi_last;
  logic want_sb_last;
  logic hold_bi_last;
  logic hold_sb_last;
  logic gate_bi_last;
  logic gate_sb_last;
  logic rate_last;
  logic ready_last;
  logic select_last;
  logic test_last;
  logic taken_last;
  logic running_last;

  always @($global_clock) begin
    clk_bi_last <= clk_bi;
    clk_sb_last <= clk_sb;
    clk_cfg_last <= clk_cfg;
    clk_core_last <= clk_core;
    side_bi_last <= side_bi_rst_n;
    side_sb_last <= side_sb_rst_n;
    want_bi_last <= want_bi;
    want_sb_last <= want_sb;
    hold_bi_last <= hold_bi;
    hold_sb_last <= hold_sb;
    gate_bi_last <= gate_bi;
    gate_sb_last <= gate_sb;
    rate_last <= rate_cfg;
    ready_last <= core_ready;
    select_last <= core_rate;
    test_last <= test_mode;
    taken_last <= switch_taken;
    running_last <= running;
  end

  logic rise_bi;
  logic rise_sb;
  logic fall_bi;
  logic fall_sb;
  logic rise_cfg;
  logic rise_core;

  assign rise_bi = clk_bi && !clk_bi_last;
  assign rise_sb = clk_sb && !clk_sb_last;
  assign fall_bi = !clk_bi && clk_bi_last;
  assign fall_sb = !clk_sb && clk_sb_last;
  assign rise_cfg = clk_cfg && !clk_cfg_last;
  assign rise_core = clk_core && !clk_core_last;

  // START OF THE PROOF
  // The gate flops have no reset, so the proof starts once a core reset has
  // seen three falling edges of each source. Edges count from the third step
  // of the reset, because the reset models reach their flops one step late.
  logic [1:0] reset_age;
  logic       reset_settled;
  logic [1:0] reset_falls_bi;
  logic [1:0] reset_falls_sb;
  logic       started;

  initial begin
    reset_age = 2'd0;
    reset_falls_bi = 2'd0;
    reset_falls_sb = 2'd0;
    started = 1'b0;
  end

  assign reset_settled = !rst_core_n && reset_age == 2'd2;

  always @($global_clock) begin
    if (rst_core_n) begin
      reset_age <= 2'd0;
    end else if (reset_age != 2'd2) begin
      reset_age <= reset_age + 2'd1;
    end

    if (!reset_settled) begin
      reset_falls_bi <= 2'd0;
      reset_falls_sb <= 2'd0;
    end else begin
      if (fall_bi && reset_falls_bi != 2'd3) begin
        reset_falls_bi <= reset_falls_bi + 2'd1;
      end
      if (fall_sb && reset_falls_sb != 2'd3) begin
        reset_falls_sb <= reset_falls_sb + 2'd1;
      end
    end
    if (reset_settled && reset_falls_bi == 2'd3 && reset_falls_sb == 2'd3) begin
      started <= 1'b1;
    end
  end

  // SCAN EXIT
  // rst_core_n is asserted for two scan_clk cycles before test_mode falls.
  logic [1:0] scan_rises;
  logic [1:0] scan_falls;

  initial begin
    scan_rises = 2'd0;
    scan_falls = 2'd0;
  end

  always @($global_clock) begin
    if (!reset_settled || !test_mode) begin
      scan_rises <= 2'd0;
      scan_falls <= 2'd0;
    end else begin
      if (rise_bi && scan_rises != 2'd2) begin
        scan_rises <= scan_rises + 2'd1;
      end
      if (fall_bi && scan_falls != 2'd2) begin
        scan_falls <= scan_falls + 2'd1;
      end
    end
  end

  always @* begin
    if (test_last && !test_mode) begin
      assume (reset_settled && scan_rises == 2'd2 && scan_falls == 2'd2);
    end
  end

  // CLK_CORE PULSES
  logic [2:0] length_core;
  logic [2:0] test_age;
  logic       runt;

  initial begin
    length_core = 3'(HALF_MIN);
    test_age = 3'd0;
  end

  always @($global_clock) begin
    length_core <= (clk_core != clk_core_last) ? 3'd1 : (length_core == 3'd7) ? length_core : length_core + 3'd1;
    test_age <= test_mode ? 3'd0 : (test_age == 3'd7) ? test_age : test_age + 3'd1;
  end

  assign runt = (clk_core != clk_core_last) && (length_core < 3'(HALF_MIN));

  // WATCH COUNTS
  // For each source, the rising edges of the other source since the latest
  // of its own last rising edge, the other side's reset release and the
  // start of the other side's want. The counts at the last three edges of
  // the other source are kept too, because a rising edge in that time can
  // still be on its way through the synchronizer when a hold is raised.
  logic       [4:0] watch_bi;
  logic       [4:0] watch_sb;
  logic       [4:0] watch_bi_now;
  logic       [4:0] watch_sb_now;
  logic [2:0] [4:0] recent_watch_bi;
  logic [2:0] [4:0] recent_watch_sb;
  logic       [4:0] peak_bi;
  logic       [4:0] peak_sb;
  logic             side_point_bi;  // reset release or start of the want on the other side
  logic             side_point_sb;

  initial begin
    watch_bi = 5'd0;
    watch_sb = 5'd0;
    recent_watch_bi = '0;
    recent_watch_sb = '0;
  end

  assign watch_bi_now = (rise_sb && watch_bi != 5'd31) ? watch_bi + 5'd1 : watch_bi;
  assign watch_sb_now = (rise_bi && watch_sb != 5'd31) ? watch_sb + 5'd1 : watch_sb;
  assign side_point_bi = (side_sb_rst_n && !side_sb_last) || (want_sb && !want_sb_last);
  assign side_point_sb = (side_bi_rst_n && !side_bi_last) || (want_bi && !want_bi_last);

  always_comb begin
    peak_bi = watch_bi_now;
    peak_sb = watch_sb_now;
    for (int i = 0; i < 3; i++) begin
      if (recent_watch_bi[i] > peak_bi) begin
        peak_bi = recent_watch_bi[i];
      end
      if (recent_watch_sb[i] > peak_sb) begin
        peak_sb = recent_watch_sb[i];
      end
    end
  end

  always @($global_clock) begin
    watch_bi <= (rise_bi || side_point_bi) ? 5'd0 : watch_bi_now;
    watch_sb <= (rise_sb || side_point_sb) ? 5'd0 : watch_sb_now;
    if (side_point_bi) begin
      recent_watch_bi <= '0;
    end else if (rise_sb) begin
      recent_watch_bi <= {recent_watch_bi[1:0], watch_bi_now};
    end
    if (side_point_sb) begin
      recent_watch_sb <= '0;
    end else if (rise_bi) begin
      recent_watch_sb <= {recent_watch_sb[1:0], watch_sb_now};
    end
  end

  // RESTART WINDOW
  // A source restarts in the window when its rising edge comes 14 to 21
  // edges of the other source after the latest point, and its gate was open
  // at some time since its last rising edge. Each such restart excuses one
  // short clk_core pulse that ends by the ninth rising edge of the other
  // source after the restart.
  logic       gap_open_bi;
  logic       gap_open_sb;
  logic       restart_bi;
  logic       restart_sb;
  logic       credit_bi;
  logic       credit_sb;
  logic [3:0] credit_age_bi;
  logic [3:0] credit_age_sb;
  logic       use_bi;
  logic       use_sb;

  initial begin
    gap_open_bi = 1'b0;
    gap_open_sb = 1'b0;
    credit_bi = 1'b0;
    credit_sb = 1'b0;
    credit_age_bi = 4'd0;
    credit_age_sb = 4'd0;
  end

  assign restart_bi = rise_bi && gap_open_bi && watch_bi_now >= 5'(WINDOW_FIRST) && watch_bi_now <= 5'(WINDOW_LAST);
  assign restart_sb = rise_sb && gap_open_sb && watch_sb_now >= 5'(WINDOW_FIRST) && watch_sb_now <= 5'(WINDOW_LAST);
  assign use_bi = runt && credit_bi;
  assign use_sb = runt && credit_sb && !credit_bi;

  always @($global_clock) begin
    gap_open_bi <= rise_bi ? gate_bi : gap_open_bi || gate_bi;
    gap_open_sb <= rise_sb ? gate_sb : gap_open_sb || gate_sb;

    if (restart_bi) begin
      credit_bi <= 1'b1;
      credit_age_bi <= 4'd0;
    end else if (use_bi || (rise_sb && credit_age_bi == 4'(RUNT_GRACE))) begin
      credit_bi <= 1'b0;
    end else if (rise_sb && credit_bi) begin
      credit_age_bi <= credit_age_bi + 4'd1;
    end

    if (restart_sb) begin
      credit_sb <= 1'b1;
      credit_age_sb <= 4'd0;
    end else if (use_sb || (rise_bi && credit_age_sb == 4'(RUNT_GRACE))) begin
      credit_sb <= 1'b0;
    end else if (rise_bi && credit_sb) begin
      credit_age_sb <= credit_age_sb + 4'd1;
    end
  end

  // SELECTED SOURCE
  // The select is known when core_ready rises after a reset that no short
  // clk_core pulse or test mode followed, if CTRL.RATE did not change after
  // the third-last edge of clk_core, clk_bi and clk_sb before that rise, nor
  // from there to the first rising edge of each source after it (the later
  // of the sides' last samples of core_ready low). Once the gate of that
  // source has opened, the other gate stays shut until a SWITCH.
  logic       dirty;
  logic       clean;          // the core left reset with no short pulse since
  logic [1:0] rate_edges_core;
  logic [1:0] rate_edges_bi;
  logic [1:0] rate_edges_sb;
  logic       rate_changed;
  logic       ready_rise;
  logic       rate_quiet;
  logic       take;
  logic       selected;
  logic       expected_sb;
  logic       settling;
  logic       seen_bi;
  logic       seen_sb;
  logic       reached;        // the selected gate opened since
  logic       strayed;        // the other gate opened after that
  logic       gate_expected;
  logic       gate_other;

  initial begin
    dirty = 1'b1;
    clean = 1'b0;
    rate_edges_core = 2'd0;
    rate_edges_bi = 2'd0;
    rate_edges_sb = 2'd0;
    selected = 1'b0;
    expected_sb = 1'b0;
    settling = 1'b0;
    seen_bi = 1'b0;
    seen_sb = 1'b0;
    reached = 1'b0;
    strayed = 1'b0;
  end

  assign rate_changed = rate_cfg != rate_last;
  assign ready_rise = core_ready && !ready_last;
  assign rate_quiet = rate_edges_core == 2'd3 && rate_edges_bi == 2'd3 && rate_edges_sb == 2'd3;
  assign take = rise_core && taken_last && !running_last;
  assign gate_expected = expected_sb ? gate_sb : gate_bi;
  assign gate_other = expected_sb ? gate_bi : gate_sb;

  always @($global_clock) begin
    if (rate_changed) begin
      rate_edges_core <= 2'd0;
      rate_edges_bi <= 2'd0;
      rate_edges_sb <= 2'd0;
    end else begin
      if (rise_core && rate_edges_core != 2'd3) begin
        rate_edges_core <= rate_edges_core + 2'd1;
      end
      if (rise_bi && rate_edges_bi != 2'd3) begin
        rate_edges_bi <= rate_edges_bi + 2'd1;
      end
      if (rise_sb && rate_edges_sb != 2'd3) begin
        rate_edges_sb <= rate_edges_sb + 2'd1;
      end
    end

    if (!rst_core_n) begin
      dirty <= 1'b0;
    end else if (runt || test_mode) begin
      dirty <= 1'b1;
    end

    if (!rst_core_n || !core_ready || runt || test_mode) begin
      clean <= 1'b0;
      selected <= 1'b0;
      settling <= 1'b0;
    end else if (ready_rise) begin
      clean <= started && !dirty;
      selected <= started && !dirty && rate_quiet && !rate_changed;
      expected_sb <= rate_cfg;
      settling <= 1'b1;
      seen_bi <= 1'b0;
      seen_sb <= 1'b0;
      reached <= 1'b0;
      strayed <= 1'b0;
    end else if (take) begin
      selected <= 1'b0;
      settling <= 1'b0;
    end else begin
      if (settling && rate_changed) begin
        selected <= 1'b0;
      end
      if (rise_bi) begin
        seen_bi <= 1'b1;
      end
      if (rise_sb) begin
        seen_sb <= 1'b1;
      end
      if (seen_bi && seen_sb) begin
        settling <= 1'b0;
      end
      if (gate_expected) begin
        reached <= 1'b1;
      end
      if (reached && gate_other) begin
        strayed <= 1'b1;
      end
    end
  end

  // REACH COUNT
  // Rising edges of each source in a clean stretch after the core left
  // reset, with both sources running, CTRL.RATE and the select register
  // unchanged and no SWITCH taken.
  logic [6:0] calm_bi;
  logic [6:0] calm_sb;
  logic [3:0] calm_cfg;
  logic       calm_reset;
  logic       calm;
  logic       calm_last;
  logic       gate_selected;
  logic       gate_unselected;
  logic       settled;

  initial begin
    calm_bi = 7'd0;
    calm_sb = 7'd0;
    calm_cfg = 4'd0;
    calm_last = 1'b0;
  end

  assign calm_reset = !clean || !rst_core_n || !core_ready || runt || test_mode || take
                   || rate_changed || core_rate != select_last
                   || length_bi > 3'(HALF_MAX) || length_sb > 3'(HALF_MAX);
  assign calm = calm_bi == 7'(REACH_CYCLES) && calm_sb == 7'(REACH_CYCLES);
  assign gate_selected = core_rate ? gate_sb : gate_bi;
  assign gate_unselected = core_rate ? gate_bi : gate_sb;
  assign settled = gate_selected && !gate_unselected;

  // A clk_cfg edge in the step in which a gate changes samples the old
  // value, so STATUS.CLOCK counts only the clk_cfg edges after the deadline.
  always @($global_clock) begin
    calm_last <= calm && !calm_reset;
    if (calm_reset) begin
      calm_bi <= 7'd0;
      calm_sb <= 7'd0;
      calm_cfg <= 4'd0;
    end else begin
      if (rise_bi && calm_bi != 7'(REACH_CYCLES)) begin
        calm_bi <= calm_bi + 7'd1;
      end
      if (rise_sb && calm_sb != 7'(REACH_CYCLES)) begin
        calm_sb <= calm_sb + 7'd1;
      end
      if (calm && calm_last && rise_cfg && calm_cfg != 4'(STATUS_CYCLES)) begin
        calm_cfg <= calm_cfg + 4'd1;
      end
    end
  end

  // STATUS.SILENT
  logic       hold_any;
  logic       status_unknown;     // scan may have left the synchronizer at any value
  logic [1:0] silent_edges;       // clk_cfg edges since the hold last changed
  logic [3:0] hold_was_high;      // per clk_cfg cycle, newest first
  logic [3:0] hold_was_low;
  logic       silent_status;
  logic       silent_last;

  initial begin
    silent_edges = 2'd0;
    hold_was_high = 4'b1111;
    hold_was_low = 4'b1111;
  end

  assign hold_any = hold_bi || hold_sb;
  assign silent_status = silent_bi_status || silent_sb_status;
  assign status_unknown = test_mode || test_age <= 3'(HALF_MIN) || !started;

  always @($global_clock) begin
    silent_last <= silent_status;
    if (hold_any != (hold_bi_last || hold_sb_last) || status_unknown) begin
      silent_edges <= 2'd0;
    end else if (rise_cfg && silent_edges != 2'd3) begin
      silent_edges <= silent_edges + 2'd1;
    end

    if (rise_cfg) begin
      hold_was_high <= {hold_was_high[2:0], hold_any || status_unknown};
      hold_was_low <= {hold_was_low[2:0], !hold_any || status_unknown};
    end else begin
      hold_was_high[0] <= hold_was_high[0] || hold_any || status_unknown;
      hold_was_low[0] <= hold_was_low[0] || !hold_any || status_unknown;
    end
  end

  // Writes of CTRL.RATE kept RATE_GAP global steps apart, to look past the
  // faults that closer writes show
`ifdef RATE_GAP
  logic [5:0] rate_age;

  initial rate_age = 6'd0;

  always @($global_clock) begin
    rate_age <= rate_changed ? 6'd0 : (rate_age == 6'd63) ? rate_age : rate_age + 6'd1;
  end

  always @* begin
    if (rate_changed) begin
      assume (rate_age >= 6'(`RATE_GAP));
    end
  end
`endif

  // REACH FROM A CORE RESET
  // P5 is checked from a core reset that starts from any state, since the
  // flops that the reset does not clear start at any value. Both sources run
  // from there on, test mode stays off, and after the core leaves reset
  // there is no further write, register reset or SWITCH.
`ifdef REACH_FROM_RESET
  logic released;
  logic ready_seen;

  initial begin
    released = 1'b0;
    ready_seen = 1'b0;
  end

  always @($global_clock) begin
    if (rst_core_n) begin
      released <= 1'b1;
    end
    if (core_ready) begin
      ready_seen <= 1'b1;
    end
  end

  always @* begin
    assume (!test_mode);
    assume (length_bi <= 3'(HALF_MAX) && length_sb <= 3'(HALF_MAX));
    if (!started) begin
      assume (!rst_core_n);
    end
    if (released) begin
      assume (rst_core_n);
    end
    if (core_ready || ready_seen) begin
      assume (!rate_changed && rst_cfg_n && !take);
    end
  end
`endif

  // LEMMAS OF P5
  // With both sources running, no stop count reaches the suspect or the hold
  // (task watch). The reach task assumes this bound. Beside P5 it asserts
  // that no hold or suspect is set and that each side has handed over to the
  // select register by the 11th edge of its own source in the stretch, which
  // lets an induction of 80 steps close.
  function automatic logic ring_valid(input logic [3:0] ring);
    ring_valid = ring == 4'b0001 || ring == 4'b0010 || ring == 4'b0100 || ring == 4'b1000 || ring == 4'b1111;
  endfunction

  always @* begin
    if (started) begin
`ifdef CHECK_WATCH
      w_quiet: assert (quiet_bi <= 5'd8 && quiet_sb <= 5'd8);
`ifndef RELEASE_1_1
      w_ring_bi: assert (ring_valid(ring_bi) && (ring_bi != 4'b1111 || quiet_bi == 5'd0));
      w_ring_sb: assert (ring_valid(ring_sb) && (ring_sb != 4'b1111 || quiet_sb == 5'd0));
`endif
`endif
`ifdef ASSUME_WATCH
      assume (quiet_bi <= 5'd8 && quiet_sb <= 5'd8);
`endif
`ifdef CHECK_REACH
      r_no_hold: assert (!hold_bi && !hold_sb);
`ifndef RELEASE_1_1
      r_no_suspect: assert (!suspect_bi && !suspect_sb);
`endif
      r_status_count: assert (calm || calm_cfg == 4'd0);
      if (!calm_reset && calm_bi >= 7'd11) begin
        r_handover_bi: assert (core_run_bi && handover_bi == 3'd7 && select_bi == core_rate);
      end
      if (!calm_reset && calm_sb >= 7'd11) begin
        r_handover_sb: assert (core_run_sb && handover_sb == 3'd7 && select_sb == core_rate);
      end
`endif
    end
  end

`ifdef COVER_FIXED_CLOCKS
  // cover_late only: clk_bi at four steps a cycle and clk_sb at six
  always @* begin
    assume (!tick_bi || length_bi == 3'd2);
    assume (tick_bi || length_bi < 3'd2);
    assume (!tick_sb || length_sb == 3'd3);
    assume (tick_sb || length_sb < 3'd3);
  end
`endif

  // PROPERTIES
  always @* begin
    if (started && !test_mode) begin
`ifdef CHECK_GATES
      p1_one_gate: assert (!(gate_bi && gate_sb));
`endif
    end

    if (started) begin
`ifdef CHECK_EDGES
      p2_edge_bi: assert (gate_bi == gate_bi_last || fall_bi || (!gate_bi && hold_bi));
      p2_edge_sb: assert (gate_sb == gate_sb_last || fall_sb || (!gate_sb && hold_sb));
`endif
`ifdef CHECK_PULSE
      if (runt && !test_mode && test_age > 3'(HALF_MIN)) begin
        p2_pulse: assert (credit_bi || credit_sb);
      end
`endif
`ifdef CHECK_HOLD
      if (hold_bi && !hold_bi_last && !test_mode) begin
        p3_hold_bi: assert (peak_bi >= 5'(SILENT_CYCLES));
      end
      if (hold_sb && !hold_sb_last && !test_mode) begin
        p3_hold_sb: assert (peak_sb >= 5'(SILENT_CYCLES));
      end
`endif
`ifdef CHECK_SILENT
      if (silent_edges == 2'(STATUS_CYCLES) && hold_any == (hold_bi_last || hold_sb_last) && !test_mode) begin
        p3_silent_follows: assert (silent_status == hold_any);
      end
      if (silent_status && !silent_last && !test_mode) begin
        p3_silent_rise: assert (|hold_was_high[2:0]);
      end
      if (!silent_status && silent_last && !test_mode) begin
        p3_silent_fall: assert (|hold_was_low[2:0]);
      end
`endif
`ifdef CHECK_SELECT
      if (selected && !settling && !test_mode) begin
        p4_stays: assert (!strayed && !(reached && gate_other));
      end
`endif
`ifdef CHECK_REACH
      if (calm && !calm_reset) begin
        p5_reach: assert (settled);
      end
      if (calm && calm_cfg == 4'(STATUS_CYCLES) && !calm_reset) begin
        p5_clock_status: assert (clock_status == core_rate);
      end
`endif
    end
  end

  // COVERS
  // Each case is written as an assertion that it never happens, and the
  // cover task expects that assertion to fail within its depth. A case that
  // the assumptions make unreachable therefore fails the task.
  logic stopped;
  logic test_entered;         // test mode since the start

  initial test_entered = 1'b0;

  assign stopped = length_bi > 3'(HALF_MAX) || length_sb > 3'(HALF_MAX);

  always @($global_clock) begin
    if (started && test_mode) begin
      test_entered <= 1'b1;
    end
  end

  always @* begin
    if (started) begin
`ifdef COVER_HOLD
      c_hold: assert (!(!test_mode && ((hold_bi && !hold_bi_last) || (hold_sb && !hold_sb_last))));
`endif
`ifdef COVER_RESTART
      c_restart_window: assert (!(!test_mode && (restart_bi || restart_sb)));
`endif
`ifdef COVER_SWITCH
      c_switch_taken: assert (!(!test_mode && take && selected));
`endif
`ifdef COVER_RESET_STOPPED
      c_reset_stopped: assert (!(!rst_core_n && reset_age == 2'd0 && stopped));
`endif
`ifdef COVER_SELECT
      c_select_known: assert (!(selected && !settling && reached && !test_mode));
`endif
`ifdef COVER_TEST
      c_test_exit: assert (!(!test_mode && test_last && test_entered));
`endif
`ifdef COVER_CALM
      c_calm: assert (!(calm && calm_cfg == 4'(STATUS_CYCLES) && !calm_reset));
`endif
`ifdef COVER_LATE
      c_late: assert (!(calm && !calm_reset && !settled));
`endif
    end
  end

endmodule
