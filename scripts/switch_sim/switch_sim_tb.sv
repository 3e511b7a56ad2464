`timescale 1ns/1ps

module switch_sim_tb;

  `include "probes.vh"

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FACTOR = 12'h010;
  localparam logic [11:0] REG_KERNEL_DATA = 12'h030;
  localparam logic [11:0] REG_KERNEL_WRITE = 12'h040;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_SWITCH = 32'h4;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_CLOCK = 2;
  localparam int STATUS_SILENT = 3;
  localparam int STATUS_BUSY = 4;

  localparam int BEATS = 256;
  localparam int MAX_BEATS = 4 * BEATS;
  localparam int MAX_GROUPS = 4096;

  // RUN SETTINGS
  int errors = 0;
  string phase_name = "reset";
  realtime sb_offset = 0.123;
  realtime time_limit = 60000.0;

  int reported = 0;

  function automatic void report_error(string text);
    errors++;
    reported++;
    if (reported <= 30)
      $display("ERROR at %0.3f ns [%s]: %s", $realtime, phase_name, text);
  endfunction

  task automatic finish_run();
    gates_summary();
    $display("errors %0d", errors);
    if (errors == 0)
      $display("SWITCH_SIM PASS");
    else
      $display("SWITCH_SIM FAIL");
    $finish;
  endtask

  // CLOCKS
  // Release 1.1's clocks unless plusargs set them. A source is high for the
  // shorter half of its period (416 ps of 833 ps), and no clk_core pulse may
  // come out shorter than shortest_pulse.
  realtime bi_period = 0.833;
  realtime sb_period = 1.000;
  realtime ras_period = 0.833;
  realtime shortest_pulse = 0.400;
  realtime bi_high;
  realtime bi_low;
  realtime sb_high;
  realtime sb_low;
  realtime ras_high;
  realtime ras_low;

  function automatic realtime high_phase(input realtime period);
    return $floor(500.0 * period + 1.0e-6) / 1000.0;
  endfunction

  // Edges fall on whole picoseconds, and a width taken as a difference of
  // two times can come out a hair under the figure it equals.
  function automatic bit short_pulse(input realtime width);
    return 1000.0 * width < 1000.0 * shortest_pulse - 0.5;
  endfunction

  initial begin
    realtime pulse_ps;
    if ($value$plusargs("bi_period_ns=%f", bi_period))
      ;
    if ($value$plusargs("sb_period_ns=%f", sb_period))
      ;
    if ($value$plusargs("ras_period_ns=%f", ras_period))
      ;
    if ($value$plusargs("shortest_pulse_ps=%f", pulse_ps))
      shortest_pulse = pulse_ps / 1000.0;
    bi_high = high_phase(bi_period);
    bi_low = bi_period - bi_high;
    sb_high = high_phase(sb_period);
    sb_low = sb_period - sb_high;
    ras_high = high_phase(ras_period);
    ras_low = ras_period - ras_high;
    $display("switch_sim: clk_bi %0.3f ns, clk_sb %0.3f ns, clk_ras %0.3f ns, shortest clk_core pulse %0.1f ps",
             bi_period, sb_period, ras_period, 1000.0 * shortest_pulse);
  end

  logic clk_bi = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_ras = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  // Either source can be stopped at its next rising edge, high or low, and
  // started again with its first new rising edge at a set time. A source
  // stopped high falls one low phase before that edge.
  bit bi_enable = 1'b1;
  bit sb_enable = 1'b1;
  bit bi_stop_high = 1'b0;
  bit sb_stop_high = 1'b0;
  bit bi_stopped = 1'b0;
  bit sb_stopped = 1'b0;
  realtime bi_rise = -1.0;              // last rising edge at the pin
  realtime sb_rise = -1.0;

  initial begin
    #1.0;
    forever begin
      if (!bi_enable) begin
        clk_bi = bi_stop_high;
        if (bi_stop_high)
          bi_rise = $realtime;
        bi_stopped = 1'b1;
        wait (bi_enable);
        bi_stopped = 1'b0;
        if (clk_bi) begin
          clk_bi = 1'b0;
          #(bi_low);
        end
      end
      clk_bi = 1'b1;
      bi_rise = $realtime;
      #(bi_high);
      clk_bi = 1'b0;
      #(bi_low);
    end
  end

  // A stretch of one low phase moves clk_sb against clk_bi while the core
  // runs from clk_bi, so that each switch meets another phase.
  realtime sb_stretch = 0.0;

  initial begin
    #(1.0 + sb_offset);
    forever begin
      if (!sb_enable) begin
        clk_sb = sb_stop_high;
        if (sb_stop_high)
          sb_rise = $realtime;
        sb_stopped = 1'b1;
        wait (sb_enable);
        sb_stopped = 1'b0;
        if (clk_sb) begin
          clk_sb = 1'b0;
          #(sb_low);
        end
      end
      clk_sb = 1'b1;
      sb_rise = $realtime;
      #(sb_high);
      clk_sb = 1'b0;
      #(sb_low + sb_stretch);
      sb_stretch = 0.0;
    end
  end

  initial begin
    #1.301;
    forever begin
      clk_ras = 1'b1;
      #(ras_high);
      clk_ras = 1'b0;
      #(ras_low);
    end
  end

  initial begin
    #2.1;
    forever begin
      clk_cfg = 1'b1;
      #2.0;
      clk_cfg = 1'b0;
      #2.0;
    end
  end

  // DESIGN
  logic rst_core_n = 1'b0;
  logic rst_ras_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [127:0] in_data = '0;
  logic [7:0] in_tag = '0;
  logic out_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire in_clk;
  wire in_ready;
  wire out_valid;
  wire [47:0] out_data;
  wire [3:0] out_mark;
  wire [7:0] out_tag;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  karaka_sinc dut (
    .clk_bi(clk_bi),
    .clk_sb(clk_sb),
    .clk_ras(clk_ras),
    .clk_cfg(clk_cfg),
    .scan_clk(scan_clk),
    .rst_core_n(rst_core_n),
    .rst_ras_n(rst_ras_n),
    .rst_cfg_n(rst_cfg_n),
    .in_clk(in_clk),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_data(in_data),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_mark(out_mark),
    .out_tag(out_tag),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // CLOCK PULSES
  // Every pulse of clk_core at the merge gate and at one clock pin of each
  // leaf net is timed from the first edge after reset. A pulse that goes to
  // X or Z counts as a glitch.
  bit pulse_checks = 0;
  realtime merge_high = 1.0e9;
  realtime merge_low = 1.0e9;
  realtime sink_high = 1.0e9;
  realtime sink_low = 1.0e9;
  int sink_high_index = 0;
  int sink_low_index = 0;
  int short_pulses = 0;
  string sink_names [`SINK_COUNT] = `SINK_NAMES;

  // A stopped-source case also keeps its shortest pulses over all its passes.
  string case_tag = "";
  realtime case_merge_high = 1.0e9;
  realtime case_merge_low = 1.0e9;
  realtime case_sink_high = 1.0e9;
  realtime case_sink_low = 1.0e9;
  int case_sink_high_index = 0;
  int case_sink_low_index = 0;
  int case_short = 0;

  function automatic string probe_name(input int index);
    if (index < 0)
      return "merge gate";
    return sink_names[index];
  endfunction

  task automatic pulse_seen(input int index, input logic level, input realtime width);
    if (index < 0) begin
      if (level && width < merge_high)
        merge_high = width;
      if (!level && width < merge_low)
        merge_low = width;
    end else if (level && width < sink_high) begin
      sink_high = width;
      sink_high_index = index;
    end else if (!level && width < sink_low) begin
      sink_low = width;
      sink_low_index = index;
    end
    if (case_tag != "") begin
      if (index < 0 && level && width < case_merge_high)
        case_merge_high = width;
      if (index < 0 && !level && width < case_merge_low)
        case_merge_low = width;
      if (index >= 0 && level && width < case_sink_high) begin
        case_sink_high = width;
        case_sink_high_index = index;
      end
      if (index >= 0 && !level && width < case_sink_low) begin
        case_sink_low = width;
        case_sink_low_index = index;
      end
      if (short_pulse(width))
        case_short++;
    end
    // Only the first few short pulses of a window are printed, because a
    // distorted tree repeats them at many pins in every cycle.
    if (short_pulse(width)) begin
      short_pulses++;
      errors++;
      if (short_pulses <= 5)
        $display("ERROR at %0.3f ns [%s]: clk_core %s pulse of %0.1f ps at %s", $realtime, phase_name,
                 level ? "high" : "low", 1000.0 * width, probe_name(index));
    end
  endtask

  wire switch_output = `SWITCH_OUTPUT;
  realtime switch_edge = -1.0;
  realtime core_period_sum = 0.0;
  int core_period_count = 0;
  realtime last_rise = -1.0;
  realtime core_first_fall = -1.0;      // since a source stopped high

  always @(switch_output) begin
    if (switch_output === 1'b0 && core_first_fall < 0.0)
      core_first_fall = $realtime;
    if (pulse_checks) begin
      if (switch_output !== 1'b0 && switch_output !== 1'b1)
        report_error($sformatf("clk_core at the merge gate is %b", switch_output));
      else if (switch_edge >= 0.0)
        pulse_seen(-1, !switch_output, $realtime - switch_edge);
    end
    if (switch_output === 1'b1) begin
      if (last_rise >= 0.0) begin
        core_period_sum += $realtime - last_rise;
        core_period_count++;
      end
      last_rise = $realtime;
    end
    switch_edge = pulse_checks ? $realtime : -1.0;
  end

  wire [`SINK_COUNT-1:0] sink_clocks = `SINK_PINS;

  // BOTH GATES
  // The outputs of the two source gates are among the probes, and they must
  // never be high together, from reset to the end of the run.
  int gate_index [2] = '{-1, -1};
  realtime gates_high_since = -1.0;
  int gate_overlaps = 0;
  realtime gate_first_rise [2] = '{-1.0, -1.0};   // since the start of a pass
  logic gate_previous [2] = '{1'bx, 1'bx};

  function automatic bit name_ends(input string name, input string tail);
    return name.len() >= tail.len() && name.substr(name.len() - tail.len(), name.len() - 1) == tail;
  endfunction

  initial begin
    foreach (sink_names[index]) begin
      if (name_ends(sink_names[index], "u_gate_bi/Y"))
        gate_index[0] = index;
      if (name_ends(sink_names[index], "u_gate_sb/Y"))
        gate_index[1] = index;
    end
  end

  function automatic logic gate_level(input bit rate);
    return sink_clocks[gate_index[rate]];
  endfunction

  function automatic void gates_changed();
    for (int rate = 0; rate < 2; rate++) begin
      if (gate_level(rate) === 1'b1 && gate_previous[rate] !== 1'b1 && gate_first_rise[rate] < 0.0)
        gate_first_rise[rate] = $realtime;
      gate_previous[rate] = gate_level(rate);
    end
    if (gate_level(0) === 1'b1 && gate_level(1) === 1'b1) begin
      if (gates_high_since < 0.0)
        gates_high_since = $realtime;
    end else if (gates_high_since >= 0.0) begin
      if ($realtime > gates_high_since) begin
        gate_overlaps++;
        report_error($sformatf("both gate outputs high for %0.1f ps from %0.3f ns", 1000.0 * ($realtime - gates_high_since),
                               gates_high_since));
      end
      gates_high_since = -1.0;
    end
  endfunction

  function automatic void gates_summary();
    if (gate_index[0] < 0 || gate_index[1] < 0)
      report_error("no probe on u_gate_bi/Y or u_gate_sb/Y, so the gates cannot be compared");
    if (gates_high_since >= 0.0)
      report_error($sformatf("both gate outputs high from %0.3f ns to the end", gates_high_since));
    $display("GATES both high %0d times", gate_overlaps);
  endfunction

  for (genvar index = 0; index < `SINK_COUNT; index++) begin : sinks
    realtime edge_time = -1.0;
    always @(sink_clocks[index]) begin
      if (index == gate_index[0] || index == gate_index[1])
        gates_changed();
      if (pulse_checks) begin
        if (sink_clocks[index] !== 1'b0 && sink_clocks[index] !== 1'b1)
          report_error($sformatf("clk_core at %s is %b", probe_name(index), sink_clocks[index]));
        else if (edge_time >= 0.0)
          pulse_seen(index, !sink_clocks[index], $realtime - edge_time);
      end
      edge_time = pulse_checks ? $realtime : -1.0;
    end
  end

  task automatic start_window(input string name);
    phase_name = name;
    merge_high = 1.0e9;
    merge_low = 1.0e9;
    sink_high = 1.0e9;
    sink_low = 1.0e9;
    short_pulses = 0;
    core_period_sum = 0.0;
    core_period_count = 0;
  endtask

  task automatic end_window();
    $display("PULSES %s: merge gate high %0.1f low %0.1f ps, clock pins high %0.1f ps (%s) low %0.1f ps (%s), %0d short, %0d periods of %0.1f ps",
             phase_name, 1000.0 * merge_high, 1000.0 * merge_low, 1000.0 * sink_high, probe_name(sink_high_index),
             1000.0 * sink_low, probe_name(sink_low_index), short_pulses, core_period_count,
             core_period_count ? 1000.0 * core_period_sum / core_period_count : 0.0);
  endtask

  // REGISTER PORT
  // Requests change half a clk_cfg period after the edge, in the middle of
  // the port's 2.0 ns budget, and the answer is taken on a later edge.
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int cycles;
    @(posedge clk_cfg);
    #2.0;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge clk_cfg);
      cycles++;
      if (cycles > 40) begin
        report_error($sformatf("no reg_ack for address 0x%03h", address));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #2.0;
    reg_req = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic read_status(output logic [31:0] status);
    register_access(1'b0, REG_STATUS, 32'h0, status);
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 200) begin
        report_error($sformatf("BUSY did not clear, STATUS 0x%08h", status));
        finish_run();
      end
    end while (status[STATUS_BUSY] !== 1'b0);
  endtask

  // CASE DATA
  logic [127:0] kernel_table [0:255];
  logic [31:0] case_config [0:15];
  logic [127:0] case_record [0:MAX_BEATS-1];
  logic [7:0] case_tags [0:3];
  logic [63:0] case_expect [0:MAX_GROUPS-1];
  string case_name = "";
  int case_groups = 0;

  task automatic load_case(input string name);
    case_name = name;
    foreach (case_config[i])
      case_config[i] = 32'hx;
    foreach (case_expect[i])
      case_expect[i] = 64'hx;
    $readmemh({"tests/cases/", name, ".cfg.memh"}, case_config);
    $readmemh({"tests/cases/", name, ".record.memh"}, case_record);
    $readmemh({"tests/cases/", name, ".tags.memh"}, case_tags);
    $readmemh({"tests/cases/", name, ".expect.memh"}, case_expect);
    case_groups = int'(case_config[6]);
    if (^{case_config[0], case_config[1], case_config[2], case_config[3], case_config[4], case_config[5],
          case_config[6], case_config[7], case_config[8]} === 1'bx ||
        case_groups < 1 || case_groups > MAX_GROUPS || case_config[7] > 4 || case_config[8] != 0 ||
        ^case_expect[case_groups - 1] === 1'bx) begin
      report_error({"case files of ", name, " missing or too large for this bench"});
      finish_run();
    end
  endtask

  // Only the kernel words that the case's factor reads are written. Positions
  // are multiples of 1/FACTOR, so the phases are floor(64 k / FACTOR).
  task automatic load_case_kernels();
    logic [31:0] status;
    int factor;
    int set;
    int address;
    factor = int'(case_config[0]);
    set = 2 * case_config[5][0] + case_config[5][1];
    for (int k = 0; k < factor; k++) begin
      address = 64 * set + (64 * k) / factor;
      for (int j = 0; j < 4; j++)
        register_write(REG_KERNEL_DATA + 12'(4 * j), kernel_table[address][32 * j +: 32]);
      register_write(REG_KERNEL_WRITE, {20'h0, 4'hF, 8'(address)});
      wait_not_busy(status);
      if (status[7:5] !== 3'b000)
        report_error($sformatf("kernel write to 0x%02h refused, STATUS 0x%08h", address, status));
    end
  endtask

  // INGEST
  // Beats change a quarter period after in_clk, inside the 40% input budget.
  int beat = 0;
  int beats_offered = 0;

  always @(posedge in_clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1)
      beat++;
    #0.2;
    in_valid = (beat < beats_offered);
    in_first = (beat % BEATS == 0);
    in_data = case_record[beat % MAX_BEATS];
    in_tag = case_tags[(beat / BEATS) % 4];
  end

  // OUTPUT
  int received = 0;
  int mismatches = 0;
  bit compare_armed = 0;

  always @(posedge clk_ras) begin
    logic [63:0] word;
    word = {4'h0, out_tag, out_mark, out_data};
    if (rst_ras_n && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (!compare_armed || received >= case_groups) begin
        report_error($sformatf("group outside a run: %016h", word));
      end else if (word !== case_expect[received]) begin
        mismatches++;
        report_error($sformatf("%s group %0d is %016h, the model gives %016h", case_name, received, word,
                               case_expect[received]));
      end
      received++;
    end else if (rst_ras_n && out_valid !== 1'b0 && out_valid !== 1'b1) begin
      report_error($sformatf("out_valid is %b", out_valid));
    end
    #0.3;
    out_ready = 1'b1;
  end

  task automatic run_case(input string name);
    logic [31:0] status;
    realtime start;
    int polls;
    load_case(name);
    read_status(status);
    if (status[STATUS_CLOCK] !== case_config[5][0])
      report_error($sformatf("%s needs RATE %0d, STATUS 0x%08h", name, case_config[5][0], status));
    load_case_kernels();
    for (int r = 0; r < 5; r++)
      register_write(REG_FACTOR + 12'(4 * r), case_config[r]);
    register_write(REG_CTRL, case_config[5]);
    received = 0;
    mismatches = 0;
    compare_armed = 1'b1;
    beat = 0;
    beats_offered = BEATS * int'(case_config[7]);
    start = $realtime;
    register_write(REG_COMMAND, COMMAND_START);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 2000) begin
        report_error($sformatf("%s did not end, %0d of %0d groups, STATUS 0x%08h", name, received, case_groups,
                               status));
        finish_run();
      end
    end while (status[STATUS_RUNNING] || status[STATUS_BUSY] || received < case_groups);
    repeat (20)
      @(posedge clk_ras);
    if (!status[STATUS_DONE] || status[7:5] !== 3'b000)
      report_error($sformatf("%s ended with STATUS 0x%08h", name, status));
    if (received != case_groups || mismatches != 0)
      report_error($sformatf("%s: %0d of %0d groups, %0d mismatches", name, received, case_groups, mismatches));
    $display("CASE %s on %s: %0d groups, %0d mismatches, %0.0f ns", name, case_config[5][0] ? "clk_sb" : "clk_bi",
             received, mismatches, $realtime - start);
    compare_armed = 1'b0;
  endtask

  // SWITCH
  task automatic switch_to(input bit rate, input int settle_cycles);
    logic [31:0] status;
    int polls;
    realtime start;
    realtime expected;
    start_window($sformatf("switch to %s", rate ? "clk_sb" : "clk_bi"));
    start = $realtime;
    register_write(REG_CTRL, {31'h0, rate});
    register_write(REG_COMMAND, COMMAND_SWITCH);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 100) begin
        report_error($sformatf("SWITCH to RATE %0d did not complete, STATUS 0x%08h", rate, status));
        end_window();
        finish_run();
      end
    end while (status[STATUS_BUSY] || status[STATUS_CLOCK] !== rate);
    if (status[STATUS_SILENT] || status[7:5] !== 3'b000)
      report_error($sformatf("SWITCH to RATE %0d ended with STATUS 0x%08h", rate, status));
    $display("SWITCH to %s complete after %0.1f ns, STATUS 0x%08h", rate ? "clk_sb" : "clk_bi",
             $realtime - start, status);
    end_window();

    // The new source must drive clk_core from here on.
    start_window($sformatf("after switch to %s", rate ? "clk_sb" : "clk_bi"));
    repeat (settle_cycles)
      @(posedge clk_cfg);
    end_window();
    expected = source_period(rate);
    if (core_period_count < 3 * settle_cycles || core_period_sum / core_period_count < expected - 0.002 ||
        core_period_sum / core_period_count > expected + 0.002)
      report_error($sformatf("clk_core period %0.1f ps over %0d cycles after the switch, expected %0.0f ps",
                             core_period_count ? 1000.0 * core_period_sum / core_period_count : 0.0,
                             core_period_count, 1000.0 * expected));
  endtask

  // STOPPED SOURCES
  // Each pass stops one source and starts it again with its first new rising
  // edge a set time after its last one. Restart times stay out of the window
  // where the other side's hold can cut the first high phases of a source
  // that has just started again: 16 to 21 cycles of the watching source after
  // the last edge, and for a hold that a core reset or a CTRL.RATE write
  // delays, the few cycles before that hold.
  realtime switch_restarts [4] = '{6.0, 11.0, 30.0, 150.0};
  realtime reset_restarts [4] = '{6.0, 11.0, 60.0, 150.0};
  realtime wanting_restarts [4] = '{6.0, 11.0, 80.0, 150.0};
  localparam realtime WINDOW_LAST = 21.0;     // cycles of the watching source
  localparam int SWITCH_STOP_EDGE = 5;   // rising edge after the clk_cfg edge that takes the SWITCH

  bit stopped_only = 0;
  int case_errors = 0;
  int holds = 0;                        // late restarts that found the other side holding

  function automatic realtime source_period(input bit rate);
    return rate ? sb_period : bi_period;
  endfunction

  function automatic realtime source_low(input bit rate);
    return rate ? sb_low : bi_low;
  endfunction

  // The restart times above were chosen at release 1.1's clocks (clk_bi
  // 833 ps, clk_sb 1.0 ns). The windows they keep clear of are counted in
  // cycles of the watching source, so each time is scaled by that source's
  // period against release 1.1's.
  function automatic realtime restart_time(input bit rate, input realtime at_release);
    return at_release * (source_period(!rate) / (rate ? 0.833 : 1.000));
  endfunction

  function automatic string source_name(input bit rate);
    return rate ? "clk_sb" : "clk_bi";
  endfunction

  // A restart can be moved onto the nearest rising edge of the other source
  // at the pins, offset by align_offset.
  bit align_restart = 0;
  realtime align_offset = 0.0;

  function automatic realtime aligned_restart(input bit rate, input realtime last_edge, input realtime restart);
    realtime other_rise;
    realtime period;
    if (!align_restart)
      return restart;
    other_rise = rate ? bi_rise : sb_rise;
    period = source_period(!rate);
    restart = other_rise + period * $floor((last_edge + restart - other_rise) / period + 0.5) + align_offset - last_edge;
    phase_name = $sformatf("%s, moved to %0.3f ns, %0.0f ps from a rising edge of %s", phase_name, restart,
                           1000.0 * align_offset, source_name(!rate));
    return restart;
  endfunction

  task automatic wait_source_edges(input bit rate, input int count);
    repeat (count) begin
      if (rate)
        @(posedge clk_sb);
      else
        @(posedge clk_bi);
    end
  endtask

  // The source stops at its next rising edge, which stays high for a stop
  // high and never comes for a stop low.
  task automatic stop_source(input bit rate, input bit high, output realtime last_edge);
    if (rate) begin
      sb_stop_high = high;
      sb_enable = 1'b0;
      wait (sb_stopped);
      last_edge = sb_rise;
    end else begin
      bi_stop_high = high;
      bi_enable = 1'b0;
      wait (bi_stopped);
      last_edge = bi_rise;
    end
  endtask

  task automatic restart_source(input bit rate, input realtime first_rise);
    realtime start;
    start = first_rise;
    if (rate && sb_stop_high)
      start = first_rise - sb_low;
    if (!rate && bi_stop_high)
      start = first_rise - bi_low;
    if (start > $realtime)
      #(start - $realtime);
    if (rate)
      sb_enable = 1'b1;
    else
      bi_enable = 1'b1;
  endtask

  task automatic pulse_core_reset();
    @(posedge clk_cfg);
    #1.3;
    rst_core_n = 1'b0;
    #10.3;
    rst_core_n = 1'b1;
  endtask

  // STATUS.CLOCK lags the gates by its synchronizer and the snapshot, and the
  // first read after a short core reset can still show the source before it,
  // so two reads in a row must agree.
  task automatic poll_clock(input bit rate, output logic [31:0] status);
    logic [31:0] previous;
    int polls;
    polls = 0;
    read_status(status);
    do begin
      previous = status;
      read_status(status);
      polls++;
    end while ((status[STATUS_CLOCK] !== rate || status[STATUS_BUSY] || status !== previous) && polls < 40);
  endtask

  // Waits for clk_core to settle on either source with no command pending.
  task automatic settle_status(output logic [31:0] status);
    logic [31:0] previous;
    int polls;
    polls = 0;
    read_status(previous);
    do begin
      read_status(status);
      polls++;
      if (polls > 40) begin
        report_error($sformatf("STATUS did not settle, 0x%08h then 0x%08h", previous, status));
        return;
      end
      if (status === previous && !status[STATUS_BUSY])
        return;
      previous = status;
    end while (1);
  endtask

  // Leaves a pass with both sources running, clk_core on rate and SILENT low,
  // by a SWITCH or by a core reset. STATUS reads as zero while the core reset
  // is seen in clk_cfg, which looks like clk_bi, so the gate output itself
  // must be seen running as well.
  task automatic return_to(input bit rate, input bit by_reset);
    logic [31:0] status;
    wait (bi_enable && sb_enable);
    register_write(REG_CTRL, {31'h0, rate});
    if (by_reset) begin
      pulse_core_reset();
      repeat (4)
        @(posedge clk_cfg);
    end else begin
      read_status(status);
      if (status[STATUS_CLOCK] !== rate)
        register_write(REG_COMMAND, COMMAND_SWITCH);
    end
    poll_clock(rate, status);
    gate_first_rise[rate] = -1.0;
    #2.0;
    if (status[STATUS_CLOCK] !== rate || status[STATUS_SILENT] || status[7:5] !== 3'b000 ||
        gate_first_rise[rate] < 0.0) begin
      report_error($sformatf("%s back to %s ended with STATUS 0x%08h", by_reset ? "core reset" : "SWITCH",
                             source_name(rate), status));
      if (!by_reset)
        return_to(rate, 1'b1);
    end
  endtask

  task automatic begin_case(input string name);
    case_tag = name;
    case_merge_high = 1.0e9;
    case_merge_low = 1.0e9;
    case_sink_high = 1.0e9;
    case_sink_low = 1.0e9;
    case_short = 0;
    case_errors = errors;
  endtask

  task automatic end_case();
    $display("SHORTEST %s: merge gate high %0.1f low %0.1f ps, clock pins high %0.1f ps (%s) low %0.1f ps (%s), %0d short, %0d errors",
             case_tag, 1000.0 * case_merge_high, 1000.0 * case_merge_low, 1000.0 * case_sink_high,
             probe_name(case_sink_high_index), 1000.0 * case_sink_low, probe_name(case_sink_low_index), case_short,
             errors - case_errors);
    case_tag = "";
  endtask

  // The output must match the model on the source that clk_core runs from
  // after the pass, with SILENT still set where the pass ended in a hold.
  task automatic model_after(input string what);
    logic [31:0] status;
    read_status(status);
    phase_name = {case_tag, ", model case after ", what};
    run_case(status[STATUS_CLOCK] ? "single_band0" : "start0");
  endtask

  // Checks how the other side took over. A late restart must find the switch
  // done by the hold, with SILENT set, and an early one must not be held.
  // Where the pass may wait, the other gate may instead stay shut until the
  // restart, and clk_core then runs from either source.
  task automatic check_takeover(input bit rate, input bit high, input realtime last_edge, input realtime restart,
                                input bit late, input bit may_wait, output logic [31:0] status);
    realtime opened;
    realtime period;
    string taken;
    bit waited;
    period = source_period(!rate);
    opened = gate_first_rise[!rate];
    waited = may_wait && (opened < 0.0 || opened > last_edge + restart);
    if (waited)
      settle_status(status);
    else
      poll_clock(!rate, status);
    if (opened < 0.0)
      taken = "never opened";
    else if (opened < last_edge + restart)
      taken = $sformatf("opened %0.2f cycles after the last edge, before the restart", (opened - last_edge) / period);
    else
      taken = $sformatf("opened %0.2f cycles after the restart", (opened - last_edge - restart) / period);
    // A source stopped high holds clk_core high until the hold.
    if (high && core_first_fall >= 0.0 && core_first_fall < last_edge + restart - source_low(rate))
      taken = $sformatf("%s, clk_core fell %0.2f cycles after the last edge", taken,
                        (core_first_fall - last_edge) / period);
    if (waited)
      taken = {taken, ", waited for the restart"};
    $display("STOPPED %s: %s gate %s, STATUS 0x%08h", phase_name, source_name(!rate), taken, status);
    if (!waited && (status[STATUS_CLOCK] !== !rate || status[STATUS_BUSY]))
      report_error($sformatf("clk_core not on %s after the restart, STATUS 0x%08h", source_name(!rate), status));
    if (late && !waited && opened >= 0.0 && opened < last_edge + restart && status[STATUS_SILENT])
      holds++;
    if (late && !waited && (opened < 0.0 || opened > last_edge + restart || !status[STATUS_SILENT]))
      report_error($sformatf("%s did not take over while %s was stopped: %s gate %s, STATUS 0x%08h", source_name(!rate),
                             source_name(rate), source_name(!rate), taken, status));
    if ((!late || waited) && status[STATUS_SILENT])
      report_error($sformatf("%s held although it started again first, STATUS 0x%08h", source_name(rate), status));
  endtask

  // SWITCH PATH
  // A SWITCH away from the running source, which stops high while its gate
  // is still open and the other side asks for the clock.
  task automatic switch_stop_pass(input bit rate, input realtime restart, input bit model);
    logic [31:0] status;
    realtime last_edge;
    bit gate_open;
    bit late;
    start_window($sformatf("%s, %s stopped high at edge %0d of a SWITCH, restart %0.1f ns", case_tag,
                           source_name(rate), SWITCH_STOP_EDGE, restart));
    register_write(REG_CTRL, {31'h0, !rate});
    fork
      register_write(REG_COMMAND, COMMAND_SWITCH);
      begin
        repeat (2)
          @(posedge clk_cfg);
        wait_source_edges(rate, SWITCH_STOP_EDGE - 1);
        gate_first_rise = '{-1.0, -1.0};
        stop_source(rate, 1'b1, last_edge);
        core_first_fall = -1.0;
      end
    join
    #0.3;
    gate_open = gate_level(rate) === 1'b1;
    if (!gate_open)
      report_error($sformatf("%s gate already shut at the stop, so the pass misses the hold", source_name(rate)));
    restart = aligned_restart(rate, last_edge, restart);
    fork
      restart_source(rate, last_edge + restart);
    join_none
    late = restart > (WINDOW_LAST + 3.0) * source_period(!rate);
    #(restart + 30.0);
    check_takeover(rate, 1'b1, last_edge, restart, late, 1'b0, status);
    end_window();
    if (model)
      model_after($sformatf("a restart at %0.1f ns", restart));
    return_to(rate, 1'b0);
  endtask

  // CORE RESET PATH
  // The running source stops high, then a core reset selects the other one.
  task automatic reset_stop_pass(input bit rate, input realtime restart, input bit model);
    logic [31:0] status;
    realtime last_edge;
    bit late;
    start_window($sformatf("%s, %s stopped high before a core reset, restart %0.1f ns", case_tag, source_name(rate),
                           restart));
    register_write(REG_CTRL, {31'h0, !rate});
    wait_source_edges(rate, 1);
    gate_first_rise = '{-1.0, -1.0};
    stop_source(rate, 1'b1, last_edge);
    core_first_fall = -1.0;
    fork
      restart_source(rate, last_edge + restart);
    join_none
    pulse_core_reset();
    // The reset clears the watching side's count, so the hold comes at
    // least 16 of its cycles after the release, not after the last edge.
    late = restart > 40.0;
    #(last_edge + restart + 30.0 - $realtime);
    check_takeover(rate, 1'b1, last_edge, restart, late, 1'b0, status);
    end_window();
    if (model)
      model_after($sformatf("a restart at %0.1f ns", restart));
    return_to(rate, 1'b1);
  endtask

  // RESTART AFTER WANTING
  // A core reset selects rate, whose source stops low a few edges after the
  // release while its side waits for the other side's acknowledge. CTRL.RATE
  // then names the other source, which takes over through the hold. Where the
  // stopped side still shows its acknowledge of the request that the other
  // side makes in its first cycles after the release, no new request can be
  // raised, and clk_core waits for the restart instead.
  task automatic wanting_pass(input bit rate, input int edges, input realtime restart, input bit model);
    logic [31:0] status;
    realtime last_edge;
    realtime released;
    bit late;
    start_window($sformatf("%s, %s stopped low %0d edges after a core reset release, restart %0.1f ns", case_tag,
                           source_name(rate), edges, restart));
    register_write(REG_CTRL, {31'h0, rate});
    pulse_core_reset();
    released = $realtime;
    gate_first_rise = '{-1.0, -1.0};
    wait_source_edges(rate, edges);
    stop_source(rate, 1'b0, last_edge);
    if (gate_first_rise[rate] >= 0.0)
      report_error($sformatf("%s gate opened %0.1f ns after the release, before the stop", source_name(rate),
                             gate_first_rise[rate] - released));
    gate_first_rise[!rate] = -1.0;
    restart = aligned_restart(rate, last_edge, restart);
    fork
      restart_source(rate, last_edge + restart);
    join_none
    #20.0;
    register_write(REG_CTRL, {31'h0, !rate});
    // The other side asks only once it sees the write, so the hold comes
    // 30 to 45 cycles after the last edge.
    late = restart > 60.0;
    if ($realtime < last_edge + restart + 30.0)
      #(last_edge + restart + 30.0 - $realtime);
    if (late) begin
      check_takeover(rate, 1'b0, last_edge, restart, late, 1'b1, status);
    end else begin
      #100.0;
      settle_status(status);
      $display("STOPPED %s: clk_core on %s, STATUS 0x%08h", phase_name, source_name(status[STATUS_CLOCK]), status);
      if (status[STATUS_SILENT])
        report_error($sformatf("%s held although it started again first, STATUS 0x%08h", source_name(rate), status));
    end
    end_window();
    if (model)
      model_after($sformatf("a restart at %0.1f ns", restart));
    return_to(!rate, 1'b1);
  endtask

  // CORE RESET IN A HIGH PHASE
  // rst_core_n falls offset ns after a rising edge of the running source at
  // its pin, so that the switch sees it in that high phase.
  task automatic reset_high_pass(input bit rate, input realtime offset, input bit next_rate, input realtime length);
    logic [31:0] status;
    start_window($sformatf("%s, core reset %0.0f ps into a high phase of %s for %0.1f ns, then %s", case_tag,
                           1000.0 * offset, source_name(rate), length, source_name(next_rate)));
    register_write(REG_CTRL, {31'h0, next_rate});
    wait_source_edges(rate, 1);
    #(offset);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge clk_cfg);
    poll_clock(next_rate, status);
    $display("STOPPED %s: STATUS 0x%08h", phase_name, status);
    if (status[STATUS_CLOCK] !== next_rate || status[STATUS_SILENT] || status[7:5] !== 3'b000)
      report_error($sformatf("core reset in a high phase ended with STATUS 0x%08h", status));
    end_window();
  endtask

  // CORE RESET WITH ALIGNED SOURCES
  // Both sources are stopped low inside a core reset and started again at
  // fixed times after a clk_cfg edge, so that every pass meets the same
  // source edges from the release on (clk_sb 0.1 ns and clk_bi 0.7 ns after
  // it, as in the RTL testbench).
  localparam realtime RELEASE_AT = 8.2;         // after the clk_cfg edge
  localparam realtime SB_AFTER_RELEASE = 0.1;
  localparam realtime BI_AFTER_RELEASE = 0.7;
  realtime select_restarts [5] = '{24.0, 26.0, 27.1, 28.0, 28.6};   // ns after the stop, then the hold's span
  realtime both_open_restarts [8] = '{-1.0, 0.5, 1.2, 1.8, 2.4, 3.0, 5.0, 7.5};  // ns after the write
  realtime align_offsets [3] = '{-0.003, 0.0, 0.003};
  int open_edge = 0;                    // clk_sb edge after the release on which its gate output first rises

  task automatic aligned_core_reset(input bit rate);
    realtime sb_start;
    realtime bi_start;
    register_write(REG_CTRL, {31'h0, rate});
    @(posedge clk_cfg);
    #1.3;
    rst_core_n = 1'b0;
    bi_stop_high = 1'b0;
    sb_stop_high = 1'b0;
    bi_enable = 1'b0;
    sb_enable = 1'b0;
    wait (bi_stopped && sb_stopped);

    @(posedge clk_cfg);
    sb_start = RELEASE_AT + SB_AFTER_RELEASE - 8.0 * sb_period;
    bi_start = RELEASE_AT + BI_AFTER_RELEASE;
    while (bi_start > sb_start + bi_period)
      bi_start -= bi_period;
    #(sb_start);
    sb_enable = 1'b1;
    #(bi_start - sb_start);
    bi_enable = 1'b1;
    #(RELEASE_AT - bi_start);
    rst_core_n = 1'b1;
    gate_first_rise = '{-1.0, -1.0};
  endtask

  task automatic find_open_edge();
    logic [31:0] status;
    int edges;
    aligned_core_reset(1'b1);
    edges = 0;
    do begin
      @(posedge clk_sb);
      edges++;
      #(0.5 * sb_high);
    end while (gate_first_rise[1] < 0.0 && edges < 40);
    open_edge = edges;
    $display("STOPPED %s: clk_sb gate output first rises on clk_sb edge %0d after an aligned core reset release",
             case_tag, edges);
    if (edges < 6 || edges >= 40) begin
      report_error($sformatf("clk_sb gate output first rises on edge %0d after the release", edges));
      finish_run();
    end
    poll_clock(1'b1, status);
  endtask

  // SELECT AFTER A CORE RESET
  // clk_sb stops high on the edge before its gate opens, so the core is
  // still in reset when CTRL.RATE = 0 is written. clk_core must then run
  // from clk_bi without a SWITCH, whenever clk_sb starts again.
  task automatic select_pass(input realtime restart);
    logic [31:0] status;
    logic [31:0] settled;
    realtime last_edge;
    start_window($sformatf("%s, clk_sb stopped high on edge %0d after a core reset release, restart %0.2f ns", case_tag,
                           open_edge - 1, restart));
    aligned_core_reset(1'b1);
    wait_source_edges(1'b1, open_edge - 2);
    stop_source(1'b1, 1'b1, last_edge);
    if (gate_first_rise[1] >= 0.0)
      report_error("clk_sb gate opened before the stop");
    fork
      restart_source(1'b1, last_edge + restart);
    join_none
    #(last_edge + 14.0 - $realtime);
    register_write(REG_CTRL, 32'h0);
    #(last_edge + restart + 100.0 - $realtime);

    core_period_sum = 0.0;
    core_period_count = 0;
    #(24.0 * bi_period);
    if (core_period_count < 23 || core_period_count > 25 || core_period_sum / core_period_count < bi_period - 0.002 ||
        core_period_sum / core_period_count > bi_period + 0.002)
      report_error($sformatf("clk_core not on clk_bi, %0d periods of %0.1f ps in 24 clk_bi periods", core_period_count,
                             core_period_count ? 1000.0 * core_period_sum / core_period_count : 0.0));
    read_status(status);
    repeat (30)
      @(posedge clk_cfg);
    read_status(settled);
    $display("STOPPED %s: STATUS 0x%08h, then 0x%08h", phase_name, status, settled);
    if (status[STATUS_CLOCK] !== 1'b0 || status[STATUS_BUSY] || settled[STATUS_CLOCK] !== 1'b0 || settled[STATUS_BUSY])
      report_error($sformatf("STATUS 0x%08h, then 0x%08h, with CTRL.RATE = 0 and no SWITCH", status, settled));
    end_window();
  endtask

  // RESTART WITH BOTH SIDES ASKING
  // clk_sb stops low a few edges before its gate would open. CTRL.RATE = 0
  // is written while clk_core is stopped, and clk_sb starts again around the
  // start of the clk_bi side's want, well before a hold. The gate outputs
  // must never be high together, and clk_core must end on clk_bi.
  task automatic both_open_pass(input int stop_edges, input realtime restart);
    logic [31:0] status;
    realtime last_edge;
    realtime taken;
    start_window($sformatf("%s, clk_sb stopped low on edge %0d after a core reset release, restart %0.2f ns after the write",
                           case_tag, stop_edges, restart));
    aligned_core_reset(1'b1);
    wait_source_edges(1'b1, stop_edges);
    stop_source(1'b1, 1'b0, last_edge);
    if (gate_first_rise[1] >= 0.0)
      report_error("clk_sb gate opened before the stop");

    // register_write raises reg_req 2 ns after the next clk_cfg edge, and the
    // edge after that is the first to see it
    #(last_edge + 14.0 - $realtime);
    @(posedge clk_cfg);
    taken = $realtime + 8.0;
    fork
      restart_source(1'b1, taken + restart);
    join_none
    register_write(REG_CTRL, 32'h0);
    #(taken + restart + 60.0 - $realtime);
    settle_status(status);
    $display("STOPPED %s: STATUS 0x%08h", phase_name, status);
    if (status[STATUS_CLOCK] !== 1'b0 || status[STATUS_SILENT])
      report_error($sformatf("clk_core not on clk_bi without a hold, STATUS 0x%08h", status));
    end_window();
  endtask

  task automatic stopped_cases();
    // stopped_high, SWITCH path
    begin_case("stopped_high_switch");
    for (int rate = 0; rate < 2; rate++) begin
      return_to(rate, 1'b0);
      foreach (switch_restarts[i])
        switch_stop_pass(rate, restart_time(rate, switch_restarts[i]), rate == 1 && i == 3);
    end
    end_case();

    // stopped_high, core reset path
    begin_case("stopped_high_reset");
    for (int rate = 0; rate < 2; rate++) begin
      return_to(rate, 1'b1);
      foreach (reset_restarts[i])
        reset_stop_pass(rate, restart_time(rate, reset_restarts[i]), rate == 1 && i == 3);
    end
    end_case();

    // restart_after_wanting
    // A late restart may find clk_core waiting, but each direction must
    // reach the hold at least once.
    begin_case("restart_after_wanting");
    for (int rate = 1; rate >= 0; rate--) begin
      return_to(!rate, 1'b1);
      holds = 0;
      foreach (wanting_restarts[i])
        wanting_pass(rate, 4 + i % 2, restart_time(rate, wanting_restarts[i]), rate == 0 && i == 3);
      if (holds == 0)
        report_error($sformatf("no late restart of %s found %s holding", source_name(rate), source_name(!rate)));
    end
    end_case();

    // core reset in a high phase
    begin_case("reset_high");
    for (int rate = 0; rate < 2; rate++) begin
      return_to(rate, 1'b0);
      reset_high_pass(rate, 0.05, !rate, 10.3);
      return_to(rate, 1'b0);
      reset_high_pass(rate, 0.20, rate, 10.3);
      reset_high_pass(rate, 0.35, !rate, 0.3);
      return_to(rate, 1'b0);
      reset_high_pass(rate, 0.35, rate, 0.3);
    end
    model_after("the resets");
    end_case();

    // switch_select_after_reset and switch_restart_both_open, short forms
    begin_case("switch_select_after_reset");
    find_open_edge();
    foreach (select_restarts[i])
      select_pass(select_restarts[i]);
    for (int step = 0; step <= 32; step++)
      select_pass(32.0 + 0.25 * step);
    return_to(1'b0, 1'b1);
    end_case();

    begin_case("switch_restart_both_open");
    for (int edges = open_edge - 4; edges <= open_edge - 3; edges++)
      foreach (both_open_restarts[i])
        both_open_pass(edges, both_open_restarts[i]);
    return_to(1'b0, 1'b1);
    model_after("the restarts");
    end_case();

    // restarts on an edge of the other source
    // Each first new rising edge is moved to within a few picoseconds of a
    // rising edge of the other source at the pins, before the window and
    // after the hold.
    begin_case("restart_on_other_edge");
    align_restart = 1'b1;
    for (int rate = 0; rate < 2; rate++)
      foreach (align_offsets[i]) begin
        align_offset = align_offsets[i];
        return_to(rate, 1'b0);
        switch_stop_pass(rate, restart_time(rate, switch_restarts[0]), 1'b0);
        switch_stop_pass(rate, restart_time(rate, switch_restarts[2]), 1'b0);
        return_to(!rate, 1'b1);
        wanting_pass(rate, 4, restart_time(rate, wanting_restarts[0]), 1'b0);
        wanting_pass(rate, 4, restart_time(rate, wanting_restarts[2]), 1'b0);
      end
    align_restart = 1'b0;
    model_after("the aligned restarts");
    end_case();
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    if ($value$plusargs("sb_offset_ns=%f", sb_offset))
      ;
    if ($value$plusargs("time_limit_ns=%f", time_limit))
      ;
    stopped_only = $test$plusargs("stopped_only");
    $readmemh("tests/cases/kernel.memh", kernel_table);
    if (^kernel_table[255] === 1'bx) begin
      report_error("tests/cases/kernel.memh has fewer than 256 words");
      finish_run();
    end
    $display("switch_sim: clk_sb offset %0.3f ns, %0d clock probes", sb_offset, `SINK_COUNT);

    // power-up on clk_bi
    // The core leaves reset first. Its clock is stopped while rst_core_n is
    // asserted, so its handshake flops stay unknown until then, and a
    // register side released earlier would load X into its toggle copies.
    repeat (8)
      @(posedge clk_cfg);
    #1.0;
    rst_core_n = 1'b1;
    repeat (25)
      @(posedge clk_cfg);
    #1.0;
    rst_ras_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (10)
      @(posedge clk_cfg);
    wait_not_busy(status);
    if (status[STATUS_CLOCK] !== 1'b0 || status[7:5] !== 3'b000)
      report_error($sformatf("STATUS 0x%08h after power-up", status));
    pulse_checks = 1'b1;
    start_window("clk_bi after reset");
    repeat (20)
      @(posedge clk_cfg);
    end_window();

    if (!stopped_only) begin
      switch_to(1'b1, 100);
      run_case("single_band0");
      switch_to(1'b0, 100);
      run_case("start0");

      // more switches, each at a phase of clk_sb moved by 1/8 of its period
      for (int step = 1; step < 8; step++) begin
        sb_stretch = sb_period / 8.0;
        repeat (4)
          @(posedge clk_cfg);
        switch_to(1'b1, 20);
        switch_to(1'b0, 20);
      end
    end

    stopped_cases();
    finish_run();
  end

  initial begin
    #1.0;
    #(time_limit);
    report_error("time limit reached");
    finish_run();
  end

endmodule
