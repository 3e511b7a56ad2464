`timescale 1ps/1fs

module fourstate_tb;

  // CLOCKS
  parameter real BI_PERIOD = 833.0;
  parameter real SB_PERIOD = 1000.0;
  parameter real RAS_PERIOD = 833.0;
  localparam real CFG_PERIOD = 4000.0;

  logic clk_bi = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_ras = 1'b0;
  logic clk_cfg = 1'b0;

  // Offsets keep the asynchronous edges apart
  initial begin
    #113;
    forever #(BI_PERIOD / 2) clk_bi = !clk_bi;
  end

  initial begin
    #271;
    forever #(SB_PERIOD / 2) clk_sb = !clk_sb;
  end

  initial begin
    #347;
    forever #(RAS_PERIOD / 2) clk_ras = !clk_ras;
  end

  initial begin
    #59;
    forever #(CFG_PERIOD / 2) clk_cfg = !clk_cfg;
  end

  // DESIGN
  logic         rst_core_n = 1'b1;
  logic         rst_ras_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         reg_req = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic         in_clk;
  logic         in_ready;
  logic         out_valid;
  logic [47:0]  out_data;
  logic [3:0]   out_mark;
  logic [7:0]   out_tag;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  karaka_sinc dut (
    .clk_bi     (clk_bi),
    .clk_sb     (clk_sb),
    .clk_ras    (clk_ras),
    .clk_cfg    (clk_cfg),
    .scan_clk   (1'b0),
    .rst_core_n (rst_core_n),
    .rst_ras_n  (rst_ras_n),
    .rst_cfg_n  (rst_cfg_n),
    .in_clk     (in_clk),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_first   (1'b0),
    .in_data    (128'd0),
    .in_tag     (8'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_mark   (out_mark),
    .out_tag    (out_tag),
    .reg_req    (reg_req),
    .reg_write  (1'b0),
    .reg_addr   (reg_addr),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // CHECK WINDOWS
  // A signal is judged from two periods of its own clock after the reset
  // that covers it is asserted, and from then on to the end of the run.
  real core_from = -1.0;
  real ras_from = -1.0;
  real cfg_from = -1.0;
  real any_from = -1.0;
  real clock_from = -1.0;
  int  failures = 0;

  string names [8] = '{"in_ready", "in_clk", "out_valid", "reg_ack", "reg_rdata", "scan_out",
                       "out_data/out_mark/out_tag (out_valid low)", "out_data/out_mark/out_tag (out_valid high)"};
  real first_unknown [8];
  real last_unknown [8];
  int  unknown_samples [8];
  bit  required [8];

  initial begin
    foreach (first_unknown[i]) begin
      first_unknown[i] = -1.0;
      last_unknown[i] = -1.0;
      unknown_samples[i] = 0;
    end
  end

  function automatic bit judged(real from);
    return from >= 0.0 && $realtime >= from;
  endfunction

  function automatic real window_start(int index);
    case (index)
      0: return core_from;
      1: return clock_from;
      2, 6, 7: return ras_from;
      3, 4: return cfg_from;
      default: return any_from;
    endcase
  endfunction

  function automatic string present_value(int index);
    case (index)
      0: return $sformatf("%b", in_ready);
      1: return $sformatf("%b", in_clk);
      2: return $sformatf("%b", out_valid);
      3: return $sformatf("%b", reg_ack);
      4: return $sformatf("%h", reg_rdata);
      5: return $sformatf("%b", scan_out);
      default: return $sformatf("data %h mark %b tag %h", out_data, out_mark, out_tag);
    endcase
  endfunction

  task automatic note(int index, bit unknown);
    if (unknown) begin
      if (first_unknown[index] < 0.0) begin
        first_unknown[index] = $realtime;
      end
      last_unknown[index] = $realtime;
      unknown_samples[index]++;
    end
  endtask

  always #25 begin
    if (judged(core_from)) begin
      note(0, $isunknown(in_ready));
    end
    if (judged(clock_from)) begin
      note(1, $isunknown(in_clk));
    end
    if (judged(ras_from)) begin
      note(2, $isunknown(out_valid));
      note(6, out_valid === 1'b0 && $isunknown({out_data, out_mark, out_tag}));
      note(7, out_valid === 1'b1 && $isunknown({out_data, out_mark, out_tag}));
    end
    if (judged(cfg_from)) begin
      note(3, $isunknown(reg_ack));
      note(4, $isunknown(reg_rdata));
    end
    if (judged(any_from)) begin
      note(5, $isunknown(scan_out));
    end
  end

  // CORE CLOCK ACTIVITY
  int  clock_edges = 0;
  real count_from = -1.0;

  always @(posedge in_clk) begin
    if (count_from >= 0.0 && $realtime >= count_from) begin
      clock_edges++;
    end
  end

  // REGISTER READ
  task automatic read_register(input logic [11:0] address);
    int cycles;
    @(negedge clk_cfg);
    reg_addr = address;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 8) begin
      @(posedge clk_cfg);
      #1;
      cycles++;
    end
    @(negedge clk_cfg);
    reg_req = 1'b0;
    if (cycles == 8) begin
      $display("FOURSTATE FAIL read of 0x%03h got no reg_ack", address);
      failures++;
    end else begin
      $display("read 0x%03h = 0x%08h at %0.3f ns", address, reg_rdata, $realtime / 1000.0);
    end
  endtask

  // RESET PULSES
  task automatic pulse_core(real length);
    rst_core_n = 1'b0;
    if (core_from < 0.0) core_from = $realtime + 2.0 * BI_PERIOD;
    if (clock_from < 0.0) clock_from = $realtime + 2.0 * BI_PERIOD;
    if (ras_from < 0.0) ras_from = $realtime + 2.0 * RAS_PERIOD + 2.0 * BI_PERIOD;
    #(length);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_ras(real length);
    rst_ras_n = 1'b0;
    if (ras_from < 0.0) ras_from = $realtime + 2.0 * RAS_PERIOD;
    #(length);
    rst_ras_n = 1'b1;
  endtask

  task automatic pulse_cfg(real length);
    rst_cfg_n = 1'b0;
    if (cfg_from < 0.0) cfg_from = $realtime + 2.0 * CFG_PERIOD;
    #(length);
    rst_cfg_n = 1'b1;
  endtask

  // SCENARIOS
  string scenario;
  real   release_time;

  initial begin
    if (!$value$plusargs("reset=%s", scenario)) begin
      scenario = "all";
    end
    #1;
    if (scenario == "core") begin
      required = '{1, 1, 1, 0, 0, 0, 0, 0};
      pulse_core(20000.0);
    end else if (scenario == "ras") begin
      required = '{0, 0, 1, 0, 0, 0, 0, 0};
      pulse_ras(20000.0);
    end else if (scenario == "cfg") begin
      required = '{0, 0, 0, 1, 1, 0, 0, 0};
      pulse_cfg(20000.0);
    end else if (scenario == "all" || scenario == "sequence") begin
      // scan_out is the last flop of each chain, defined only in test mode
      required = '{1, 1, 1, 1, 1, 0, 0, 1};
      any_from = 2.0 * CFG_PERIOD;
      fork
        pulse_core(20000.0);
        pulse_ras(20000.0);
        pulse_cfg(20000.0);
      join
    end else begin
      $display("FOURSTATE FAIL unknown scenario %s", scenario);
      $finish;
    end
    release_time = $realtime;

    if (scenario == "sequence") begin
      #20000;
      read_register(12'h000);
      #10000;
      pulse_core(10000.0);
      #20000;
      read_register(12'h00C);
      pulse_ras(10000.0);
      #20000;
      pulse_cfg(10000.0);
      #10000;
      read_register(12'h000);
      read_register(12'h00C);
      count_from = $realtime;
      #20000;
    end else begin
      #40000;
      if (scenario != "ras" && scenario != "core") begin
        read_register(12'h000);
      end
      count_from = $realtime;
      #20000;
    end
    finish_run();
  end

  task automatic finish_run();
    $display("scenario %s, resets released at %0.3f ns, end %0.3f ns", scenario, release_time / 1000.0, $realtime / 1000.0);
    foreach (names[i]) begin
      if (!judged(window_start(i))) begin
        $display("%-8s %s: not judged, its reset was not applied", required[i] ? "checked" : "info", names[i]);
        if (required[i]) begin
          failures++;
        end
      end else if (first_unknown[i] < 0.0) begin
        $display("%-8s %s: known from %0.3f ns to the end", required[i] ? "checked" : "info", names[i],
                 window_start(i) / 1000.0);
      end else begin
        $display("%-8s %s: unknown in %0d samples, first %0.3f ns, last %0.3f ns, now %s", required[i] ? "checked" : "info",
                 names[i], unknown_samples[i], first_unknown[i] / 1000.0, last_unknown[i] / 1000.0, present_value(i));
        if (required[i]) begin
          failures++;
        end
      end
    end
    if (required[1]) begin
      $display("checked  in_clk: %0d rising edges in the last 20 ns before the end, from %0.3f ns", clock_edges, count_from / 1000.0);
      if (clock_edges < 10) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS %s", scenario);
    end else begin
      $display("FOURSTATE FAIL %s: %0d checks failed", scenario, failures);
    end
    $finish;
  endtask

  initial begin
    #1000000;
    $display("FOURSTATE FAIL %s: watchdog", scenario);
    $finish;
  end

endmodule
