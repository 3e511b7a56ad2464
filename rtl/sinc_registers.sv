// Register port, command toggles to clk_core and status snapshots back.
module sinc_registers #(
  parameter int TAPS = 8
) (
  // register port, clk_cfg
  input  logic         clk_cfg,
  input  logic         cfg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         rate_cfg,

  // core side, clk_core
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,
  output logic         run_start,
  output logic         run_stop,
  output logic [5:0]   cfg_factor,
  output logic [19:0]  cfg_start_sample,
  output logic [4:0]   cfg_start_numerator,
  output logic [7:0]   cfg_segments,
  output logic [23:0]  cfg_points,
  output logic [19:0]  cfg_trig_sample,
  output logic         cfg_trig_enable,
  output logic         cfg_kset,
  output logic         core_rate,
  output logic         core_ready,
  output logic         kernel_write,
  output logic [7:0]   kernel_address,
  output logic [3:0]   kernel_mask,
  output logic [127:0] kernel_data,
  input  logic         running,
  input  logic         run_done,
  input  logic [7:0]   bank_state,
  input  logic         framing_error,
  input  logic [15:0]  dropped,

  // clock switch
  input  logic         active_sb,
  input  logic         silent_bi,
  input  logic         silent_sb,
  input  logic         suspect
);

  localparam int START = 0;
  localparam int STOP = 1;
  localparam int SWITCH = 2;
  localparam int CLEAR = 3;
  localparam int KERNEL = 4;

  // crossing signals, declared ahead
  logic [4:0]  command_toggle;    // clk_cfg
  logic        snapshot_ack;      // clk_cfg
  logic        snapshot_request;  // clk_core
  logic [4:0]  snapshot_copies;   // clk_core, held while crossing
  logic        snapshot_running;
  logic        snapshot_done;
  logic        snapshot_rejected;
  logic        snapshot_framing;
  logic [7:0]  snapshot_banks;
  logic [15:0] snapshot_dropped;

  // CFG SIDE

  logic         ctrl_rate;
  logic         ctrl_kset;
  logic [5:0]   factor;
  logic [19:0]  start_sample;
  logic [4:0]   start_numerator;
  logic [7:0]   segments;
  logic [23:0]  points;
  logic [19:0]  trig_sample;
  logic         trig_enable;
  logic [127:0] kernel_word;
  logic [7:0]   kernel_target;
  logic [3:0]   kernel_lanes;
  logic         error_access;

  logic         status_running;
  logic         status_done;
  logic         status_rejected;
  logic         status_framing;
  logic [7:0]   status_banks;
  logic [15:0]  status_dropped;
  logic [4:0]   status_copies;
  logic         clock_sb_cfg;
  logic         silent_bi_cfg;
  logic         silent_sb_cfg;
  logic         request_cfg;
  logic         copies_fresh;
  logic         core_seen_n;

  logic         ack_held;
  logic [31:0]  rdata_held;
  logic         status_hidden;
  logic         dropped_hidden;
  logic [31:0]  hidden;
  logic         access;
  logic [9:0]   word;
  logic         unused_byte_address;
  logic         busy;
  logic         commands_open;
  logic         guarded;
  logic         command_valid;
  logic         start_valid;
  logic         refuse;
  logic [31:0]  read_value;

  assign rate_cfg = ctrl_rate;

  // Switch status
  sinc_sync #(.WIDTH(3)) u_switch_status (
    .clk (clk_cfg),
    .d   ({silent_sb, silent_bi, active_sb}),
    .q   ({silent_sb_cfg, silent_bi_cfg, clock_sb_cfg})
  );

  // Access decode
  assign access = reg_req && !ack_held;
  assign word = reg_addr[11:2];
  assign unused_byte_address = ^reg_addr[1:0];
  assign busy = (command_toggle != status_copies);

  always_comb begin
    case (word)
      10'h001,
      10'h002,
      10'h004,
      10'h005,
      10'h006,
      10'h007,
      10'h008,
      10'h00C,
      10'h00D,
      10'h00E,
      10'h00F,
      10'h010: guarded = 1'b1;
      default: guarded = 1'b0;
    endcase
  end

  assign command_valid = (reg_wdata[3:0] == 4'b0001)
                      || (reg_wdata[3:0] == 4'b0010)
                      || (reg_wdata[3:0] == 4'b0100)
                      || (reg_wdata[3:0] == 4'b1000);

  assign start_valid = (factor >= 6'd2)
                    && (factor <= 6'd32)
                    && ({1'b0, start_numerator} < factor)
                    && (segments != 8'd0)
                    && (points != 24'd0);

  always_comb begin
    refuse = 1'b0;
    if (guarded && busy) begin
      refuse = 1'b1;
    end else if (word == 10'h002) begin
      refuse = !command_valid || (reg_wdata[0] && !start_valid);
    end
  end

  // Read mux
  always_comb begin
    read_value = '0;
    case (word)
      10'h000: read_value = {16'h4B53, 8'h01, 8'(TAPS)};
      10'h001: read_value = {30'd0, ctrl_kset, ctrl_rate};
      10'h003: read_value = {16'd0,
                             status_banks,
                             status_framing,
                             status_rejected,
                             error_access,
                             busy,
                             silent_bi_cfg || silent_sb_cfg,
                             clock_sb_cfg,
                             status_done,
                             status_running};
      10'h004: read_value = {26'd0, factor};
      10'h005: read_value = {3'd0, start_numerator, 4'd0, start_sample};
      10'h006: read_value = {24'd0, segments};
      10'h007: read_value = {8'd0, points};
      10'h008: read_value = {trig_enable, 11'd0, trig_sample};
      10'h009: read_value = {16'd0, status_dropped};
      10'h00C: read_value = kernel_word[31:0];
      10'h00D: read_value = kernel_word[63:32];
      10'h00E: read_value = kernel_word[95:64];
      10'h00F: read_value = kernel_word[127:96];
      default: read_value = '0;
    endcase
  end

  // Acknowledge and read data
  // The fields from the core clear on the edge of an access that sees the
  // core reset, so such an access reads them as zero. Whether it saw the
  // reset is taken in one flop for each register, so that a reset asserted
  // near the edge cannot split the value read.
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ack_held <= 1'b0;
      rdata_held <= '0;
      status_hidden <= 1'b0;
      dropped_hidden <= 1'b0;
    end else begin
      ack_held <= access;
      rdata_held <= (access && !reg_write) ? read_value : '0;
      status_hidden <= access && !reg_write && (word == 10'h003) && !core_seen_n;
      dropped_hidden <= access && !reg_write && (word == 10'h009) && !core_seen_n;
    end
  end

  assign hidden = {16'd0, {8{status_hidden}}, {2{status_hidden}}, 4'd0, {2{status_hidden}}}
                | {16'd0, {16{dropped_hidden}}};

  // The read data is zero outside an acknowledge cycle, so only the reset
  // gates it and the port comes straight from the flops.
  assign reg_ack = ack_held && cfg_rst_n;
  assign reg_rdata = cfg_rst_n ? (rdata_held & ~hidden) : '0;

  // Registers and command toggles
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ctrl_rate <= 1'b0;
      ctrl_kset <= 1'b0;
      factor <= 6'd2;
      start_sample <= '0;
      start_numerator <= '0;
      segments <= 8'd1;
      points <= 24'd1;
      trig_sample <= '0;
      trig_enable <= 1'b0;
      kernel_word <= '0;
      kernel_target <= '0;
      kernel_lanes <= '0;
      command_toggle <= '0;
      error_access <= 1'b0;
    end else if (access && reg_write) begin
      if (refuse) begin
        error_access <= 1'b1;
      end else begin
        case (word)
          10'h001: begin
            ctrl_rate <= reg_wdata[0];
            ctrl_kset <= reg_wdata[1];
          end
          10'h002: begin
            if (commands_open) begin
              command_toggle[3:0] <= command_toggle[3:0] ^ reg_wdata[3:0];
            end
          end
          10'h003: begin
            if (reg_wdata[5]) begin
              error_access <= 1'b0;
            end
          end
          10'h004: factor <= reg_wdata[5:0];
          10'h005: begin
            start_sample <= reg_wdata[19:0];
            start_numerator <= reg_wdata[28:24];
          end
          10'h006: segments <= reg_wdata[7:0];
          10'h007: points <= reg_wdata[23:0];
          10'h008: begin
            trig_sample <= reg_wdata[19:0];
            trig_enable <= reg_wdata[31];
          end
          10'h00C: kernel_word[31:0] <= reg_wdata;
          10'h00D: kernel_word[63:32] <= reg_wdata;
          10'h00E: kernel_word[95:64] <= reg_wdata;
          10'h00F: kernel_word[127:96] <= reg_wdata;
          10'h010: begin
            kernel_target <= reg_wdata[7:0];
            kernel_lanes <= reg_wdata[11:8];
            if (commands_open) begin
              command_toggle[KERNEL] <= !command_toggle[KERNEL];
            end
          end
          default: ;
        endcase
      end
    end
  end

  // Snapshot receiver
  sinc_sync u_request_sync (
    .clk (clk_cfg),
    .d   (snapshot_request),
    .q   (request_cfg)
  );

  // The core reset reaches clk_cfg through a synchronizer of its own. While
  // it is seen the status fields are cleared on clk_cfg edges, and an access
  // on the first edge after a short core reset reads them as zero (see the
  // read data), because clk_core can be stopped in reset and its snapshot is
  // then not reset. The clear is synchronous to keep the fields on the scan
  // chains. Pending commands are dropped by loading the
  // toggle copies from the toggles, so BUSY clears. In a register reset alone
  // the core holds its snapshot, so the fields are copied straight across and
  // STATUS is valid in the first access. The first snapshot taken after either
  // reset can predate the core's reload of its toggle copies, so its copies
  // are not used.
  sinc_reset_sync u_core_reset_cfg (
    .clk        (clk_cfg),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_seen_n)
  );

  // Commands written while the core reset is seen, and for two edges after,
  // do not toggle. The core can leave reset before its release reaches
  // clk_cfg, and it would take a command that BUSY no longer shows.
  sinc_sync u_core_seen_sync (
    .clk (clk_cfg),
    .d   (core_seen_n),
    .q   (commands_open)
  );

  always_ff @(posedge clk_cfg) begin
    if (!core_seen_n) begin
      snapshot_ack <= 1'b0;
      copies_fresh <= 1'b0;
      status_running <= 1'b0;
      status_done <= 1'b0;
      status_rejected <= 1'b0;
      status_framing <= 1'b0;
      status_banks <= '0;
      status_dropped <= '0;
    end else if (!cfg_rst_n) begin
      snapshot_ack <= 1'b0;
      copies_fresh <= 1'b0;
      status_running <= snapshot_running;
      status_done <= snapshot_done;
      status_rejected <= snapshot_rejected;
      status_framing <= snapshot_framing;
      status_banks <= snapshot_banks;
      status_dropped <= snapshot_dropped;
    end else if (request_cfg != snapshot_ack) begin
      snapshot_ack <= request_cfg;
      copies_fresh <= 1'b1;
      status_running <= snapshot_running;
      status_done <= snapshot_done;
      status_rejected <= snapshot_rejected;
      status_framing <= snapshot_framing;
      status_banks <= snapshot_banks;
      status_dropped <= snapshot_dropped;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      status_copies <= '0;
    end else if (!core_seen_n) begin
      status_copies <= command_toggle;
    end else if ((request_cfg != snapshot_ack) && copies_fresh) begin
      status_copies <= snapshot_copies;
    end
  end

  // CORE SIDE

  logic       cfg_seen_n;
  logic       cfg_held_n;
  logic       cfg_held_last;
  logic [4:0] toggle_synced;
  logic [4:0] toggle_core;
  logic [4:0] copy;
  logic [4:0] copy_delayed;
  logic [4:0] taken;
  logic       rate_core;
  logic       ack_core;
  logic [1:0] settle;
  logic       hold;
  logic       done;
  logic       rejected;
  logic       framing;

  sinc_reset_sync u_cfg_reset_core (
    .clk        (clk_core),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_seen_n)
  );

  // The register reset reaches the command receivers and the snapshot
  // sender through one more synchronizer, so that they see it asserted and
  // released on clk_core edges. The toggles take a third stage, so that the
  // hold leads the toggles that the register reset clears.
  sinc_sync u_cfg_held_sync (
    .clk (clk_core),
    .d   (cfg_seen_n),
    .q   (cfg_held_n)
  );

  sinc_sync #(.WIDTH(5)) u_command_sync (
    .clk (clk_core),
    .d   (command_toggle),
    .q   (toggle_synced)
  );

  always_ff @(posedge clk_core) begin
    toggle_core <= toggle_synced;
  end

  sinc_sync #(.WIDTH(2)) u_core_sync (
    .clk (clk_core),
    .d   ({snapshot_ack, ctrl_rate}),
    .q   ({ack_core, rate_core})
  );

  // Select register
  // The select follows CTRL.RATE through the reset and three more cycles,
  // so that the synchronizer has flushed what it held while clk_core was
  // stopped. The switch sides see the core in reset until core_ready, which
  // rises on the edge of the last load, so they hand over to the select
  // only once it holds the rate that they followed. A source can also stop
  // during those cycles, with a write while clk_core is stopped, so a side
  // that suspects a stopped source before core_ready starts them again
  // through settle_rst_n, which asserts with clk_core stopped.
  logic settle_rst_n;

  sinc_reset_sync u_settle_reset (
    .clk        (clk_core),
    .rst_n      (core_rst_n && !(suspect && !core_ready)),
    .test_mode  (test_mode),
    .rst_n_sync (settle_rst_n)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !settle_rst_n) begin
      settle <= 2'd3;
    end else if (settle != 2'd0) begin
      settle <= settle - 2'd1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= !settle[1] && settle_rst_n;
    end
  end

  // A register reset that starts and ends while clk_core is stopped is
  // released after the clock returns, together with the toggles it cleared,
  // so the copies need one more cycle before a difference counts. The core
  // reset holds the commands through the settle cycles.
  always_ff @(posedge clk_core) begin
    cfg_held_last <= cfg_held_n;
  end

  assign hold = !cfg_held_n || !cfg_held_last || (settle != 2'd0);

  // Command receivers
  // The copies follow the synchronized toggles in every cycle, so a command
  // is a difference seen outside a reset of either side.
  assign taken = hold ? 5'd0 : (toggle_core ^ copy);

  always_ff @(posedge clk_core) begin
    copy <= toggle_core;
    copy_delayed <= copy;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n || settle != 2'd0) begin
      core_rate <= rate_core;
    end else if (taken[SWITCH] && !running) begin
      core_rate <= ctrl_rate;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      run_start <= 1'b0;
      run_stop <= 1'b0;
      kernel_write <= 1'b0;
      done <= 1'b0;
      rejected <= 1'b0;
      framing <= 1'b0;
    end else begin
      run_start <= taken[START] && !running;
      run_stop <= taken[STOP] && running;
      kernel_write <= taken[KERNEL] && !running;

      if (taken[CLEAR]) begin
        done <= 1'b0;
        rejected <= 1'b0;
        framing <= 1'b0;
      end
      if (taken[START] && !running) begin
        done <= 1'b0;
      end
      if (run_done) begin
        done <= 1'b1;
      end
      if (running && (taken[START] || taken[SWITCH] || taken[KERNEL])) begin
        rejected <= 1'b1;
      end
      if (framing_error) begin
        framing <= 1'b1;
      end
    end
  end

  // Run configuration and kernel word, loaded from the held registers
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_factor <= 6'd2;
      cfg_start_sample <= '0;
      cfg_start_numerator <= '0;
      cfg_segments <= 8'd1;
      cfg_points <= 24'd1;
      cfg_trig_sample <= '0;
      cfg_trig_enable <= 1'b0;
      cfg_kset <= 1'b0;
    end else if (taken[START] && !running) begin
      cfg_factor <= factor;
      cfg_start_sample <= start_sample;
      cfg_start_numerator <= start_numerator;
      cfg_segments <= segments;
      cfg_points <= points;
      cfg_trig_sample <= trig_sample;
      cfg_trig_enable <= trig_enable;
      cfg_kset <= ctrl_kset;
    end
  end

  always_ff @(posedge clk_core) begin
    if (taken[KERNEL] && !running) begin
      kernel_address <= kernel_target;
      kernel_mask <= kernel_lanes;
      kernel_data <= kernel_word;
    end
  end

  // Snapshot sender
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (cfg_held_n && (snapshot_request == ack_core)) begin
      snapshot_request <= !snapshot_request;
    end
  end

  // Running falls one cycle before done is set and the banks are freed, so
  // the snapshot takes those two from their next values. Otherwise STATUS can
  // show a finished run as neither done nor free.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      snapshot_copies <= '0;
      snapshot_running <= 1'b0;
      snapshot_done <= 1'b0;
      snapshot_rejected <= 1'b0;
      snapshot_framing <= 1'b0;
      snapshot_banks <= '0;
      snapshot_dropped <= '0;
    end else if (cfg_held_n && (snapshot_request == ack_core)) begin
      snapshot_copies <= copy_delayed;
      snapshot_running <= running;
      snapshot_done <= done || run_done;
      snapshot_rejected <= rejected;
      snapshot_framing <= framing;
      snapshot_banks <= running ? bank_state : 8'h00;
      snapshot_dropped <= dropped;
    end
  end

endmodule
