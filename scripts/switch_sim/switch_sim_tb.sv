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
  localparam realtime SHORTEST_PULSE = 0.400;

  // RUN SETTINGS
  int errors = 0;
  string phase_name = "reset";
  realtime sb_offset = 0.123;
  realtime time_limit = 40000.0;

  int reported = 0;

  function automatic void report_error(string text);
    errors++;
    reported++;
    if (reported <= 30)
      $display("ERROR at %0.3f ns [%s]: %s", $realtime, phase_name, text);
  endfunction

  task automatic finish_run();
    $display("errors %0d", errors);
    if (errors == 0)
      $display("SWITCH_SIM PASS");
    else
      $display("SWITCH_SIM FAIL");
    $finish;
  endtask

  // CLOCKS
  // clk_bi is high for 416 ps, the shortest source pulse that the switch
  // and the tree must pass on without shortening it below 400 ps.
  logic clk_bi = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_ras = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    #1.0;
    forever begin
      clk_bi = 1'b1;
      #0.416;
      clk_bi = 1'b0;
      #0.417;
    end
  end

  // A stretch of one low phase moves clk_sb against clk_bi while the core
  // runs from clk_bi, so that each switch meets another phase.
  realtime sb_stretch = 0.0;

  initial begin
    #(1.0 + sb_offset);
    forever begin
      clk_sb = 1'b1;
      #0.500;
      clk_sb = 1'b0;
      #(0.500 + sb_stretch);
      sb_stretch = 0.0;
    end
  end

  initial begin
    #1.301;
    forever begin
      clk_ras = 1'b1;
      #0.416;
      clk_ras = 1'b0;
      #0.417;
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
    // Only the first few short pulses of a window are printed, because a
    // distorted tree repeats them at many pins in every cycle.
    if (width < SHORTEST_PULSE) begin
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

  always @(switch_output) begin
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

  for (genvar index = 0; index < `SINK_COUNT; index++) begin : sinks
    realtime edge_time = -1.0;
    always @(sink_clocks[index]) begin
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
    expected = rate ? 1.000 : 0.833;
    if (core_period_count < 3 * settle_cycles || core_period_sum / core_period_count < expected - 0.002 ||
        core_period_sum / core_period_count > expected + 0.002)
      report_error($sformatf("clk_core period %0.1f ps over %0d cycles after the switch, expected %0.0f ps",
                             core_period_count ? 1000.0 * core_period_sum / core_period_count : 0.0,
                             core_period_count, 1000.0 * expected));
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    if ($value$plusargs("sb_offset_ns=%f", sb_offset))
      ;
    if ($value$plusargs("time_limit_ns=%f", time_limit))
      ;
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

    switch_to(1'b1, 100);
    run_case("single_band0");
    switch_to(1'b0, 100);
    run_case("start0");

    // more switches, each at a phase of clk_sb moved by 1/8 of its period
    for (int step = 1; step < 8; step++) begin
      sb_stretch = 0.125;
      repeat (4)
        @(posedge clk_cfg);
      switch_to(1'b1, 20);
      switch_to(1'b0, 20);
    end
    finish_run();
  end

  initial begin
    #1.0;
    #(time_limit);
    report_error("time limit reached");
    finish_run();
  end

endmodule
