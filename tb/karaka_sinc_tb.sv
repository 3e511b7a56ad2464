`timescale 1ns/1ps

module karaka_sinc_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FACTOR = 12'h010;
  localparam logic [11:0] REG_START = 12'h014;
  localparam logic [11:0] REG_SEGMENTS = 12'h018;
  localparam logic [11:0] REG_POINTS = 12'h01C;
  localparam logic [11:0] REG_TRIG = 12'h020;
  localparam logic [11:0] REG_DROPPED = 12'h024;
  localparam logic [11:0] REG_KERNEL_DATA = 12'h030;
  localparam logic [11:0] REG_KERNEL_WRITE = 12'h040;

  localparam logic [31:0] COMMAND_START = 32'h1;
  localparam logic [31:0] COMMAND_STOP = 32'h2;
  localparam logic [31:0] COMMAND_SWITCH = 32'h4;
  localparam logic [31:0] COMMAND_CLEAR = 32'h8;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_CLOCK = 2;
  localparam int STATUS_SILENT = 3;
  localparam int STATUS_BUSY = 4;
  localparam int STATUS_ERR_ACCESS = 5;
  localparam int STATUS_ERR_REJECTED = 6;
  localparam int STATUS_ERR_FRAMING = 7;

  // Inputs change this long after the clock edge. Verilator lets a bench assignment made on an
  // edge reach a flop on that same edge, so nothing is driven on an edge.
  localparam realtime DRIVE_DELAY = 0.05;

  localparam int BEATS = 256;
  localparam int MAX_OFFERED = 8;
  localparam int MAX_GROUPS = 65536;
  localparam logic [63:0] EXPECT_FILL = 64'hF0F0_0000_0000_0000;
  localparam logic [127:0] RECORD_FILL = 128'h5A17_C3E9_0D42_B86F_1E73_A0C5_9B24_6D81;

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit checks_on = 0;
  realtime deadline_ns = 1000.0;

  // CLOCKS
  realtime bi_period = 0.833;
  realtime sb_period = 1.000;
  realtime ras_period = 0.833;
  realtime cfg_period = 4.000;
  realtime scan_period = 10.000;
  realtime cfg_slip = 0.0;              // added once to the next clk_cfg low phase
  bit clocks_go = 0;
  bit bi_enable = 1;
  bit sb_enable = 1;
  bit bi_stop_high = 0;                 // a stopped source holds its clock high
  bit sb_stop_high = 0;
  realtime source_rise [2] = '{-1.0, -1.0};   // last edges, index 0 clk_bi and 1 clk_sb
  realtime source_fall [2] = '{-1.0, -1.0};
  bit source_running [2] = '{1'b1, 1'b1};
  event source_changed;

  logic clk_bi = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_ras = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  // RESETS AND TEST
  logic rst_core_n = 1'b1;
  logic rst_ras_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // INGEST
  wire in_clk;
  logic in_valid = 1'b0;
  wire in_ready;
  logic in_first = 1'b0;
  logic [127:0] in_data = '0;
  logic [7:0] in_tag = '0;

  // OUTPUT
  wire out_valid;
  logic out_ready = 1'b0;
  wire [47:0] out_data;
  wire [3:0] out_mark;
  wire [7:0] out_tag;

  // REGISTER PORT
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Test mode runs every domain from scan_clk, so the bench follows it.
  wire cfg_clock = test_mode ? scan_clk : clk_cfg;
  wire ras_clock = test_mode ? scan_clk : clk_ras;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REPORTING
  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  // Errors of the stopped-source cases carry the name of the open item that they test.
  localparam int ROW_NONE = 0;
  localparam int ROW_STOPPED_HIGH = 1;
  localparam int ROW_RESTART = 2;
  localparam int ROW_RESET_HIGH = 3;
  localparam int ROW_SELECT = 4;
  localparam int ROW_BOTH_OPEN = 5;
  string row_names [6] = '{"", "stopped_high", "restart_after_wanting", "switch", "switch_select_after_reset",
                           "switch_restart_both_open"};
  int error_row = ROW_NONE;
  int error_lines = 40;                 // printed per row, +error_lines=N
  int row_errors [6] = '{0, 0, 0, 0, 0, 0};

  function automatic void report_error(string text);
    errors++;
    row_errors[error_row]++;
    if (row_errors[error_row] <= error_lines)
      $display("ERROR at %s [%s]: %s", now_text(), error_row == ROW_NONE ? test_name : row_names[error_row], text);
  endfunction

  task automatic fatal(string text);
    report_error(text);
    $display("errors %0d", errors);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RANDOM SOURCE
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [127:0] random_word();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // CLOCK GENERATORS
  function automatic realtime high_time(realtime period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // Each generator notes its edges before making them, so the core clock monitor sees them in the
  // same time step.
  initial begin : clock_bi
    wait (clocks_go);
    forever begin
      if (!bi_enable) begin
        source_running[0] = 1'b0;
        -> source_changed;
        if (bi_stop_high)
          source_rise[0] = $realtime;
        clk_bi = bi_stop_high;
        wait (bi_enable);
        source_running[0] = 1'b1;
        -> source_changed;
        if (bi_stop_high) begin
          source_fall[0] = $realtime;
          clk_bi = 1'b0;
          bi_stop_high = 1'b0;
          #(bi_period - high_time(bi_period));
        end
      end
      source_rise[0] = $realtime;
      clk_bi = 1'b1;
      #(high_time(bi_period));
      source_fall[0] = $realtime;
      clk_bi = 1'b0;
      #(bi_period - high_time(bi_period));
    end
  end

  initial begin : clock_sb
    wait (clocks_go);
    #0.123;
    forever begin
      if (!sb_enable) begin
        source_running[1] = 1'b0;
        -> source_changed;
        if (sb_stop_high)
          source_rise[1] = $realtime;
        clk_sb = sb_stop_high;
        wait (sb_enable);
        source_running[1] = 1'b1;
        -> source_changed;
        if (sb_stop_high) begin
          source_fall[1] = $realtime;
          clk_sb = 1'b0;
          sb_stop_high = 1'b0;
          #(sb_period - high_time(sb_period));
        end
      end
      source_rise[1] = $realtime;
      clk_sb = 1'b1;
      #(high_time(sb_period));
      source_fall[1] = $realtime;
      clk_sb = 1'b0;
      #(sb_period - high_time(sb_period));
    end
  end

  initial begin : clock_ras
    wait (clocks_go);
    #0.301;
    forever begin
      clk_ras = 1'b1;
      #(high_time(ras_period));
      clk_ras = 1'b0;
      #(ras_period - high_time(ras_period));
    end
  end

  initial begin : clock_cfg
    wait (clocks_go);
    #1.1;
    forever begin
      clk_cfg = 1'b1;
      #(high_time(cfg_period));
      clk_cfg = 1'b0;
      #(cfg_period - high_time(cfg_period) + cfg_slip);
      cfg_slip = 0.0;
    end
  end

  initial begin : clock_scan
    wait (clocks_go);
    #2.7;
    forever begin
      scan_clk = 1'b1;
      #(high_time(scan_period));
      scan_clk = 1'b0;
      #(scan_period - high_time(scan_period));
    end
  end

  // WATCHDOG
  initial begin : watchdog
    wait (clocks_go);
    forever begin
      #500;
      if ($realtime > deadline_ns)
        fatal($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    end
  end

  // CORE CLOCK PULSES
  // A switch must never shorten a clk_core pulse below 400 ps, which is 48% of the clk_bi period.
  longint core_cycles = 0;
  bit pulse_checks = 0;
  realtime in_clk_rise = -1.0;
  realtime in_clk_fall = -1.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime core_period = 0.0;           // between the last two rising edges

  function automatic realtime shortest_pulse_allowed();
    if (test_mode)
      return 0.48 * scan_period;
    return 0.48 * ((bi_period < sb_period) ? bi_period : sb_period);
  endfunction

  always @(posedge in_clk)
    core_cycles++;

  // CORE CLOCK SHAPE
  // Outside test mode every high pulse of clk_core is one high phase of one source: it rises and
  // falls with that source. Anything else means both gates were open or a gate cut a running
  // source. A pulse may end early only while its source is stopped high and the other side forces
  // the gate shut, and clk_core then rises with the new source one to two of its cycles later.
  localparam realtime SAME_TIME = 0.0005;
  bit core_from [2] = '{1'b0, 1'b0};    // sources that rose with the pulse in progress
  realtime core_first_rise [2] = '{-1.0, -1.0};   // first pulse from each source since watch_from
  realtime watch_from = 1.0e9;
  realtime forced_fall = -1.0;          // a fall that cut a stopped source, until clk_core rises again
  realtime core_forced_fall [2] = '{-1.0, -1.0};  // since watch_from, per cut source
  int forced_falls = 0;

  // A restart inside the stated window may lose one high pulse of its source to the hold.
  bit window_pass = 0;
  bit window_if_open = 0;               // a window pass if the gate was open at a low stop
  bit window_credited = 0;              // that gate seen open only at the restart
  int window_source = 0;
  realtime window_restart = 0.0;        // first new rising edge of the restarted source
  realtime window_span = 0.0;
  string pass_text = "";
  bit window_taken = 0;
  int window_restarts = 0;
  int window_pulses = 0;
  int short_pulses = 0;                 // errors by kind, for the summaries
  int overlaps = 0;
  int running_cuts = 0;

  function automatic realtime source_period(int rate);
    return rate ? sb_period : bi_period;
  endfunction

  function automatic logic source_level(int rate);
    return rate ? clk_sb : clk_bi;
  endfunction

  function automatic string source_name(int rate);
    return rate ? "clk_sb" : "clk_bi";
  endfunction

  function automatic string phase_name(bit high);
    return high ? "high" : "low";
  endfunction

  function automatic bit shape_checks();
    return pulse_checks && !test_mode;
  endfunction

  function automatic void core_rose();
    realtime now;
    realtime gap;
    now = $realtime;
    for (int rate = 0; rate < 2; rate++)
      core_from[rate] = source_level(rate) === 1'b1 && now - source_rise[rate] < SAME_TIME;

    // A shut gate opens only on a falling edge, so a source stopped low whose gate opened on its last
    // falling edge shows that gate first with the restart's first rising edge.
    if (window_if_open && !window_pass && core_from[window_source] && now - window_restart < SAME_TIME &&
        window_restart - now < SAME_TIME) begin
      window_pass = 1'b1;
      window_credited = 1'b1;
    end
    if (!shape_checks())
      return;
    if (!core_from[0] && !core_from[1])
      report_error("clk_core rose with no edge of either source");
    for (int rate = 0; rate < 2; rate++) begin
      if (core_from[rate] && forced_fall >= 0.0) begin
        gap = now - forced_fall;
        if (gap < source_period(rate) - SAME_TIME || gap > 2.0 * source_period(rate) + SAME_TIME)
          report_error($sformatf("clk_core rose with %s %0.0f ps after a stopped source's gate was forced shut",
                                 source_name(rate), 1000.0 * gap));
      end
    end
    forced_fall = -1.0;
  endfunction

  // A pulse is credited to the gate that passed it, which is the source it ended with. When both
  // sources rose with it and it fell with neither, it is credited to the gate of the pulse before,
  // since a gate opens only after the other has shut.
  int core_gate = -1;                   // gate of the last pulse
  bit gate_change_checks = 0;           // a new gate sooner than one period of its source

  function automatic bit core_fell();
    realtime now;
    realtime high;
    bit ended;
    int gate;
    int cut;
    int late;
    now = $realtime;
    high = now - in_clk_rise;
    ended = 1'b0;
    gate = -1;
    cut = -1;
    late = -1;
    for (int rate = 0; rate < 2; rate++)
      if (core_from[rate] && source_level(rate) === 1'b0 && now - source_fall[rate] < SAME_TIME) begin
        ended = 1'b1;
        gate = rate;
      end
    if (!ended && core_from[0] && core_from[1])
      gate = (core_gate >= 0) ? core_gate : 1;
    else if (!ended && (core_from[0] || core_from[1]))
      gate = core_from[1] ? 1 : 0;
    if (gate >= 0) begin
      if (!ended && (source_fall[gate] > in_clk_rise || source_level(gate) !== 1'b1))
        late = gate;
      else if (!ended)
        cut = gate;
      if (late != gate && core_first_rise[gate] < 0.0 && in_clk_rise >= watch_from)
        core_first_rise[gate] = in_clk_rise;
      if (gate_change_checks && shape_checks() && core_gate >= 0 && gate != core_gate && in_clk_fall >= 0.0 &&
          in_clk_rise - in_clk_fall < source_period(gate) - SAME_TIME) begin
        overlaps++;
        report_error($sformatf("clk_core passed %s %0.0f ps after a pulse of %s (both gates open)", source_name(gate),
                               1000.0 * (in_clk_rise - in_clk_fall), source_name(core_gate)));
      end
      core_gate = gate;
    end
    if (!shape_checks() || ended)
      return 1'b0;
    if (cut >= 0 && !source_running[cut]) begin
      forced_fall = now;
      forced_falls++;
      if (now >= watch_from && core_forced_fall[cut] < 0.0)
        core_forced_fall[cut] = now;
      return 1'b0;
    end

    // The allowed cut may take the restart's first pulse, in the time step of its rising edge.
    if (cut >= 0 && window_pass && !window_taken && cut == window_source && now > window_restart - SAME_TIME &&
        now < window_restart + window_span + SAME_TIME) begin
      window_taken = 1'b1;
      window_pulses++;
      $display("%s: %s high phase cut after %0.0f ps, %0.2f cycles after the restart (%s)", now_text(),
               source_name(cut), 1000.0 * high, (now - window_restart) / source_period(!cut), pass_text);
      return 1'b1;
    end
    if (cut >= 0)
      running_cuts++;
    else if (late >= 0)
      overlaps++;
    if (cut >= 0)
      report_error($sformatf("clk_core fell %0.0f ps into a high phase of a running %s", 1000.0 * high,
                             source_name(cut)));
    else if (late >= 0)
      report_error($sformatf("clk_core stayed high %0.0f ps past the falling edge of %s (both gates open)",
                             1000.0 * (now - source_fall[late]), source_name(late)));
    return 1'b0;
  endfunction

  always @(in_clk) begin
    bit excused;
    if (in_clk === 1'b1) begin
      if (pulse_checks && in_clk_fall >= 0.0) begin
        if ($realtime - in_clk_fall < shortest_low)
          shortest_low = $realtime - in_clk_fall;
        if ($realtime - in_clk_fall < shortest_pulse_allowed()) begin
          short_pulses++;
          report_error($sformatf("clk_core low pulse of %0.0f ps", 1000.0 * ($realtime - in_clk_fall)));
        end
      end
      core_rose();
      if (in_clk_rise >= 0.0)
        core_period = $realtime - in_clk_rise;
      in_clk_rise = $realtime;
    end else begin
      excused = core_fell();
      if (pulse_checks && in_clk_rise >= 0.0 && !excused) begin
        if ($realtime - in_clk_rise < shortest_high)
          shortest_high = $realtime - in_clk_rise;
        if ($realtime - in_clk_rise < shortest_pulse_allowed()) begin
          short_pulses++;
          report_error($sformatf("clk_core high pulse of %0.0f ps", 1000.0 * ($realtime - in_clk_rise)));
        end
      end
      in_clk_fall = $realtime;
    end
  end

  // CASE DATA
  logic [127:0] kernel_table [0:255];
  logic [31:0] case_config [0:15];
  logic [127:0] case_record [0:MAX_OFFERED*BEATS-1];
  logic [7:0] case_tags [0:MAX_OFFERED-1];
  logic [63:0] case_expect [0:MAX_GROUPS-1];
  string case_name = "";
  int case_groups = 0;
  int case_segments = 0;
  int case_offered = 0;
  int case_discards = 0;
  int taps_in_cases = 0;
  int kernel_loads = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_kernel_file();
    string path;
    string line;
    int handle;
    int count;
    path = "tests/cases/kernel.memh";
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal({"cannot open ", path});
    count = $fgets(line, handle);
    $fclose(handle);
    if (count == 0)
      fatal({"cannot read ", path});
    taps_in_cases = 0;
    for (int i = 0; i + 8 <= line.len(); i++)
      if (line.substr(i, i + 6) == "--taps ")
        taps_in_cases = line.substr(i + 7, i + 8).atoi();
    if (taps_in_cases < 6 || taps_in_cases > 10)
      fatal({"no TAPS in the first line of ", path});
    for (int address = 0; address < 256; address++)
      kernel_table[address] = RECORD_FILL;
    $readmemh(path, kernel_table);
    if (kernel_table[255] === RECORD_FILL)
      fatal({path, " has fewer than 256 words"});
  endtask

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    foreach (case_config[i])
      case_config[i] = 32'hFFFF_FFFF;
    if (!file_exists({base, ".cfg.memh"}) || !file_exists({base, ".record.memh"}) ||
        !file_exists({base, ".tags.memh"}) || !file_exists({base, ".expect.memh"}))
      fatal({"missing case files for ", name});
    $readmemh({base, ".cfg.memh"}, case_config);

    case_name = name;
    case_groups = int'(case_config[6]);
    case_segments = int'(case_config[2]);
    case_offered = int'(case_config[7]);
    case_discards = int'(case_config[8]);
    if (case_config[15] !== 32'h0 || case_groups < 1 || case_groups > MAX_GROUPS ||
        case_config[6] !== case_config[3] || case_offered < 1 || case_offered > MAX_OFFERED ||
        case_segments < 1 || case_discards > 255)
      fatal({"bad configuration file for ", name});

    for (int i = 0; i < MAX_OFFERED * BEATS; i++)
      case_record[i] = RECORD_FILL;
    for (int i = 0; i < case_groups + 1; i++)
      case_expect[i] = EXPECT_FILL;
    foreach (case_tags[i])
      case_tags[i] = 8'h00;
    $readmemh({base, ".record.memh"}, case_record);
    $readmemh({base, ".tags.memh"}, case_tags);
    $readmemh({base, ".expect.memh"}, case_expect);

    if (case_record[case_offered * BEATS - 1] === RECORD_FILL || case_record[case_offered * BEATS] !== RECORD_FILL)
      fatal({"record file of ", name, " does not hold the offered segments"});
    if (case_expect[case_groups - 1][63:60] !== 4'h0 || case_expect[case_groups] !== EXPECT_FILL)
      fatal({"expect file of ", name, " does not hold POINTS groups"});
    for (int s = 0; s < case_offered; s++)
      if (case_tags[s] === 8'h00)
        fatal({"tags file of ", name, " is short"});
  endtask

  // REGISTER PORT
  // One host process drives the port, so that each access in the sequences below stays small.
  bit access_request = 0;
  bit access_is_write = 0;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;

  // A request made on the acknowledge edge keeps reg_req high, so that back-to-back accesses
  // take two cycles each.
  initial begin : register_host
    int cycles;
    bit back_to_back;
    back_to_back = 1'b0;
    forever begin
      wait (access_request);
      if (!back_to_back) begin
        @(posedge cfg_clock);
        #(DRIVE_DELAY);
      end
      reg_req = 1'b1;
      reg_write = access_is_write;
      reg_addr = access_address;
      reg_wdata = access_data;
      cycles = 0;
      do begin
        @(posedge cfg_clock);
        cycles++;
        if (cycles > 40)
          fatal($sformatf("no reg_ack for %s of 0x%03h", access_is_write ? "write" : "read", access_address));
      end while (reg_ack !== 1'b1);
      access_result = reg_rdata;
      access_request = 1'b0;
      #(DRIVE_DELAY);
      back_to_back = access_request;
      if (!back_to_back)
        reg_req = 1'b0;
    end
  end

  // A write is taken on the clk_cfg edge where reg_req is high and reg_ack still low, one cycle
  // before the host sees the acknowledge.
  realtime rate_taken = -1.0;

  always @(posedge cfg_clock)
    if (reg_req === 1'b1 && reg_write === 1'b1 && reg_addr === REG_CTRL && reg_ack !== 1'b1 && rst_cfg_n === 1'b1)
      rate_taken = $realtime;

  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    access_is_write = write;
    access_address = address;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
    read_data = access_result;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== value)
      report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    register_read(REG_STATUS, status);
    if (status[31:16] !== 16'h0)
      report_error($sformatf("STATUS unused bits set: 0x%08h", status));
    for (int bank = 0; bank < 4; bank++)
      if (status[8 + 2 * bank +: 2] === 2'd3)
        report_error($sformatf("STATUS bank %0d in state 3", bank));
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 200)
        fatal("STATUS.BUSY did not clear");
    end while (status[STATUS_BUSY]);
  endtask

  task automatic command(input logic [31:0] bits);
    logic [31:0] status;
    register_write(REG_COMMAND, bits);
    wait_not_busy(status);
  endtask

  task automatic clear_access_error();
    logic [31:0] status;
    register_write(REG_STATUS, 32'h1 << STATUS_ERR_ACCESS);
    read_status(status);
    if (status[STATUS_ERR_ACCESS])
      report_error("ERR_ACCESS did not clear on a write of one");
  endtask

  // Every STATUS read is one snapshot of the core, so bits that one CLEAR clears in one core cycle
  // must fall in the same read. Reads go back to back until BUSY clears, and four more after.
  task automatic clear_together(input logic [7:0] bits, input string what);
    logic [31:0] status;
    int polls;
    int after;
    read_status(status);
    if ((status[7:0] & bits) !== bits)
      report_error($sformatf("%s: STATUS 0x%08h before CLEAR, expected bits %b set", what, status, bits));
    register_write(REG_COMMAND, COMMAND_CLEAR);
    polls = 0;
    after = 0;
    while (after < 4) begin
      read_status(status);
      if ((status[7:0] & bits) !== 8'h0 && (status[7:0] & bits) !== bits)
        report_error($sformatf("%s: STATUS 0x%08h during CLEAR, bits %b fell apart", what, status, bits));
      if (!status[STATUS_BUSY])
        after++;
      polls++;
      if (polls > 200)
        fatal("STATUS.BUSY did not clear");
    end
    if ((status[7:0] & bits) !== 8'h0)
      report_error($sformatf("%s: STATUS 0x%08h after CLEAR", what, status));
  endtask

  task automatic expect_error_bits(input logic [2:0] expected, input string what);
    logic [31:0] status;
    wait_not_busy(status);
    if (status[7:5] !== expected)
      report_error($sformatf("%s: STATUS errors {FRAMING, REJECTED, ACCESS} = %b, expected %b",
                             what, status[7:5], expected));
  endtask

  // CONFIGURATION PORT CHECKS
  int cfg_edges_released = 0;
  bit ack_expected = 0;

  always @(negedge rst_cfg_n) begin
    cfg_edges_released = 0;
    ack_expected = 0;
    #0.001;
    if (checks_on && reg_ack !== 1'b0)
      report_error("reg_ack high after rst_cfg_n was asserted");
  end

  // The register reset synchronizer releases on the second clk_cfg edge after rst_cfg_n rises,
  // so an access is first taken on the third. In test mode the synchronizer follows the pin.
  always @(posedge cfg_clock) begin
    bit released;
    released = test_mode ? rst_cfg_n : (rst_cfg_n && cfg_edges_released >= 2);
    if (checks_on) begin
      if (reg_ack !== ack_expected)
        report_error(ack_expected ? "reg_ack missing in the cycle after an access started"
                                  : "reg_ack high without an access in the cycle before");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        report_error($sformatf("reg_rdata 0x%08h outside reg_ack", reg_rdata));
    end
    ack_expected = reg_req && !reg_ack && released;
    if (rst_cfg_n && cfg_edges_released < 2)
      cfg_edges_released++;
  end

  // BUSY IN A CORE RESET
  bit busy_watch = 0;
  int core_reset_edges = 0;             // clk_cfg edges since rst_core_n fell
  int status_read_edges = -1;           // the same count where the STATUS read in progress started

  always @(negedge rst_core_n)
    core_reset_edges = 0;

  always @(posedge cfg_clock) begin
    if (core_reset_edges < 1000000)
      core_reset_edges++;
    if (busy_watch && reg_ack === 1'b1 && status_read_edges >= 2 && reg_rdata[STATUS_BUSY] !== 1'b0)
      report_error($sformatf("BUSY in a STATUS read that started %0d clk_cfg edges after rst_core_n fell, STATUS 0x%08h",
                             status_read_edges, reg_rdata));
    if (reg_ack === 1'b1)
      status_read_edges = -1;
    else if (reg_req === 1'b1 && reg_write === 1'b0 && reg_addr === REG_STATUS)
      status_read_edges = core_reset_edges;
  end

  // INGEST DRIVER
  int beat_kind = 0;                    // 0 none, 1 discard, 2 record, 3 from an earlier feed
  int beat_index = 0;
  bit feed_active = 0;
  int feed_discards = 0;
  int feed_record_beats = 0;
  int feed_segments = 0;
  int feed_position = 0;
  int record_taken = 0;
  int discard_taken = 0;
  int stale_taken = 0;
  bit ingest_gaps = 0;
  int framing_high_beat = -1;
  int framing_low_beat = -1;
  bit core_idle_known = 0;

  task automatic present_next_beat();
    int index;
    bit first;
    if (!feed_active || feed_position >= feed_discards + feed_record_beats ||
        (ingest_gaps && next_random() % 4 == 0)) begin
      in_valid = 1'b0;
      return;
    end
    if (feed_position < feed_discards) begin
      beat_kind = 1;
      in_data = random_word();
      in_first = 1'b0;
      in_tag = 8'(next_random());
    end else begin
      index = feed_position - feed_discards;
      first = (index % BEATS == 0);
      if (index == framing_high_beat)
        first = 1'b1;
      if (index == framing_low_beat)
        first = 1'b0;
      beat_kind = 2;
      beat_index = index;
      in_data = case_record[index];
      in_first = first;
      if (index % BEATS == 0 || index == framing_high_beat)
        in_tag = case_tags[index / BEATS];
      else
        in_tag = 8'(next_random());
    end
    in_valid = 1'b1;
    feed_position++;
  endtask

  always @(posedge in_clk) begin
    int taken_before;
    taken_before = record_taken;
    if (in_valid && in_ready) begin
      if (checks_on && core_idle_known)
        report_error("ingest beat taken while the core is stopped");
      if (beat_kind == 2) begin
        record_taken++;
        if (beat_index >= BEATS * feed_segments)
          report_error($sformatf("writer took beat %0d of segment %0d past SEGMENTS = %0d",
                                 beat_index % BEATS, beat_index / BEATS, feed_segments));
      end else if (beat_kind == 1) begin
        discard_taken++;
      end else if (beat_kind == 3) begin
        stale_taken++;
      end
      beat_kind = 0;
    end
    if (checks_on && in_ready) begin
      if (!rst_core_n)
        report_error("in_ready high while rst_core_n is asserted");
      else if (core_idle_known)
        report_error("in_ready high while the core is stopped");
      else if (feed_active && taken_before >= BEATS * feed_segments)
        report_error("in_ready high after SEGMENTS segments were taken");
    end
    #(DRIVE_DELAY);
    if (beat_kind == 0)
      present_next_beat();
  end

  always @(negedge rst_core_n) begin
    #0.001;
    if (checks_on && in_ready !== 1'b0)
      report_error("in_ready high after rst_core_n was asserted");
  end

  always @(posedge in_ready) begin
    #0.001;
    if (checks_on && !rst_core_n && in_ready)
      report_error("in_ready rose while rst_core_n is asserted");
  end

  // A beat still offered belongs to the previous feed, and the writer must discard it.
  task automatic start_feed(input int discards, input int record_beats, input int segments);
    if (beat_kind != 0) begin
      if (in_first)
        report_error("bench order: a first beat left over from the previous feed");
      beat_kind = 3;
    end
    feed_discards = discards;
    feed_record_beats = record_beats;
    feed_segments = segments;
    feed_position = 0;
    record_taken = 0;
    discard_taken = 0;
    stale_taken = 0;
    feed_active = 1'b1;
  endtask

  task automatic start_case_feed();
    start_feed(case_discards, case_offered * BEATS, case_segments);
  endtask

  // OUTPUT CHECKER
  int ready_mode = 0;                   // 0 always high, 1 random bursts, 2 held low
  int ready_limit = -1;                 // in mode 0, groups taken before out_ready falls
  int ready_window = 0;
  int ready_percent = 100;
  bit compare_armed = 0;
  bit compare_lost = 0;
  int expect_count = 0;
  int received = 0;
  int mismatches = 0;
  int gap_state = 0;
  int gap_size = 0;
  logic [63:0] gap_buffer [$];
  bit output_idle_required = 0;
  realtime last_group_time = 0.0;
  int measure_first = -1;
  int measure_last = -1;
  longint measure_cycles_first = 0;
  longint measure_cycles_last = 0;
  realtime measure_time_first = 0.0;
  realtime measure_time_last = 0.0;

  function automatic string group_text(logic [63:0] word);
    return $sformatf("tag %02h mark %b points %0d %0d %0d %0d", word[59:52], word[51:48],
                     $signed(word[11:0]), $signed(word[23:12]), $signed(word[35:24]), $signed(word[47:36]));
  endfunction

  function automatic bit random_ready();
    if (ready_window == 0) begin
      ready_window = 16 + int'(next_random() % 112);
      case (next_random() % 6)
        0: ready_percent = 100;
        1: ready_percent = 90;
        2: ready_percent = 50;
        3: ready_percent = 20;
        4: ready_percent = 0;
        default: ready_percent = 70;
      endcase
    end
    ready_window--;
    return (next_random() % 100) < ready_percent;
  endfunction

  function automatic void check_group(logic [63:0] word);
    if (received >= expect_count) begin
      report_error($sformatf("%s: group %0d beyond the %0d expected: %s", case_name, received,
                             expect_count, group_text(word)));
    end else if (word !== case_expect[received]) begin
      mismatches++;
      report_error($sformatf("%s: group %0d got %s, expected %s", case_name, received,
                             group_text(word), group_text(case_expect[received])));
    end
    if (received == measure_first) begin
      measure_cycles_first = core_cycles;
      measure_time_first = $realtime;
    end
    if (received == measure_last) begin
      measure_cycles_last = core_cycles;
      measure_time_last = $realtime;
    end
    received++;
  endfunction

  // After rst_ras_n the delivered groups must continue the expected sequence after exactly
  // one gap. Eight groups are collected first, so that a repeated group cannot place it wrongly.
  function automatic void resolve_gap();
    for (int gap = 0; gap <= 64; gap++) begin
      bit fits;
      fits = (received + gap + gap_buffer.size() <= expect_count);
      for (int j = 0; fits && j < gap_buffer.size(); j++)
        if (gap_buffer[j] !== case_expect[received + gap + j])
          fits = 1'b0;
      if (fits) begin
        gap_size = gap;
        received += gap;
        foreach (gap_buffer[j])
          check_group(gap_buffer[j]);
        gap_buffer.delete();
        gap_state = 2;
        return;
      end
    end
    report_error($sformatf("%s: groups after rst_ras_n fit no place after group %0d; first %s",
                           case_name, received, gap_buffer.size() ? group_text(gap_buffer[0]) : "none"));
    gap_buffer.delete();
    gap_state = 2;
    compare_lost = 1'b1;
  endfunction

  function automatic void accept_group(logic [63:0] word);
    last_group_time = $realtime;
    if (output_idle_required)
      report_error({"group delivered while the output must be idle: ", group_text(word)});
    if (!compare_armed) begin
      report_error({"group delivered outside a run: ", group_text(word)});
      return;
    end
    if (compare_lost)
      return;
    if (gap_state == 1) begin
      gap_buffer.push_back(word);
      if (gap_buffer.size() >= 8)
        resolve_gap();
      return;
    end
    check_group(word);
  endfunction

  bit hold_pending = 0;
  logic [63:0] held_group = '0;
  bit reset_since_ras_edge = 0;
  int core_reset_ras_edges = 0;         // rising clk_ras edges since rst_core_n fell, up to 2
  int taken_since_reset = 0;            // groups taken since the FIFO was last emptied

  always @(negedge rst_ras_n or negedge rst_core_n) begin
    reset_since_ras_edge = 1'b1;
    taken_since_reset = 0;
  end

  always @(negedge rst_core_n)
    core_reset_ras_edges = 0;

  always @(negedge rst_ras_n) begin
    #0.001;
    if (checks_on && out_valid !== 1'b0)
      report_error("out_valid high after rst_ras_n was asserted");
  end

  always @(posedge ras_clock) begin
    logic [63:0] word;
    word = {4'h0, out_tag, out_mark, out_data};
    if (checks_on) begin
      if (!rst_ras_n && out_valid)
        report_error("out_valid high while rst_ras_n is asserted");
      if (!rst_core_n && core_reset_ras_edges >= 2 && out_valid)
        report_error("out_valid high after the second clk_ras edge in rst_core_n");
      if (hold_pending && !reset_since_ras_edge) begin
        if (!out_valid)
          report_error("out_valid fell before the group was taken");
        else if (word !== held_group)
          report_error($sformatf("group changed while waiting: was %s, now %s", group_text(held_group), group_text(word)));
      end
      if (out_valid && out_ready)
        accept_group(word);
    end
    if (out_valid && out_ready)
      taken_since_reset++;
    hold_pending = checks_on && out_valid && !out_ready;
    held_group = word;
    reset_since_ras_edge = !rst_ras_n || !rst_core_n;
    if (!rst_core_n && core_reset_ras_edges < 2)
      core_reset_ras_edges++;
    #(DRIVE_DELAY);
    case (ready_mode)
      0: out_ready = (ready_limit < 0) || (received < ready_limit);
      1: out_ready = random_ready();
      default: out_ready = 1'b0;
    endcase
  end

  task automatic arm_output();
    compare_armed = 1'b1;
    compare_lost = 1'b0;
    expect_count = case_groups;
    received = 0;
    mismatches = 0;
    gap_state = 0;
    gap_size = 0;
    gap_buffer.delete();
    output_idle_required = 1'b0;
  endtask

  // Waits until no group has left for the given time.
  task automatic wait_output_quiet(input realtime quiet_ns);
    last_group_time = $realtime;
    while ($realtime - last_group_time < quiet_ns)
      #(quiet_ns / 4.0);
  endtask

  // OUT_VALID EDGES
  bit valid_watch = 0;
  realtime ras_rise = -1.0;             // last rising clk_ras edge

  always @(posedge clk_ras)
    ras_rise = $realtime;

  always @(out_valid) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (valid_watch && (changed - ras_rise > SAME_TIME || ras_rise - changed > SAME_TIME))
      report_error($sformatf("out_valid went %0d %0.0f ps after a rising clk_ras edge", out_valid,
                             1000.0 * (changed - ras_rise)));
  end

  // KERNEL
  task automatic load_kernel_word(input int address);
    logic [31:0] status;
    logic [127:0] word;
    word = kernel_table[address];
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), word[32 * j +: 32]);
    register_write(REG_KERNEL_WRITE, {20'h0, 4'hF, 8'(address)});
    wait_not_busy(status);
    if (status[STATUS_ERR_ACCESS] || status[STATUS_ERR_REJECTED])
      report_error($sformatf("kernel write to 0x%02h refused, STATUS 0x%08h", address, status));
    kernel_loads++;
  endtask

  // An odd number of kernel writes, with other data left in KERNEL_DATA, makes a kernel write
  // that a reset alone might create visible in the next run.
  task automatic load_kernels_sequence(input logic [3:0] sets);
    int first_set;
    first_set = -1;
    for (int set = 3; set >= 0; set--)
      if (sets[set])
        first_set = set;
    for (int set = 0; set < 4; set++)
      if (sets[set])
        for (int phase = 0; phase < 64; phase++)
          load_kernel_word(64 * set + phase);
    if (kernel_loads % 2 == 0)
      load_kernel_word(64 * first_set);
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), 32'hA5C3_0F96 ^ (32'h1111_1111 * j));
  endtask

  // POWER-UP
  task automatic release_cfg_reset_with_access(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    @(posedge cfg_clock);
    #(0.3 * cfg_period);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    @(posedge cfg_clock);
    #(0.3 * cfg_period);
    rst_cfg_n = 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clock);
      cycles++;
      if (cycles > 10)
        fatal("no reg_ack after rst_cfg_n was released");
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  task automatic wait_clock_status(input bit rate);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 100)
        fatal($sformatf("STATUS.CLOCK did not become %0d", rate));
    end while (status[STATUS_CLOCK] !== rate || status[STATUS_BUSY]);
  endtask

  localparam logic [11:0] DEFAULT_ADDRESSES [13] = '{REG_CTRL, REG_COMMAND, REG_FACTOR, REG_START, REG_SEGMENTS,
      REG_POINTS, REG_TRIG, REG_KERNEL_DATA, REG_KERNEL_DATA + 12'h4, REG_KERNEL_DATA + 12'h8,
      REG_KERNEL_DATA + 12'hC, 12'h028, 12'hFFC};
  localparam logic [31:0] DEFAULT_VALUES [13] = '{32'h0, 32'h0, 32'h2, 32'h0, 32'h1, 32'h1, 32'h0, 32'h0, 32'h0,
      32'h0, 32'h0, 32'h0, 32'h0};

  task automatic check_register_defaults(input string what);
    logic [31:0] id;
    register_read(REG_ID, id);
    if (id[31:8] !== 24'h4B5301 || id[7:0] < 6 || id[7:0] > 10)
      report_error($sformatf("%s: ID reads 0x%08h", what, id));
    for (int r = 0; r < 13; r++)
      expect_register(DEFAULT_ADDRESSES[r], DEFAULT_VALUES[r], what);
  endtask

  bit taps_free = 0;                    // the test makes its own kernel and record

  task automatic power_up_sequence(input bit rate);
    logic [31:0] id;
    #0.2;
    rst_core_n = 1'b0;
    rst_ras_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(posedge cfg_clock);
    checks_on = 1'b1;

    // register port first
    release_cfg_reset_with_access(REG_ID, id);
    if (id[31:8] !== 24'h4B5301)
      report_error($sformatf("ID reads 0x%08h", id));
    if (!taps_free && id[7:0] != 8'(taps_in_cases))
      fatal($sformatf("RTL has TAPS = %0d, the cases were made for %0d", id[7:0], taps_in_cases));
    check_register_defaults("after power-up");
    register_write(12'h028, 32'hFFFF_FFFF);
    expect_register(12'h028, 32'h0, "unused address");
    if (rate)
      register_write(REG_CTRL, 32'h1);

    // then the rasterizer side and the core
    @(posedge ras_clock);
    #(0.4 * ras_period);
    rst_ras_n = 1'b1;
    #3.7;
    rst_core_n = 1'b1;
    core_idle_known = 1'b1;
    wait_clock_status(rate);
    expect_register(REG_STATUS, rate ? 32'h4 : 32'h0, "STATUS after power-up");
    expect_register(REG_DROPPED, 32'h0, "DROPPED after power-up");
    pulse_checks = 1'b1;
  endtask

  // RUNS
  task automatic switch_rate(input bit rate);
    logic [31:0] status;
    register_write(REG_CTRL, {31'h0, rate});
    command(COMMAND_SWITCH);
    wait_clock_status(rate);
    read_status(status);
    if (status[STATUS_ERR_REJECTED] || status[STATUS_ERR_ACCESS])
      report_error($sformatf("switch to rate %0d refused, STATUS 0x%08h", rate, status));
    $display("%s: clk_core on %s", now_text(), rate ? "clk_sb" : "clk_bi");
  endtask

  localparam logic [11:0] CASE_REGISTERS [6] = '{REG_FACTOR, REG_START, REG_SEGMENTS, REG_POINTS, REG_TRIG, REG_CTRL};

  task automatic program_case();
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_CLOCK] !== case_config[5][0])
      switch_rate(case_config[5][0]);
    for (int r = 0; r < 6; r++)
      register_write(CASE_REGISTERS[r], case_config[r]);
    for (int r = 0; r < 6; r++)
      expect_register(CASE_REGISTERS[r], case_config[r], "case register");
  endtask

  longint case_start_cycles = 0;
  longint case_cycles = 0;
  realtime case_start_time = 0.0;

  // Arms the output, starts the feed, issues START and checks that it was
  // taken. The case's configuration is already written.
  task automatic issue_start(input string name);
    logic [31:0] status;
    arm_output();
    start_case_feed();
    core_idle_known = 1'b0;
    case_start_cycles = core_cycles;
    case_start_time = $realtime;
    command(COMMAND_START);
    read_status(status);
    if (!status[STATUS_RUNNING] && !status[STATUS_DONE])
      report_error($sformatf("%s: START taken but STATUS is 0x%08h", name, status));
    if (status[STATUS_ERR_ACCESS] || status[STATUS_ERR_REJECTED])
      report_error($sformatf("%s: START refused, STATUS 0x%08h", name, status));
  endtask

  task automatic start_case_sequence(input string name);
    load_case(name);
    program_case();
    issue_start(name);
  endtask

  task automatic wait_run_end(input bit done, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 400)
        fatal($sformatf("%s: run did not end, STATUS 0x%08h", case_name, status));
    end while (status[STATUS_RUNNING] || status[STATUS_BUSY]);
    if (status[STATUS_DONE] !== done)
      report_error($sformatf("%s: DONE is %0d at the end of the run", case_name, status[STATUS_DONE]));
    if (status[15:8] !== 8'h0)
      report_error($sformatf("%s: banks not free after the run, STATUS 0x%08h", case_name, status));
    core_idle_known = 1'b1;
  endtask

  task automatic wait_groups(input int count);
    realtime quiet_limit;
    quiet_limit = test_mode ? 200000.0 : 20000.0;
    last_group_time = $realtime;
    while (received + gap_buffer.size() < count && !compare_lost) begin
      #(test_mode ? 100.0 : 20.0);
      if ($realtime - last_group_time > quiet_limit) begin
        if (gap_state == 1) begin
          resolve_gap();
        end else begin
          report_error($sformatf("%s: output stopped after %0d of %0d groups", case_name, received, count));
          return;
        end
      end
    end
  endtask

  task automatic finish_case_sequence(input logic [2:0] errors_expected);
    logic [31:0] status;
    wait_groups(case_groups);
    if (gap_state == 1)
      resolve_gap();
    case_cycles = core_cycles - case_start_cycles;
    wait_run_end(1'b1, status);
    if (status[7:5] !== errors_expected)
      report_error($sformatf("%s: STATUS errors {FRAMING, REJECTED, ACCESS} = %b, expected %b",
                             case_name, status[7:5], errors_expected));
    wait_output_quiet(test_mode ? 500.0 : 100.0);
    if (received != case_groups)
      report_error($sformatf("%s: %0d groups delivered, %0d expected", case_name, received, case_groups));
    $display("%s: %s done, %0d groups, %0d mismatches, %0d beats taken (%0d discarded), %0d core cycles",
             now_text(), case_name, received, mismatches, record_taken, discard_taken + stale_taken,
             case_cycles);
    compare_armed = 1'b0;
  endtask

  // Runs the cases named in a list separated by spaces, one after the other.
  task automatic run_cases_sequence(input string names);
    string name;
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == " ") begin
        if (i > first) begin
          name = names.substr(first, i - 1);
          start_case_sequence(name);
          finish_case_sequence(3'b000);
        end
        first = i + 1;
      end
    end
  endtask

  // A run cut short by STOP or a core reset delivers a prefix of its groups.
  task automatic abandon_case();
    wait_output_quiet(test_mode ? 1000.0 : 200.0);
    if (received > case_groups)
      report_error($sformatf("%s: %0d groups after the run was cut", case_name, received));
    $display("%s: %s cut after %0d of %0d groups, %0d mismatches", now_text(), case_name, received,
             case_groups, mismatches);
    compare_armed = 1'b0;
  endtask

  // MID-TRAFFIC RESETS
  // The first cycle after a reset must find an ingest beat and out_ready offered.
  task automatic report_traffic_at_release(input string reset_name);
    $display("%s: %s released with %0d record beats taken, beat offered %0d, out_ready %0d", now_text(),
             reset_name, record_taken, in_valid, out_ready);
    if (!in_valid || !out_ready)
      report_error({"bench order: no traffic offered when ", reset_name, " was released"});
  endtask

  task automatic wait_reg_ack();
    int cycles;
    cycles = 0;
    do begin
      @(posedge cfg_clock);
      cycles++;
      if (cycles > 10)
        fatal("no reg_ack after a reset was released");
    end while (reg_ack !== 1'b1);
  endtask

  // Read presented at a core pulse release
  task automatic read_after_core_pulse(input realtime phase_ns, input realtime width_ns, input logic [11:0] address,
                                       output logic [31:0] data);
    @(posedge cfg_clock);
    #(phase_ns);
    rst_core_n = 1'b0;
    core_idle_known = 1'b1;
    #(width_ns);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    rst_core_n = 1'b1;
    wait_reg_ack();
    data = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  // The release falls just ahead of a clk_cfg edge that already carries a register access. out_valid
  // must keep to clk_ras edges throughout, since the core reset reaches the read side through a
  // synchronizer.
  task automatic core_reset_in_traffic(input realtime hold_ns);
    logic [31:0] data;
    logic [31:0] factor;
    @(posedge in_clk);
    #0.2;
    valid_watch = 1'b1;
    rst_core_n = 1'b0;
    core_idle_known = 1'b1;
    repeat (2) @(posedge ras_clock);
    #(DRIVE_DELAY);
    output_idle_required = 1'b1;
    ready_limit = -1;
    register_read(REG_FACTOR, factor);
    if (factor !== case_config[0])
      report_error("FACTOR changed by rst_core_n");
    #(hold_ns);
    @(posedge cfg_clock);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    #(0.7 * cfg_period);
    rst_core_n = 1'b1;
    report_traffic_at_release("rst_core_n");
    wait_reg_ack();
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    valid_watch = 1'b0;
  endtask

  task automatic ras_reset_in_traffic();
    ready_mode = 2;
    repeat (10) @(posedge ras_clock);
    ready_mode = 0;
    repeat (3) @(posedge ras_clock);
    #(0.4 * ras_period);
    rst_ras_n = 1'b0;
    gap_state = 1;
    repeat (6) @(posedge ras_clock);
    @(posedge cfg_clock);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    #(0.6 * cfg_period);
    rst_ras_n = 1'b1;
    report_traffic_at_release("rst_ras_n");
    wait_reg_ack();
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  task automatic cfg_reset_in_traffic();
    logic [31:0] ctrl;
    @(posedge cfg_clock);
    #(0.3 * cfg_period);
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge cfg_clock);
    release_cfg_reset_with_access(REG_CTRL, ctrl);
    report_traffic_at_release("rst_cfg_n");
    if (ctrl !== 32'h0)
      report_error($sformatf("CTRL reads 0x%08h after rst_cfg_n", ctrl));
  endtask

  // SEQUENCE HOST
  // The common steps run in this one process because Verilator copies a task into every caller.
  typedef enum int {STEP_POWER_UP, STEP_LOAD_KERNELS, STEP_START_CASE, STEP_FINISH_CASE, STEP_RUN_CASES,
                    STEP_ROW} step_t;
  bit step_request = 0;
  step_t step_kind = STEP_POWER_UP;
  string step_text = "";
  int step_value = 0;

  initial begin : sequence_host
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_POWER_UP: power_up_sequence(step_value[0]);
        STEP_LOAD_KERNELS: load_kernels_sequence(step_value[3:0]);
        STEP_START_CASE: start_case_sequence(step_text);
        STEP_FINISH_CASE: finish_case_sequence(step_value[2:0]);
        STEP_ROW: run_row_sequence(step_value);
        default: run_cases_sequence(step_text);
      endcase
      step_request = 1'b0;
    end
  end

  task automatic step(input step_t kind, input string text, input int value);
    step_kind = kind;
    step_text = text;
    step_value = value;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  task automatic power_up(input bit rate);
    step(STEP_POWER_UP, "", int'(rate));
  endtask

  task automatic load_kernels(input logic [3:0] sets);
    step(STEP_LOAD_KERNELS, "", int'(sets));
  endtask

  task automatic start_case(input string name);
    step(STEP_START_CASE, name, 0);
  endtask

  task automatic finish_case(input logic [2:0] errors_expected);
    step(STEP_FINISH_CASE, "", int'(errors_expected));
  endtask

  task automatic run_cases(input string names);
    step(STEP_RUN_CASES, names, 0);
  endtask

  task automatic run_row(input int row);
    step(STEP_ROW, "", row);
  endtask

  // TESTS
  task automatic test_workload();
    realtime points_per_cycle;
    deadline_ns = 60000.0;
    power_up(1'b0);
    load_kernels(4'b0001);
    measure_first = 2000;
    measure_last = 12000;
    start_case("workload");
    finish_case(3'b000);
    if (measure_cycles_last <= measure_cycles_first) begin
      report_error("throughput window not reached");
    end else begin
      points_per_cycle = 4.0 * (measure_last - measure_first) / real'(measure_cycles_last - measure_cycles_first);
      $display("FIGURE points_per_cycle %0.4f", points_per_cycle);
      $display("FIGURE steady_start_ns %0.1f", measure_time_first);
      $display("FIGURE steady_end_ns %0.1f", measure_time_last);
      if (points_per_cycle < 3.99)
        report_error($sformatf("throughput %0.4f points per cycle, below 3.99", points_per_cycle));
    end
    $display("FIGURE cycles %0d", case_cycles);
  endtask

  task automatic test_long();
    deadline_ns = 140000.0;
    power_up(1'b0);
    load_kernels(4'b0001);
    run_cases("factor32 factor10");
  endtask

  task automatic test_seams();
    logic [31:0] status;
    deadline_ns = 60000.0;
    power_up(1'b0);
    load_kernels(4'b0011);

    // a run stopped while the writer is in mid-segment; the next selector stream starts with the
    // 17 beats left of a segment (factor2's junk), which the writer must skip up to in_first
    start_case("workload");
    wait (received >= 100);
    command(COMMAND_STOP);
    wait_run_end(1'b0, status);
    abandon_case();
    if (received >= case_groups)
      report_error("workload was not cut by STOP");

    // past_end comes last: its following segment stays offered and must never be taken
    run_cases("factor2 factor3 start0 start1 past_end");
    repeat (500) @(posedge in_clk);
    if (record_taken != BEATS || !in_valid || !in_first || beat_index != BEATS)
      report_error($sformatf("past_end: %0d record beats taken, next segment %s", record_taken,
                             (in_valid && in_first) ? "still offered" : "not offered"));
  endtask

  task automatic test_backpressure();
    deadline_ns = 80000.0;
    power_up(1'b0);
    load_kernels(4'b0001);
    ready_mode = 1;
    ingest_gaps = 1'b1;
    run_cases("factor2 saturate start0");
  endtask

  task automatic test_single_band();
    logic [31:0] status;
    deadline_ns = 60000.0;
    power_up(1'b1);
    load_kernels(4'b1100);

    // register reset while the core runs on clk_sb after one START
    start_case("single_band");
    wait (received >= 50);
    cfg_reset_in_traffic();
    check_register_defaults("after rst_cfg_n");
    read_status(status);
    if (!status[STATUS_CLOCK])
      report_error("rst_cfg_n changed the clk_core source");
    finish_case(3'b000);

    // start, stop, start leaves the STOP toggle set for the next register reset
    start_case("single_band0");
    wait (received >= 300);
    command(COMMAND_STOP);
    wait_run_end(1'b0, status);
    abandon_case();
    if (received >= case_groups)
      report_error("single_band0 was not cut by STOP");
    start_case("single_band");
    wait (received >= 50);
    cfg_reset_in_traffic();
    read_status(status);
    if (!status[STATUS_CLOCK])
      report_error("rst_cfg_n changed the clk_core source");
    finish_case(3'b000);
  endtask

  task automatic fresh_run_after_core_reset(input string name);
    logic [31:0] status;
    repeat (400) @(posedge cfg_clock);
    read_status(status);
    if (status[7:0] !== 8'h0 || status[15:8] !== 8'h0)
      report_error($sformatf("STATUS 0x%08h after rst_core_n", status));
    abandon_case();
    output_idle_required = 1'b0;
    run_cases(name);
  endtask

  // The CLEAR before each pass leaves a command toggle at 1. The register reset returns the toggles
  // to 0 while the stopped core still holds its copies of them, and BUSY must not come back from those.
  task automatic cfg_reset_inside_core_reset(input realtime offset_ns);
    logic [31:0] status;
    logic [31:0] points;
    command(COMMAND_CLEAR);
    @(posedge cfg_clock);
    #(0.3 * cfg_period);
    rst_core_n = 1'b0;
    #1.0;
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge cfg_clock);
    release_cfg_reset_with_access(REG_STATUS, status);
    if (status !== 32'h0)
      report_error($sformatf("STATUS 0x%08h in the first access after rst_cfg_n inside rst_core_n", status));

    @(posedge cfg_clock);
    #(offset_ns);
    rst_core_n = 1'b1;
    for (int poll = 0; poll < 12; poll++) begin
      read_status(status);
      if (status !== 32'h0)
        report_error($sformatf("STATUS 0x%08h after rst_cfg_n inside rst_core_n, core released %0.2f ns after clk_cfg",
                               status, offset_ns));
    end
    register_write(REG_POINTS, 32'd7);
    register_read(REG_POINTS, points);
    if (points !== 32'd7)
      report_error($sformatf("POINTS write refused after rst_cfg_n inside rst_core_n, reads %0d", points));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] dropped;
    logic [31:0] dropped_after;
    deadline_ns = 80000.0;
    power_up(1'b0);
    load_kernels(4'b0001);

    // core reset in mid-traffic, then a fresh run
    start_case("factor2");
    wait (received >= 100);
    core_reset_in_traffic(20.0);
    fresh_run_after_core_reset("factor2");

    // core reset with the FIFO full and its write pointer at 5 mod 16: the groups taken since the
    // FIFO was emptied are brought to 5 mod 16, then the core-side stage refills it behind the held out_ready
    ready_limit = (21 - taken_since_reset % 16) % 16;
    if (ready_limit == 0)
      ready_limit = 16;
    start_case("factor2");
    wait (received >= ready_limit);
    repeat (300) @(posedge in_clk);
    if (received != ready_limit || taken_since_reset % 16 != 5 || !out_valid)
      report_error($sformatf("FIFO not held full before the core reset: %0d groups taken, out_valid %0d",
                             taken_since_reset, out_valid));
    $display("%s: core reset with the FIFO full after %0d groups taken", now_text(), taken_since_reset);
    core_reset_in_traffic(20.0);
    fresh_run_after_core_reset("start0");

    // rasterizer reset in mid-traffic, leaving one gap that DROPPED counts
    start_case("factor2");
    wait (received >= 150);
    ras_reset_in_traffic();
    finish_case(3'b000);
    register_read(REG_DROPPED, dropped);
    $display("%s: rst_ras_n lost %0d groups, DROPPED %0d", now_text(), gap_size, dropped);
    if (gap_size < 1)
      report_error("no group lost by rst_ras_n although the FIFO held groups");
    if (dropped !== 32'(4 * gap_size))
      report_error($sformatf("DROPPED %0d for a gap of %0d groups", dropped, gap_size));

    // DROPPED is core state, so a register reset leaves it, and the first access after the reset reads it
    @(posedge cfg_clock);
    #(0.3 * cfg_period);
    rst_cfg_n = 1'b0;
    repeat (3) @(posedge cfg_clock);
    release_cfg_reset_with_access(REG_DROPPED, dropped_after);
    if (dropped_after !== dropped)
      report_error($sformatf("DROPPED reads %0d after rst_cfg_n, %0d before", dropped_after, dropped));

    // a START issued while the core is in reset is dropped at once, so BUSY stays 0 in the reads after
    // it. The write itself starts on the second clk_cfg edge after the assertion.
    load_case("start0");
    program_case();
    start_feed(100000, 0, 1);
    @(posedge in_clk);
    #0.2;
    rst_core_n = 1'b0;
    busy_watch = 1'b1;
    register_write(REG_COMMAND, COMMAND_START);
    read_status(status);
    if (status[STATUS_BUSY] || status[STATUS_RUNNING] || status[STATUS_ERR_ACCESS])
      report_error($sformatf("START written while the core is in reset: STATUS 0x%08h", status));
    #10.3;
    rst_core_n = 1'b1;
    wait_not_busy(status);
    repeat (100) @(posedge cfg_clock);
    read_status(status);
    if (status[STATUS_RUNNING] || status[STATUS_BUSY])
      report_error($sformatf("START issued in reset was not dropped, STATUS 0x%08h", status));
    busy_watch = 1'b0;
    run_cases("start0");

    // register reset inside a core reset, each pass with the core released 0.1 ns later
    for (int pass = 0; pass < 40; pass++)
      cfg_reset_inside_core_reset(0.1 * pass);
    run_cases("start0");
  endtask

  int stop_delay = 0;
  int stop_outcomes [3] = '{0, 0, 0};

  // The SWITCH is taken on the next clk_cfg edge. After that edge clk_bi stops low or high after
  // delay of its cycles, or rst_cfg_n is pulsed for 0.5 ns after delay ns.
  localparam int EVENT_STOP_LOW = 0;
  localparam int EVENT_STOP_HIGH = 1;
  localparam int EVENT_CFG_RESET = 2;
  int switch_event = EVENT_STOP_LOW;

  task automatic present_switch_with_event(input int kind, input int delay);
    switch_event = kind;
    stop_delay = delay;
    @(posedge cfg_clock);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_COMMAND;
    reg_wdata = COMMAND_SWITCH;
    @(posedge cfg_clock);
    fork
      begin
        if (switch_event == EVENT_CFG_RESET) begin
          #(stop_delay);
          rst_cfg_n = 1'b0;
          #0.5;
          rst_cfg_n = 1'b1;
        end else begin
          repeat (stop_delay)
            @(posedge clk_bi);
          bi_stop_high = (switch_event == EVENT_STOP_HIGH);
          bi_enable = 1'b0;
        end
      end
    join_none
    wait_reg_ack();
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  // Whatever the moment clk_bi stops, the core must end on clk_sb. Either the switch completes, with
  // clk_bi held and SILENT set if it stopped before its gate had shut, or a core reset drops a SWITCH
  // still waiting. While clk_bi stays stopped, the clk_sb side holds it again after that reset.
  task automatic switch_with_stopping_source(input int delay);
    logic [31:0] status;
    bit held;
    bi_enable = 1'b1;
    switch_rate(1'b0);
    register_write(REG_CTRL, 32'h1);
    present_switch_with_event(EVENT_STOP_LOW, delay);
    #300;
    read_status(status);
    held = !(status[STATUS_CLOCK] && !status[STATUS_BUSY] && !status[STATUS_SILENT]);
    if (!held) begin
      stop_outcomes[0]++;
    end else begin
      if (status[STATUS_SILENT])
        stop_outcomes[2]++;
      else if (status[STATUS_BUSY])
        stop_outcomes[1]++;
      else
        report_error($sformatf("clk_bi stopped %0d cycles after SWITCH: STATUS 0x%08h", delay, status));
      @(posedge cfg_clock);
      #1.3;
      rst_core_n = 1'b0;
      #10.3;
      rst_core_n = 1'b1;
      wait_clock_status(1'b1);
    end
    read_status(status);
    if (status[STATUS_SILENT] !== held || status[STATUS_ERR_REJECTED] || status[STATUS_ERR_ACCESS])
      report_error($sformatf("clk_bi stopped %0d cycles after SWITCH: STATUS 0x%08h at the end", delay, status));
  endtask

  task automatic present_rate_write(input bit rate);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_CTRL;
    reg_wdata = {31'h0, rate};
    wait_reg_ack();
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  task automatic expect_one_source(input string what);
    logic [31:0] status;
    logic [31:0] settled;
    repeat (30) @(posedge cfg_clock);
    read_status(status);
    repeat (30) @(posedge cfg_clock);
    read_status(settled);
    if ((status[7:0] & ~8'(1 << STATUS_CLOCK)) !== 8'h0 || settled !== status)
      report_error($sformatf("%s: STATUS 0x%08h, then 0x%08h", what, status, settled));
  endtask

  // Each source side still follows CTRL.RATE for its first cycles after a core reset, so a write
  // in the first access after the release can move clk_core for a few cycles. The pulse check must
  // hold throughout, and the core must then stay on one source.
  task automatic rewrite_rate_after_core_reset(input bit restart_rate, input realtime offset_ns);
    register_write(REG_CTRL, {31'h0, restart_rate});
    @(posedge cfg_clock);
    #(0.3 + offset_ns);
    rst_core_n = 1'b0;
    #10.0;
    rst_core_n = 1'b1;

    @(posedge cfg_clock);
    #(DRIVE_DELAY);
    present_rate_write(!restart_rate);
    expect_one_source($sformatf("CTRL.RATE %0d written after a core reset on rate %0d (release %0.1f ns late)",
                                !restart_rate, restart_rate, offset_ns));
  endtask

  // The write is presented while the core is held in reset and taken lead_ns after the release.
  task automatic rewrite_rate_at_release(input bit restart_rate, input realtime lead_ns);
    register_write(REG_CTRL, {31'h0, restart_rate});
    @(posedge cfg_clock);
    #0.3;
    rst_core_n = 1'b0;
    repeat (2) @(posedge cfg_clock);
    fork
      begin
        #(2.0 * cfg_period - lead_ns);
        rst_core_n = 1'b1;
      end
    join_none

    #(cfg_period + DRIVE_DELAY);
    present_rate_write(!restart_rate);
    expect_one_source($sformatf("CTRL.RATE %0d taken %0.2f ns after a core reset on rate %0d",
                                !restart_rate, lead_ns, restart_rate));
  endtask

  task automatic test_switch();
    logic [31:0] status;
    deadline_ns = 2000000.0;
    power_up(1'b0);
    load_kernels(4'b1101);
    run_cases("start0 single_band0 start1");

    // silent clk_bi, so the switch command waits until a core reset restarts on clk_sb
    bi_enable = 1'b0;
    #5;
    register_write(REG_CTRL, 32'h1);
    register_write(REG_COMMAND, COMMAND_SWITCH);
    repeat (20)
      read_status(status);
    if (!status[STATUS_BUSY])
      report_error("SWITCH with a silent clk_bi did not stay BUSY");
    @(posedge cfg_clock);
    #1.3;
    rst_core_n = 1'b0;
    #20.3;
    rst_core_n = 1'b1;
    wait_clock_status(1'b1);
    read_status(status);
    if (status[STATUS_RUNNING] || status[STATUS_ERR_REJECTED])
      report_error($sformatf("STATUS 0x%08h after leaving the silent source", status));
    run_cases("single_band");

    // with both sources running, each core reset restarts on the source that CTRL.RATE names and stays there
    bi_enable = 1'b1;
    for (int i = 0; i < 8; i++) begin
      register_write(REG_CTRL, {31'h0, !i[0]});
      @(posedge cfg_clock);
      #(1.3 + 0.29 * i);
      rst_core_n = 1'b0;
      #(10.3 + 0.37 * i);
      rst_core_n = 1'b1;
      wait_clock_status(!i[0]);
      repeat (50)
        @(posedge cfg_clock);
      read_status(status);
      if (status[STATUS_CLOCK] !== !i[0] || status[STATUS_BUSY] || status[STATUS_SILENT])
        report_error($sformatf("core reset %0d with RATE %0d: STATUS 0x%08h", i, !i[0], status));
    end

    // CTRL.RATE = 0 written right after a core reset on clk_sb, the release 0.1 ns later each pass
    for (int pass = 0; pass < 40; pass++)
      rewrite_rate_after_core_reset(1'b1, 0.1 * pass);

    // The same write taken 3.2 to 4.4 ns after the release, around the moment the core leaves reset.
    // clk_cfg is slipped 50 ps before each pass, because its period is exactly four clk_sb periods
    // and the two would otherwise keep one phase.
    for (int pass = 0; pass < 40; pass++) begin
      cfg_slip = 0.05;
      rewrite_rate_at_release(1'b1, 3.2 + 0.03 * pass);
    end
    register_write(REG_CTRL, 32'h0);

    // clk_bi stops at every point around a SWITCH to clk_sb
    for (int delay = 0; delay <= 14; delay++)
      switch_with_stopping_source(delay);
    $display("%s: clk_bi stopped around a SWITCH: %0d switched, %0d waiting, %0d silent", now_text(),
             stop_outcomes[0], stop_outcomes[1], stop_outcomes[2]);
    bi_enable = 1'b1;
    run_cases("start1");

    // stopped high at every point, then core resets in a high phase
    run_row(ROW_STOPPED_HIGH);
    run_row(ROW_RESET_HIGH);
    run_cases("start1");
  endtask

  // The same write after a core reset on clk_bi.
  task automatic test_switch_rewrite();
    deadline_ns = 60000.0;
    power_up(1'b0);
    load_kernels(4'b0001);
    for (int pass = 0; pass < 40; pass++)
      rewrite_rate_after_core_reset(1'b0, 0.1 * pass);
    register_write(REG_CTRL, 32'h0);
    run_cases("start0");
  endtask

  // The same write on clk_sb taken 0.2 to 2.2 ns after the release, before either side of the switch
  // holds its rate.
  task automatic test_switch_release();
    deadline_ns = 2000000.0;
    power_up(1'b0);
    load_kernels(4'b0101);
    for (int pass = 0; pass < 40; pass++) begin
      cfg_slip = 0.05;
      rewrite_rate_at_release(1'b1, 0.2 + 0.05 * pass);
    end
    register_write(REG_CTRL, 32'h0);
    run_cases("start0");

    // clk_sb restarted after one edge of its reset synchronizer (also run alone as restart_after_reset_edge)
    for (int step = 0; step < 8; step++)
      restart_after_reset_edges(1, 0.1 * step);
    run_cases("start0");

    // stopped low at every point
    run_row(ROW_RESTART);
    run_cases("start0");
  endtask

  // A source that stops high with its gate open is left by writing CTRL.RATE and pulsing rst_core_n.
  // On release 1.0 its gate still held the gated clock high, and when the source started again that
  // clock fell while the other gate was open, so the low pulse of clk_core ended at the next rising
  // edge of the other source.
  int errors_before = 0;

  task automatic leave_source_stopped_high(input bit rate, input realtime phase_ns);
    switch_rate(rate);
    if (rate) begin
      sb_stop_high = 1'b1;
      sb_enable = 1'b0;
    end else begin
      bi_stop_high = 1'b1;
      bi_enable = 1'b0;
    end
    #20;
    register_write(REG_CTRL, {31'h0, !rate});
    @(posedge cfg_clock);
    #1.3;
    rst_core_n = 1'b0;
    #10.3;
    rst_core_n = 1'b1;
    #200;

    // start again phase_ns after a falling edge of the other source
    if (rate)
      @(negedge clk_bi);
    else
      @(negedge clk_sb);
    #(phase_ns);
    $display("%s: clk_%s starts again, %0.0f ps into the low phase of the other source", now_text(),
             rate ? "sb" : "bi", 1000.0 * phase_ns);
    bi_enable = 1'b1;
    sb_enable = 1'b1;
    wait_clock_status(!rate);
  endtask

  // The same happens without a reset when clk_bi stops high on the edge that closes its enable
  // during a SWITCH to clk_sb. The clk_sb side sees the enable closed and opens.
  task automatic switch_with_source_stopped_high(input int delay);
    switch_rate(1'b0);
    register_write(REG_CTRL, 32'h1);
    present_switch_with_event(EVENT_STOP_HIGH, delay);
    #200;
    @(negedge clk_sb);
    #0.3;
    bi_enable = 1'b1;
    wait_clock_status(1'b1);
  endtask

  // A register reset that begins and ends while clk_core is stopped must not make a command. Here
  // the core has taken a START and a SWITCH before, so a command taken from the reset starts a run
  // or moves the clock.
  task automatic expect_no_command_from_reset(input bit rate, input string what);
    logic [31:0] status;
    repeat (30)
      @(posedge cfg_clock);
    read_status(status);
    if (status[STATUS_RUNNING] || status[STATUS_CLOCK] !== rate) begin
      report_error($sformatf("register reset %s: STATUS 0x%08h", what, status));
      $display("%s: register reset %s: STATUS 0x%08h", now_text(), what, status);
      @(posedge cfg_clock);
      #1.3;
      rst_core_n = 1'b0;
      #10.3;
      rst_core_n = 1'b1;
      core_idle_known = 1'b1;
      wait_clock_status(1'b0);
    end
  endtask

  task automatic test_cfg_reset_stopped_clock();
    deadline_ns = 60000.0;
    power_up(1'b0);
    load_kernels(4'b1101);
    run_cases("start0");

    // inside the gap of a SWITCH from clk_sb to clk_bi
    switch_rate(1'b1);
    register_write(REG_CTRL, 32'h0);
    present_switch_with_event(EVENT_CFG_RESET, 7);
    expect_no_command_from_reset(1'b0, "7 ns after a SWITCH to clk_bi was taken");

    // while clk_sb is silent
    run_cases("start0");
    switch_rate(1'b1);
    sb_enable = 1'b0;
    #20;
    @(posedge cfg_clock);
    #1.3;
    rst_cfg_n = 1'b0;
    repeat (3)
      @(posedge cfg_clock);
    #1.3;
    rst_cfg_n = 1'b1;
    repeat (4)
      @(posedge cfg_clock);
    sb_enable = 1'b1;
    expect_no_command_from_reset(1'b1, "while clk_sb was silent");
    run_cases("single_band0");
  endtask

  // clk_sb stops a given number of rising edges after the core reset is released, and a CTRL.RATE
  // write while the core is still in reset opens clk_bi. After one edge the clk_sb side leaves reset
  // on the first edge of the restart, with the other side's enable and want still stale in its
  // synchronizers, and opened its gate for one cycle beside the clk_bi gate until 35e9dbd. SILENT is
  // judged by the stopped-source sweep, which sees whether a hold came before the restart.
  task automatic restart_after_reset_edges(input int edges, input realtime phase_ns);
    logic [31:0] status;
    register_write(REG_CTRL, 32'h1);
    @(posedge cfg_clock);
    #1.3;
    rst_core_n = 1'b0;
    #10.3;
    rst_core_n = 1'b1;
    repeat (edges)
      @(posedge clk_sb);
    sb_enable = 1'b0;
    #20;
    register_write(REG_CTRL, 32'h0);
    #200;

    @(posedge clk_bi);
    #(phase_ns);
    errors_before = errors;
    sb_enable = 1'b1;
    wait_clock_status(1'b0);
    repeat (20)
      @(posedge cfg_clock);
    read_status(status);
    if (status[STATUS_CLOCK] || status[STATUS_BUSY])
      report_error($sformatf("clk_sb stopped after %0d reset edges and started again %0.0f ps after a clk_bi edge: STATUS 0x%08h",
                             edges, 1000.0 * phase_ns, status));
    if (errors != errors_before)
      $display("%s: clk_sb stopped after %0d reset edges and started again %0.0f ps after a clk_bi edge", now_text(),
               edges, 1000.0 * phase_ns);
  endtask

  task automatic test_restart_after_reset_edge();
    deadline_ns = 60000.0;
    power_up(1'b0);
    load_kernels(4'b0001);
    for (int step = 0; step < 8; step++)
      restart_after_reset_edges(1, 0.1 * step);
    run_cases("start0");
  endtask

  // STOPPED SOURCES
  // A pass stops one source, high or low, and starts it again with its first new rising edge at a
  // chosen time. The stop points are:
  // - POINT_SWITCH, count edges of the source after the clk_cfg edge that takes a SWITCH away from it;
  // - POINT_RESET, with its gate open, before a core reset with CTRL.RATE naming the other source;
  // - POINT_RELEASE, count edges after a core reset release that selects it, with CTRL.RATE naming
  //   the other source 20 ns later.
  // The restart counts from the stopped source's last rising edge, and for POINT_RESET from the
  // release of rst_core_n.
  localparam int POINT_SWITCH = 0;
  localparam int POINT_RESET = 1;
  localparam int POINT_RELEASE = 2;
  localparam real HOLD_FIRST = 19.0;    // edges of the watching source after the last rising edge
  localparam real HOLD_LAST = 21.0;
  localparam real WINDOW_FIRST = 14.0;
  localparam real WINDOW_LAST = 21.0;
  localparam real RESET_LAG = 3.0;      // watching side's reset synchronizer and request
  localparam real WRITE_LAG = 4.0;      // CTRL.RATE synchronizer and request
  localparam int SWITCH_TAKEN = 4;      // source edges after the clk_cfg edge by which the core has taken a SWITCH
  localparam int SWITCH_EARLIEST = 3;   // and before which the select cannot have changed
  localparam realtime RESTART_STEP = 0.05;

  int stopped_passes = 0;
  int stopped_holds = 0;
  int stopped_gate_open = 0;
  int stopped_gate_late = 0;            // of those, seen open only at the restart
  int hold_at_count [15];

  task automatic stop_source(input bit rate, input bit high);
    if (rate) begin
      sb_stop_high = high;
      sb_enable = 1'b0;
    end else begin
      bi_stop_high = high;
      bi_enable = 1'b0;
    end
  endtask

  task automatic wait_source_edges(input bit rate, input int count);
    repeat (count) begin
      if (rate)
        @(posedge clk_sb);
      else
        @(posedge clk_bi);
    end
  endtask

  // A source stopped high first falls, so its enable goes back one low phase before the rise.
  task automatic restart_source(input bit rate, input realtime first_rise);
    realtime enable_time;
    enable_time = first_rise;
    if (rate ? sb_stop_high : bi_stop_high)
      enable_time = first_rise - (source_period(rate) - high_time(source_period(rate)));
    if (enable_time > $realtime)
      #(enable_time - $realtime);
    if (rate)
      sb_enable = 1'b1;
    else
      bi_enable = 1'b1;
  endtask

  function automatic bit gate_seen_open(bit rate, realtime last_edge);
    return core_from[rate] && in_clk_rise - last_edge < SAME_TIME && last_edge - in_clk_rise < SAME_TIME;
  endfunction

  task automatic poll_clock(input bit rate, input string what, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((status[STATUS_CLOCK] !== rate || status[STATUS_BUSY]) && polls < 30);
    if (status[STATUS_CLOCK] !== rate || status[STATUS_BUSY])
      report_error($sformatf("%s: clk_core not on %s, STATUS 0x%08h", what, source_name(rate), status));
  endtask

  task automatic pulse_core_reset();
    @(posedge cfg_clock);
    #1.3;
    rst_core_n = 1'b0;
    #10.3;
    rst_core_n = 1'b1;
  endtask

  // Leaves a pass with both sources running, clk_core on rate and CTRL.RATE naming it.
  task automatic return_to_source(input bit rate, input bit by_reset, input string what);
    logic [31:0] status;
    while (!source_running[rate])
      @(source_changed);
    register_write(REG_CTRL, {31'h0, rate});
    if (by_reset)
      pulse_core_reset();
    else
      register_write(REG_COMMAND, COMMAND_SWITCH);
    poll_clock(rate, {what, by_reset ? ", core reset back" : ", SWITCH back"}, status);
    if (status[STATUS_SILENT])
      report_error($sformatf("%s: SILENT still set after the %s back, STATUS 0x%08h", what,
                             by_reset ? "core reset" : "SWITCH", status));
  endtask

  task automatic stopped_pass(input int point, input bit rate, input bit high, input int count,
                              input realtime restart_ns, input bit leave_by_reset, input bit run_case);
    bit other;
    realtime period;
    realtime last_edge;
    realtime released;
    realtime written;
    realtime restart_time;
    realtime opened;
    realtime hold_late;
    realtime settle_time;
    bit gate_open;
    bit asked;
    bit unasked;
    bit hold_seen;
    bit switched;
    bit in_time;
    bit in_window;
    logic [31:0] status;
    string place;
    string what;

    other = !rate;
    period = source_period(other);
    error_row = high ? ROW_STOPPED_HIGH : ROW_RESTART;
    case (point)
      POINT_SWITCH: place = $sformatf("%0d edges after the SWITCH", count);
      POINT_RESET: place = "before a core reset";
      default: place = $sformatf("%0d edges after a core reset release", count);
    endcase
    what = $sformatf("%s stopped %s %s, restart at %0.3f ns", source_name(rate), phase_name(high), place,
                     restart_ns);
    pass_text = what;
    watch_from = $realtime;
    core_first_rise = '{-1.0, -1.0};
    core_forced_fall = '{-1.0, -1.0};
    window_source = rate;
    window_taken = 1'b0;
    window_pass = 1'b0;
    window_if_open = 1'b0;
    window_credited = 1'b0;
    window_span = (WINDOW_LAST - WINDOW_FIRST) * period;
    released = -1.0;
    written = -1.0;
    asked = 1'b1;
    unasked = 1'b0;

    case (point)
      POINT_SWITCH: begin
        register_write(REG_CTRL, {31'h0, other});
        @(posedge cfg_clock);
        #(DRIVE_DELAY);
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = REG_COMMAND;
        reg_wdata = COMMAND_SWITCH;
        @(posedge cfg_clock);
        fork
          begin
            wait_source_edges(rate, count);
            stop_source(rate, high);
          end
        join_none
        wait_reg_ack();
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        while (source_running[rate])
          @(source_changed);
        #0.001;
        last_edge = source_rise[rate];
        gate_open = gate_seen_open(rate, last_edge);
        asked = count >= SWITCH_TAKEN;
        // a source stopped high rises once more as it stops
        unasked = count + int'(high) < SWITCH_EARLIEST;
        restart_time = last_edge + restart_ns;
        hold_late = last_edge + (HOLD_LAST + 2.0) * period;
        in_window = restart_time > last_edge + WINDOW_FIRST * period - SAME_TIME &&
                    restart_time < last_edge + WINDOW_LAST * period + SAME_TIME;
        window_restart = restart_time;
        window_pass = gate_open && in_window && !unasked;
        window_if_open = !high && in_window && !unasked;
        if (window_pass)
          window_restarts++;
        fork
          restart_source(rate, restart_time);
        join_none
      end
      POINT_RESET: begin
        wait_source_edges(rate, 3);
        stop_source(rate, high);
        while (source_running[rate])
          @(source_changed);
        #0.001;
        last_edge = source_rise[rate];
        gate_open = gate_seen_open(rate, last_edge);
        register_write(REG_CTRL, {31'h0, other});
        @(posedge cfg_clock);
        #1.3;
        rst_core_n = 1'b0;
        released = $realtime + 10.3;
        restart_time = released + restart_ns;
        hold_late = released + (HOLD_LAST + 2.0 + RESET_LAG) * period;
        window_restart = restart_time;
        window_pass = gate_open;
        window_if_open = !high;
        fork
          restart_source(rate, restart_time);
        join_none
        #10.3;
        rst_core_n = 1'b1;
      end
      default: begin
        pulse_core_reset();
        released = $realtime;
        wait_source_edges(rate, count);
        stop_source(rate, high);
        while (source_running[rate])
          @(source_changed);
        #0.001;
        last_edge = source_rise[rate];
        gate_open = gate_seen_open(rate, last_edge) && in_clk_rise > released;
        asked = 1'b0;
        restart_time = last_edge + restart_ns;
        window_restart = restart_time;
        window_pass = gate_open;
        window_if_open = !high;
        fork
          restart_source(rate, restart_time);
        join_none
        #20;
        register_write(REG_CTRL, {31'h0, other});
        written = rate_taken;
        hold_late = written + (HOLD_LAST + 2.0 + WRITE_LAG) * period;
      end
    endcase
    if (gate_open)
      stopped_gate_open++;

    // The hold must come when stated, and a switch that was asked for must complete.
    settle_time = restart_time + 12.0 * source_period(rate);
    if (settle_time < hold_late + 4.0 * period)
      settle_time = hold_late + 4.0 * period;
    #(settle_time - $realtime);
    if (window_credited) begin
      stopped_gate_open++;
      stopped_gate_late++;
      if (point == POINT_SWITCH)
        window_restarts++;
    end
    opened = core_first_rise[other];
    switched = point == POINT_SWITCH && opened >= 0.0 && opened <= last_edge + 6.0 * period;
    hold_seen = !switched && !unasked && opened >= 0.0 && opened < restart_time && opened > last_edge;
    case (point)
      POINT_SWITCH: in_time = restart_time < last_edge + WINDOW_FIRST * period - SAME_TIME;
      POINT_RESET: in_time = restart_time < released + WINDOW_FIRST * period - SAME_TIME;
      default: in_time = restart_time < written - 3.0 * period;
    endcase
    if (hold_seen) begin
      stopped_holds++;
      if (point == POINT_SWITCH)
        hold_at_count[count]++;
      if (opened < last_edge + HOLD_FIRST * period - SAME_TIME || opened > hold_late + SAME_TIME)
        report_error($sformatf("%s: %s gate opened %0.2f cycles after the last edge of %s", what,
                               source_name(other), (opened - last_edge) / period, source_name(rate)));
      if (point == POINT_SWITCH && core_forced_fall[rate] >= 0.0 &&
          (core_forced_fall[rate] < last_edge + (HOLD_FIRST - 1.0) * period - SAME_TIME ||
           core_forced_fall[rate] > last_edge + HOLD_LAST * period + SAME_TIME))
        report_error($sformatf("%s: hold raised %0.2f cycles of %s after the last edge of %s", what,
                               (core_forced_fall[rate] - last_edge) / period, source_name(other), source_name(rate)));
    end else if (asked && restart_time > hold_late + period && (opened < 0.0 || opened > restart_time)) begin
      report_error($sformatf("%s: the switch to %s did not complete while %s was stopped", what,
                             source_name(other), source_name(rate)));
    end else if (unasked && opened >= 0.0 && opened < restart_time) begin
      report_error($sformatf("%s: %s gate opened while %s was stopped, before the core could take the SWITCH",
                             what, source_name(other), source_name(rate)));
    end
    if (high && gate_open && core_forced_fall[rate] < 0.0 && hold_seen)
      report_error($sformatf("%s: clk_core did not fall at the hold", what));

    // STATUS, then the case on the new source, then back
    // SILENT must follow a hold that clk_core showed, and stay low when the restart came in time. A
    // hold after the restart, which clk_core cannot show, still opens the new gate by hold_late. A
    // source that stopped before the core could take the SWITCH stopped with nothing asking for the
    // other source, so its restart must be treated as running and no hold or window applies.
    poll_clock((point == POINT_RELEASE && opened < 0.0) ? rate : other, what, status);
    if (hold_seen && status[STATUS_SILENT] !== 1'b1)
      report_error($sformatf("%s: SILENT low although %s opened while %s was stopped, STATUS 0x%08h", what,
                             source_name(other), source_name(rate), status));
    if (!unasked && (switched || in_time) && status[STATUS_SILENT] !== 1'b0)
      report_error($sformatf("%s: SILENT set although %s, STATUS 0x%08h", what,
                             switched ? "the switch had completed" : "the restart came in time", status));
    if (unasked && status[STATUS_SILENT] !== 1'b0)
      report_error($sformatf("%s: %s held after it ran again, though the core could not take the SWITCH %s",
                             what, source_name(rate), $sformatf("while it was stopped, STATUS 0x%08h", status)));
    if (!hold_seen && !unasked && status[STATUS_SILENT] === 1'b1 && opened > hold_late + SAME_TIME)
      report_error($sformatf("%s: %s held, but the %s gate opened %0.2f cycles after its last edge", what,
                             source_name(rate), source_name(other), (opened - last_edge) / period));
    if (run_case && hold_seen && status[STATUS_CLOCK] === other && status[STATUS_SILENT]) begin
      run_cases_sequence(other ? "single_band0" : "start0");
      read_status(status);
      if (!status[STATUS_SILENT] || status[STATUS_CLOCK] !== other)
        report_error($sformatf("%s: STATUS 0x%08h after a case on the holding source", what, status));
    end
    return_to_source(rate, leave_by_reset || status[STATUS_CLOCK] === rate, what);
    stopped_passes++;
    window_pass = 1'b0;
    window_if_open = 1'b0;
    watch_from = 1.0e9;
    error_row = ROW_NONE;
  endtask

  // One restart over a full period of the watching source, in steps of RESTART_STEP, from start_ns.
  function automatic int period_steps(bit rate);
    return int'($ceil(source_period(!rate) / RESTART_STEP));
  endfunction

  // Passes are planned in a queue and run from one call, because Verilator copies a task into every
  // caller. The dense part is planned once the SWITCH passes have shown which stop point held the
  // gate open.
  typedef struct {
    int point;                          // -1 plans the rest
    int count;
    realtime restart_ns;
    bit by_reset;
    bit with_case;
  } pass_t;

  function automatic pass_t plan_pass(int point, int count, realtime restart_ns, bit by_reset, bit with_case);
    pass_t plan;
    plan.point = point;
    plan.count = count;
    plan.restart_ns = restart_ns;
    plan.by_reset = by_reset;
    plan.with_case = with_case;
    return plan;
  endfunction

  function automatic void plan_switch_states(bit rate, ref pass_t plan [$]);
    realtime period;
    realtime start;
    int steps;
    period = source_period(!rate);
    steps = period_steps(rate);
    foreach (hold_at_count[count])
      hold_at_count[count] = 0;
    for (int count = 0; count < 15; count++)
      for (int place = 0; place < 4; place++) begin
        start = (place == 0) ? 8.0 : (place == 1) ? 16.5 : (place == 2) ? 19.5 : 30.0;
        plan.push_back(plan_pass(POINT_SWITCH, count, start * period + RESTART_STEP * ((4 * count + place) % steps),
                                 place[0], 1'b0));
      end
    plan.push_back(plan_pass(-1, 0, 0.0, 1'b0, 1'b0));
  endfunction

  function automatic void plan_rest(bit rate, ref pass_t plan [$]);
    realtime period;
    realtime start;
    int steps;
    int dense_count;
    period = source_period(!rate);
    steps = period_steps(rate);

    // the window and beyond, at the stop point that held the gate open most often
    dense_count = SWITCH_TAKEN;
    foreach (hold_at_count[count])
      if (hold_at_count[count] > hold_at_count[dense_count])
        dense_count = count;
    $display("%s: %s stopped %0d edges after the SWITCH for the dense sweep", now_text(), source_name(rate),
             dense_count);
    for (int step = 0; 15.0 * period + RESTART_STEP * step < 23.0 * period; step++)
      plan.push_back(plan_pass(POINT_SWITCH, dense_count, 15.0 * period + RESTART_STEP * step, step[0], step % 48 == 0));

    // core reset that selects the other source, restarts from inside the reset to well after the hold
    for (int place = 0; place < 3; place++)
      for (int step = 0; step < steps; step++)
        plan.push_back(plan_pass(POINT_RESET, 0, (17.0 + 3.0 * place) * period + RESTART_STEP * step, step[0],
                                 step == 0));
    plan.push_back(plan_pass(POINT_RESET, 0, -5.0, 1'b0, 1'b0));
    plan.push_back(plan_pass(POINT_RESET, 0, 10.0 * period, 1'b1, 1'b0));
    plan.push_back(plan_pass(POINT_RESET, 0, 40.0 * period, 1'b0, 1'b1));

    // 0 to 8 edges after a core reset release
    for (int count = 0; count <= 8; count++)
      for (int place = 0; place < 5; place++) begin
        start = (place == 0) ? 10.0 : (place == 1) ? 40.0 : (place == 2) ? 48.0 : (place == 3) ? 56.0 : 120.0;
        plan.push_back(plan_pass(POINT_RELEASE, count, start * period + RESTART_STEP * ((5 * count + place) % steps),
                                 1'b1, 1'b0));
      end
  endfunction

  task automatic stopped_sweep(input bit high);
    pass_t plan [$];
    int next;
    for (int rate = 0; rate < 2; rate++) begin
      register_write(REG_CTRL, rate);
      pulse_core_reset();
      wait_clock_status(rate);
      plan.delete();
      plan_switch_states(rate, plan);
      next = 0;
      while (next < plan.size()) begin
        if (plan[next].point < 0)
          plan_rest(rate, plan);
        else
          stopped_pass(plan[next].point, rate, high, plan[next].count, plan[next].restart_ns, plan[next].by_reset,
                       plan[next].with_case);
        next++;
      end
    end
    $display("%s: stopped %s: %0d passes, %0d with the gate open at the stop (%0d seen at the restart), %0d holds, %0d restarts in the stated window, %0d pulses cut there",
             now_text(), phase_name(high), stopped_passes, stopped_gate_open, stopped_gate_late, stopped_holds,
             window_restarts, window_pulses);
    $display("%s: stopped %s: %0d errors, %0d short pulses, %0d with both gates open, %0d running high phases cut",
             now_text(), phase_name(high), row_errors[high ? ROW_STOPPED_HIGH : ROW_RESTART], short_pulses, overlaps,
             running_cuts);
  endtask

  // CORE RESET IN A HIGH PHASE
  // The running source's gate must close only at its next low phase, one rising edge at most after
  // rst_core_n falls.
  task automatic reset_in_high_phase(input bit rate, input bit next_rate, input realtime offset_ns,
                                     input realtime length_ns);
    logic [31:0] status;
    longint cycles;
    string what;
    error_row = ROW_RESET_HIGH;
    what = $sformatf("core reset %0.0f ps into a high phase of %s, %0.1f ns long", 1000.0 * offset_ns,
                     source_name(rate), length_ns);
    register_write(REG_CTRL, {31'h0, next_rate});
    wait_source_edges(rate, 1);
    #(offset_ns);
    rst_core_n = 1'b0;
    cycles = core_cycles;
    #(length_ns);
    if (core_cycles - cycles > 1)
      report_error($sformatf("%s: clk_core rose %0d times in the reset", what, core_cycles - cycles));
    rst_core_n = 1'b1;
    poll_clock(next_rate, what, status);
    if (status[STATUS_SILENT])
      report_error($sformatf("%s: STATUS 0x%08h", what, status));
    error_row = ROW_NONE;
  endtask

  // The same while a SWITCH is under way, asserted delay_ns after the clk_cfg edge that takes it.
  task automatic reset_in_switch(input bit rate, input realtime delay_ns);
    logic [31:0] status;
    string what;
    error_row = ROW_RESET_HIGH;
    what = $sformatf("core reset %0.2f ns into a SWITCH from %s", delay_ns, source_name(rate));
    register_write(REG_CTRL, {31'h0, !rate});
    @(posedge cfg_clock);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_COMMAND;
    reg_wdata = COMMAND_SWITCH;
    @(posedge cfg_clock);
    fork
      begin
        #(delay_ns);
        rst_core_n = 1'b0;
        #10.3;
        rst_core_n = 1'b1;
      end
    join_none
    wait_reg_ack();
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    #(delay_ns + 10.4);
    poll_clock(!rate, what, status);
    if (status[STATUS_SILENT])
      report_error($sformatf("%s: STATUS 0x%08h", what, status));
    error_row = ROW_NONE;
  endtask

  task automatic reset_high_sweep();
    bit rate;
    bit next_rate;
    rate = 1'b0;
    register_write(REG_CTRL, 32'h0);
    pulse_core_reset();
    wait_clock_status(1'b0);
    for (int step = 0; step < 24; step++)
      for (int variant = 0; variant < 4; variant++) begin
        next_rate = variant[0] ? !rate : rate;
        if (0.01 + 0.025 * step < high_time(source_period(rate))) begin
          reset_in_high_phase(rate, next_rate, 0.01 + 0.025 * step, variant[1] ? 0.3 : 10.3);
          rate = next_rate;
        end
      end
    for (int step = 0; step < 80; step++) begin
      reset_in_switch(rate, 0.31 * step);
      rate = !rate;
    end
    $display("%s: core resets in a high phase done", now_text());
  endtask

  // CORE RESET WITH ALIGNED SOURCES
  // Both sources are stopped low inside the reset and started again at fixed times after a clk_cfg
  // edge, so that every pass of a sweep sees the same source and clk_cfg edges from the release on.
  // The clk_bi side leaves reset with CTRL.RATE's synchronizer still clear and asks for clk_bi for two
  // cycles. With the first clk_sb edge 0.1 ns and the first clk_bi edge 0.7 ns after the release, the
  // clk_sb side takes that request into its synchronizer on the edge that raises its own request.
  localparam realtime RELEASE_AT = 8.2;         // after the clk_cfg edge
  localparam realtime SB_AFTER_RELEASE = 0.1;
  localparam realtime BI_AFTER_RELEASE = 0.7;
  localparam int REQUEST_EDGE = 5;      // clk_sb side's reset and CTRL.RATE synchronizers, then its request
  realtime aligned_release = -1.0;
  int open_edge = 0;                    // source edge after an aligned release on which its gate opens
  int passes_not_moved = 0;             // select passes that did not end on the other source

  task automatic aligned_core_reset(input bit rate);
    realtime sb_start;
    realtime bi_start;
    register_write(REG_CTRL, {31'h0, rate});
    @(posedge cfg_clock);
    #1.3;
    rst_core_n = 1'b0;
    bi_stop_high = 1'b0;
    sb_stop_high = 1'b0;
    bi_enable = 1'b0;
    sb_enable = 1'b0;
    while (source_running[0] || source_running[1])
      @(source_changed);

    @(posedge cfg_clock);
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
    aligned_release = $realtime;
  endtask

  // The gate flop takes the open flop on a falling edge, so the first clk_core pulse after the release
  // comes one source edge after the edge that sets the open flop.
  task automatic find_open_edge(input bit rate);
    int edges;
    aligned_core_reset(rate);
    edges = 0;
    do begin
      wait_source_edges(rate, 1);
      edges++;
      #0.001;
    end while (in_clk_rise < source_rise[rate] - SAME_TIME && edges < 40);
    // The clk_bi side has no request edge to wait for, and its sweep needs two edges before the stop.
    if (edges < (rate ? REQUEST_EDGE + 3 : 3) || edges >= 40)
      fatal($sformatf("first clk_core pulse on %s edge %0d after an aligned core reset release", source_name(rate),
                      edges));
    open_edge = edges;
    $display("%s: clk_core first rises on %s edge %0d after an aligned core reset release", now_text(),
             source_name(rate), edges);
    wait_clock_status(rate);
  endtask

  task automatic expect_core_source(input bit rate, input string what);
    longint cycles;
    cycles = core_cycles;
    #(24.0 * source_period(rate));
    cycles = core_cycles - cycles;
    if (cycles < 23 || cycles > 25 || core_period < source_period(rate) - SAME_TIME ||
        core_period > source_period(rate) + SAME_TIME)
      report_error($sformatf("%s: clk_core not on %s, %0d rising edges in 24 of its periods, the last period %0.0f ps",
                             what, source_name(rate), cycles, 1000.0 * core_period));
  endtask

  // SELECT AFTER A CORE RESET
  // A source stops high on the edge that sets its open flop, before the gate flop can take it, so the
  // core is still in reset when CTRL.RATE is written to name the other source. The core must then
  // leave reset on the other source and stay there without a SWITCH, whenever the first starts again.
  task automatic select_after_reset_pass(input bit rate, input realtime restart_ns);
    realtime stopped;
    logic [31:0] status;
    logic [31:0] settled;
    string what;
    what = $sformatf("%s stopped high on edge %0d after a core reset release, restart %0.2f ns after the stop",
                     source_name(rate), open_edge - 1, restart_ns);
    aligned_core_reset(rate);
    wait_source_edges(rate, open_edge - 2);
    stop_source(rate, 1'b1);
    while (source_running[rate])
      @(source_changed);
    stopped = source_rise[rate];
    if (in_clk_rise > aligned_release)
      report_error({what, ": clk_core ran before the stop"});
    fork
      restart_source(rate, stopped + restart_ns);
    join_none

    // the write is taken on the first clk_cfg edge 20 ns after the stop
    #(stopped + 16.0 - $realtime);
    @(posedge cfg_clock);
    #(DRIVE_DELAY);
    present_rate_write(!rate);
    #(stopped + restart_ns + 100.0 - $realtime);

    expect_core_source(!rate, what);
    read_status(status);
    repeat (30)
      @(posedge cfg_clock);
    read_status(settled);
    if (status[STATUS_CLOCK] !== !rate || status[STATUS_BUSY] || settled[STATUS_CLOCK] !== !rate ||
        settled[STATUS_BUSY]) begin
      passes_not_moved++;
      report_error($sformatf("%s: STATUS 0x%08h, then 0x%08h, with CTRL.RATE = %0d and no SWITCH", what, status,
                             settled, !rate));
    end
  endtask

  // The sweep ends 40 ns or 48 cycles of the watching source after the stop, whichever is later, so
  // that it also reaches the hold when clk_sb watches.
  task automatic select_after_reset_sweep(input bit rate);
    int passes;
    realtime last_ns;
    find_open_edge(rate);
    error_row = ROW_SELECT;
    passes = 0;
    passes_not_moved = 0;
    last_ns = 48.0 * source_period(!rate);
    if (last_ns < 40.0)
      last_ns = 40.0;
    for (int step = 0; 24.0 + RESTART_STEP * step < last_ns + SAME_TIME; step++) begin
      select_after_reset_pass(rate, 24.0 + RESTART_STEP * step);
      passes++;
    end
    error_row = ROW_NONE;
    $display("%s: select after a core reset, %s stopped: %0d passes, %0d not on %s at the end", now_text(),
             source_name(rate), passes, passes_not_moved, source_name(!rate));
  endtask

  // RESTART WITH BOTH SIDES ASKING
  // clk_sb stops low after its side raised its request and before that side saw the acknowledge of
  // clk_bi. CTRL.RATE = 0 is written while clk_core is stopped, and clk_sb starts again around the
  // start of the clk_bi side's want, before a hold. Each gate must open only after the other has shut.
  task automatic restart_both_open_pass(input int stop_edges, input realtime restart_ns);
    realtime stopped;
    realtime taken;
    string what;
    what = $sformatf("clk_sb stopped low on edge %0d after a core reset release, restart %0.2f ns after CTRL.RATE = 0",
                     stop_edges, restart_ns);
    aligned_core_reset(1'b1);
    wait_source_edges(1'b1, stop_edges);
    stop_source(1'b1, 1'b0);
    while (source_running[1])
      @(source_changed);
    stopped = source_rise[1];
    if (in_clk_rise > aligned_release)
      report_error({what, ": clk_core ran before the stop"});

    // the write is taken on the first clk_cfg edge 20 ns after the stop, and the restart counts from it
    #(stopped + 16.0 - $realtime);
    @(posedge cfg_clock);
    taken = $realtime + cfg_period;
    fork
      restart_source(1'b1, taken + restart_ns);
    join_none
    #(DRIVE_DELAY);
    present_rate_write(1'b0);
    if (rate_taken < taken - SAME_TIME || rate_taken > taken + SAME_TIME)
      fatal($sformatf("%s: CTRL taken at %0.3f ns, not on the planned clk_cfg edge", what, rate_taken));
    #(taken + restart_ns + 60.0 - $realtime);
  endtask

  task automatic restart_both_open_sweep();
    int passes;
    find_open_edge(1'b1);
    error_row = ROW_BOTH_OPEN;
    gate_change_checks = 1'b1;
    passes = 0;
    for (int edges = REQUEST_EDGE; edges <= open_edge - 3; edges++)
      for (int step = 0; RESTART_STEP * step < 1.0 + 8.0 * bi_period + SAME_TIME; step++) begin
        restart_both_open_pass(edges, RESTART_STEP * step - 1.0);
        passes++;
      end
    gate_change_checks = 1'b0;
    error_row = ROW_NONE;
    $display("%s: restart with both sides asking: %0d passes, clk_sb stopped on edges %0d to %0d", now_text(), passes,
             REQUEST_EDGE, open_edge - 3);
  endtask

  // The legacy cases of each open item come first, then its sweep.
  task automatic run_row_sequence(input int row);
    error_row = row;
    if (row == ROW_STOPPED_HIGH) begin
      for (int rate = 0; rate < 2; rate++)
        leave_source_stopped_high(rate[0], rate ? 0.30 : 0.35);
      for (int delay = 0; delay <= 14; delay++) begin
        errors_before = errors;
        switch_with_source_stopped_high(delay);
        if (errors != errors_before)
          $display("%s: clk_bi stopped high %0d clk_bi cycles after the SWITCH was taken by clk_cfg", now_text(), delay);
      end
      register_write(REG_CTRL, 32'h0);
    end
    if (row == ROW_RESTART)
      for (int edges = 4; edges <= 5; edges++)
        restart_after_reset_edges(edges, 0.3);
    error_row = ROW_NONE;
    if (row == ROW_RESET_HIGH)
      reset_high_sweep();
    else if (row == ROW_SELECT) begin
      select_after_reset_sweep(1'b1);
      select_after_reset_sweep(1'b0);
    end
    else if (row == ROW_BOTH_OPEN)
      restart_both_open_sweep();
    else
      stopped_sweep(row == ROW_STOPPED_HIGH);
  endtask

  task automatic test_stopped_high();
    deadline_ns = 2000000.0;
    power_up(1'b0);
    load_kernels(4'b0101);
    run_row(ROW_STOPPED_HIGH);
    run_cases("start0");
  endtask

  task automatic test_restart_after_wanting();
    deadline_ns = 2000000.0;
    power_up(1'b0);
    load_kernels(4'b0101);
    run_row(ROW_RESTART);
    run_cases("start0");
  endtask

  task automatic test_switch_reset_high();
    deadline_ns = 2000000.0;
    power_up(1'b0);
    load_kernels(4'b0101);
    run_row(ROW_RESET_HIGH);
    run_cases("start0");
  endtask

  task automatic test_switch_select_after_reset();
    deadline_ns = 700000.0;
    power_up(1'b0);
    load_kernels(4'b0101);
    run_row(ROW_SELECT);
    register_write(REG_CTRL, 32'h0);
    pulse_core_reset();
    wait_clock_status(1'b0);
    run_cases("start0");
  endtask

  task automatic test_switch_restart_both_open();
    deadline_ns = 400000.0;
    power_up(1'b0);
    load_kernels(4'b0101);
    run_row(ROW_BOTH_OPEN);
    register_write(REG_CTRL, 32'h0);
    pulse_core_reset();
    wait_clock_status(1'b0);
    run_cases("start0");
  endtask

  task automatic test_scan();
    deadline_ns = 150000.0;
    power_up(1'b0);
    load_kernels(4'b0001);
    run_cases("short");
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] value;
    deadline_ns = 60000.0;
    power_up(1'b0);
    load_kernels(4'b0011);

    // each KERNEL_DATA register holds its own word while other registers are written
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), 32'hC0DE_0000 + 32'(j));
    register_write(REG_CTRL, 32'h2);
    register_write(REG_TRIG, 32'h8000_0123);
    register_write(REG_CTRL, 32'h0);
    for (int j = 0; j < 4; j++)
      expect_register(REG_KERNEL_DATA + 12'(4 * j), 32'hC0DE_0000 + 32'(j), "KERNEL_DATA after other writes");
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), 32'hA5C3_0F96 ^ (32'h1111_1111 * j));

    // junk stays offered, so a START that is wrongly taken shows on in_ready
    start_feed(100000, 0, 1);
    load_case("start0");
    program_case();

    register_write(REG_COMMAND, 32'h3);
    expect_error_bits(3'b001, "two command bits");
    clear_access_error();
    register_write(REG_COMMAND, 32'h0);
    expect_error_bits(3'b001, "no command bit");
    clear_access_error();

    register_write(REG_FACTOR, 32'd1);
    register_write(REG_COMMAND, COMMAND_START);
    expect_error_bits(3'b001, "START with FACTOR 1");
    expect_register(REG_FACTOR, 32'd1, "FACTOR 1");
    clear_access_error();
    register_write(REG_FACTOR, 32'd33);
    register_write(REG_COMMAND, COMMAND_START);
    expect_error_bits(3'b001, "START with FACTOR 33");
    expect_register(REG_FACTOR, 32'd33, "FACTOR 33");
    clear_access_error();
    register_write(REG_FACTOR, 32'd5);
    register_write(REG_START, 32'h0500_0000);
    register_write(REG_COMMAND, COMMAND_START);
    expect_error_bits(3'b001, "START with r0 = FACTOR");
    clear_access_error();
    register_write(REG_START, case_config[1]);
    register_write(REG_SEGMENTS, 32'd0);
    register_write(REG_COMMAND, COMMAND_START);
    expect_error_bits(3'b001, "START with SEGMENTS 0");
    clear_access_error();
    register_write(REG_SEGMENTS, case_config[2]);
    register_write(REG_POINTS, 32'd0);
    register_write(REG_COMMAND, COMMAND_START);
    expect_error_bits(3'b001, "START with POINTS 0");
    clear_access_error();
    register_write(REG_POINTS, case_config[3]);
    read_status(status);
    if (status[STATUS_RUNNING] || status[STATUS_DONE])
      report_error($sformatf("a refused START changed the core, STATUS 0x%08h", status));

    // writes while BUSY, with clk_bi stopped low so that the core cannot take the CLEAR. A core reset
    // would drop the command and clear BUSY, so the source is started again instead.
    stop_source(1'b0, 1'b0);
    #20;
    if ($realtime - in_clk_rise < 19.0)
      report_error("bench order: clk_core still runs with clk_bi stopped");
    register_write(REG_COMMAND, COMMAND_CLEAR);
    read_status(status);
    if (!status[STATUS_BUSY])
      report_error("BUSY not set while a command waits");
    register_write(REG_FACTOR, 32'd9);
    register_write(REG_CTRL, 32'h2);
    register_write(REG_KERNEL_DATA, 32'h0);
    register_write(REG_COMMAND, COMMAND_STOP);
    read_status(status);
    if (!status[STATUS_ERR_ACCESS])
      report_error("writes while BUSY did not set ERR_ACCESS");
    expect_register(REG_FACTOR, case_config[0], "FACTOR written while BUSY");
    expect_register(REG_CTRL, case_config[5], "CTRL written while BUSY");
    expect_register(REG_KERNEL_DATA, 32'hA5C3_0F96, "KERNEL_DATA0 written while BUSY");
    clear_access_error();
    read_status(status);
    if (!status[STATUS_BUSY])
      report_error($sformatf("BUSY cleared while clk_core is stopped, STATUS 0x%08h", status));
    restart_source(1'b0, $realtime);
    wait_not_busy(status);
    if (status[7:0] !== 8'h0)
      report_error($sformatf("STATUS 0x%08h after clk_bi ran again", status));

    // a write right behind a command is refused exactly when BUSY is seen
    register_write(REG_COMMAND, COMMAND_CLEAR);
    register_write(REG_FACTOR, 32'd9);
    read_status(status);
    register_read(REG_FACTOR, value);
    if (status[STATUS_ERR_ACCESS] ? value !== case_config[0] : value !== 32'd9)
      report_error($sformatf("write behind a command: ERR_ACCESS %0d, FACTOR %0d", status[STATUS_ERR_ACCESS], value));
    wait_not_busy(status);
    clear_access_error();

    // lane masks: no lane for mask 0, and each lane for its own bit
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), 32'h7FF7_FF7F);
    register_write(REG_KERNEL_WRITE, {20'h0, 4'h0, 2'd1, 6'd21});
    wait_not_busy(status);
    register_write(REG_KERNEL_WRITE, {20'h0, 4'hF, 2'd1, 6'd0});
    wait_not_busy(status);
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), kernel_table[64][32 * j +: 32]);
    for (int lane = 0; lane < 4; lane++) begin
      register_write(REG_KERNEL_WRITE, {20'h0, 4'(1 << lane), 2'd1, 6'd0});
      wait_not_busy(status);
    end
    if (status[7:5] !== 3'b000)
      report_error($sformatf("kernel writes with lane masks refused, STATUS 0x%08h", status));

    // START, KERNEL_WRITE and SWITCH while running, with beat 0 of segment 1 sent without in_first
    framing_low_beat = BEATS;
    start_case("factor3");
    wait (received >= 500);
    expect_error_bits(3'b100, "in_first low on beat 0 of segment 1");
    register_write(REG_COMMAND, COMMAND_START);
    expect_error_bits(3'b110, "START while running");
    clear_together(8'(1 << STATUS_ERR_FRAMING | 1 << STATUS_ERR_REJECTED), "CLEAR while running");
    expect_error_bits(3'b000, "CLEAR while running");
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), 32'h7FF7_FF7F);
    register_write(REG_KERNEL_WRITE, {20'h0, 4'hF, 2'd1, 6'd0});
    expect_error_bits(3'b010, "KERNEL_WRITE while running");
    command(COMMAND_CLEAR);
    register_write(REG_CTRL, 32'h1);
    register_write(REG_COMMAND, COMMAND_SWITCH);
    expect_error_bits(3'b010, "SWITCH while running");
    read_status(status);
    if (status[STATUS_CLOCK] || !status[STATUS_RUNNING])
      report_error($sformatf("SWITCH while running changed the core, STATUS 0x%08h", status));
    register_write(REG_CTRL, case_config[5]);
    command(COMMAND_CLEAR);
    finish_case(3'b000);
    framing_low_beat = -1;

    // in_first high in mid-segment, then a STOP while stopped
    framing_high_beat = 77;
    start_case("start1");
    finish_case(3'b100);
    framing_high_beat = -1;
    command(COMMAND_STOP);
    read_status(status);
    if (!status[STATUS_DONE] || status[STATUS_RUNNING])
      report_error($sformatf("STOP while stopped changed STATUS to 0x%08h", status));
    clear_together(8'(1 << STATUS_DONE | 1 << STATUS_ERR_FRAMING), "CLEAR while stopped");
    read_status(status);
    if (status[7:0] !== 8'h0)
      report_error($sformatf("CLEAR left STATUS 0x%08h", status));
  endtask

  // POSITION RUNS
  // Lane 0 returns the sample at n and lanes 1 to 3 return it times (g mod 8) - 4, with one
  // coefficient at the tap of sample n. Each group is then known by its position at any TAPS, and
  // the tag tells one run from the next.
  localparam int POSITION_FACTOR = 32;
  localparam int POSITION_START = 100;

  int position_taps = 0;

  function automatic logic [7:0] position_sample(int index);
    return 8'(1 + index % 127);
  endfunction

  function automatic logic [63:0] position_group(int group, logic [7:0] tag);
    int sample;
    int scale;
    logic [47:0] points;
    sample = int'(position_sample(POSITION_START + 4 * group / POSITION_FACTOR));
    scale = group % 8 - 4;
    points[11:0] = 12'(sample);
    for (int lane = 1; lane < 4; lane++)
      points[12 * lane +: 12] = 12'(sample * scale);
    return {4'h0, tag, 4'h0, points};
  endfunction

  task automatic write_kernel_coefficient(input logic [11:0] coefficient);
    logic [127:0] word;
    word = 128'(coefficient) << (12 * (position_taps / 2 - 1));
    for (int j = 0; j < 4; j++)
      register_write(REG_KERNEL_DATA + 12'(4 * j), word[32 * j +: 32]);
  endtask

  task automatic write_kernel_address(input int address, input logic [3:0] lanes);
    logic [31:0] status;
    register_write(REG_KERNEL_WRITE, {20'h0, lanes, 8'(address)});
    wait_not_busy(status);
    if (status[STATUS_ERR_ACCESS] || status[STATUS_ERR_REJECTED])
      report_error($sformatf("kernel write to 0x%02h refused, STATUS 0x%08h", address, status));
    kernel_loads++;
  endtask

  // Lane i reads only phase 8(g mod 8) + 2i, and each address is written once.
  task automatic load_position_kernel(input logic [3:0] sets);
    logic [31:0] id;
    register_read(REG_ID, id);
    position_taps = int'(id[7:0]);
    for (int set = 0; set < 4; set++) begin
      if (sets[set]) begin
        write_kernel_coefficient(12'd256);
        for (int block = 0; block < 8; block++)
          write_kernel_address(64 * set + 8 * block, 4'b0001);
        for (int block = 0; block < 8; block++) begin
          write_kernel_coefficient(12'(256 * (block - 4)));
          for (int lane = 1; lane < 4; lane++)
            write_kernel_address(64 * set + 8 * block + 2 * lane, 4'b1110);
        end
      end
    end
  endtask

  task automatic program_position_run(input int groups, input logic [7:0] tag);
    case_name = $sformatf("run %02h", tag);
    case_groups = groups;
    case_segments = 1;
    case_offered = 1;
    case_discards = 0;
    for (int beat = 0; beat < BEATS; beat++)
      for (int k = 0; k < 16; k++)
        case_record[beat][8 * k +: 8] = position_sample(16 * beat + k);
    case_tags[0] = tag;
    for (int group = 0; group < groups; group++)
      case_expect[group] = position_group(group, tag);
    case_expect[groups] = EXPECT_FILL;

    register_write(REG_FACTOR, POSITION_FACTOR);
    register_write(REG_START, POSITION_START);
    register_write(REG_SEGMENTS, 32'd1);
    register_write(REG_POINTS, groups);
    register_write(REG_TRIG, 32'h0);
  endtask

  task automatic start_position_run(input int groups, input logic [7:0] tag);
    program_position_run(groups, tag);
    issue_start(case_name);
  endtask

  // Groups after a reset that are fewer than the gap checker collects are placed once the output
  // is quiet.
  task automatic place_gap();
    wait_output_quiet(100.0);
    if (gap_state == 1)
      resolve_gap();
  endtask

  // Every group lost at the output adds four points to DROPPED, because out_ready was held low
  // long enough before the reset for the write side to see every group taken.
  task automatic expect_dropped(input logic [31:0] earlier, input string what, output logic [31:0] later);
    register_read(REG_DROPPED, later);
    $display("%s: %s lost %0d groups, DROPPED %0d to %0d", now_text(), what, gap_size, earlier, later);
    if (compare_lost)
      return;
    if (gap_size > 16)
      report_error($sformatf("%s: %0d groups lost, more than the FIFO holds", what, gap_size));
    if (later - earlier !== 32'(4 * gap_size))
      report_error($sformatf("%s: DROPPED went from %0d to %0d for %0d groups lost", what, earlier, later, gap_size));
  endtask

  // The bench samples out_valid on clk_ras edges, so rst_ras_n falls 20 ps or more away from one.
  task automatic assert_ras_reset();
    if ($realtime - ras_rise < 0.02 || ras_rise + ras_period - $realtime < 0.02)
      #0.04;
    rst_ras_n = 1'b0;
    gap_state = 1;
  endtask

  // WAY OUT OF A STOPPED SOURCE
  task automatic switch_to_stopped_source(input bit rate);
    logic [31:0] status;
    stop_source(!rate, 1'b0);
    #20;
    register_write(REG_CTRL, {31'h0, !rate});
    register_write(REG_COMMAND, COMMAND_SWITCH);
    #100;
    read_status(status);
    $display("%s: SWITCH to the stopped %s, STATUS 0x%08h", now_text(), source_name(!rate), status);
    if ($realtime - in_clk_rise < 50.0)
      report_error({"bench order: clk_core still runs after a SWITCH to the stopped ", source_name(!rate)});
  endtask

  task automatic expect_rate_written(input bit rate, input string what);
    logic [31:0] status;
    logic [31:0] ctrl;
    read_status(status);
    register_read(REG_CTRL, ctrl);
    if (status[STATUS_ERR_ACCESS] || ctrl !== {31'h0, rate})
      report_error($sformatf("%s: CTRL.RATE = %0d refused, CTRL 0x%08h, STATUS 0x%08h", what, rate, ctrl, status));
  endtask

  // The stopped source is !rate. Order 0 writes CTRL.RATE inside the core reset, order 1 after
  // it, while the core is still held by the stopped clk_core.
  task automatic leave_stopped_source(input bit rate, input int order);
    logic [31:0] status;
    string what;
    longint cycles;
    realtime limit;
    bit back;
    if (order == 0)
      what = $sformatf("way out of the stopped %s, CTRL.RATE written inside the core reset", source_name(!rate));
    else
      what = $sformatf("way out of the stopped %s, CTRL.RATE written after the core reset", source_name(!rate));
    switch_to_stopped_source(rate);

    @(posedge cfg_clock);
    #1.3;
    rst_core_n = 1'b0;
    core_idle_known = 1'b1;
    busy_watch = 1'b1;
    read_status(status);
    read_status(status);
    if (order == 0) begin
      register_write(REG_CTRL, {31'h0, rate});
      expect_rate_written(rate, what);
      #20;
      rst_core_n = 1'b1;
    end else begin
      #20;
      rst_core_n = 1'b1;
      repeat (3)
        read_status(status);
      register_write(REG_CTRL, {31'h0, rate});
      expect_rate_written(rate, what);
    end

    // clk_core must come back on the running source
    cycles = core_cycles;
    limit = $realtime + 500.0;
    while (core_cycles - cycles < 8 && $realtime < limit)
      #1;
    back = core_cycles - cycles >= 8 && core_from[rate] && !core_from[!rate];
    if (!back) begin
      report_error($sformatf("%s: clk_core not running on %s, %0d edges in 500 ns", what, source_name(rate),
                             core_cycles - cycles));
    end else begin
      poll_clock(rate, what, status);
      if (status[STATUS_ERR_ACCESS])
        report_error($sformatf("%s: STATUS 0x%08h", what, status));
    end
    busy_watch = 1'b0;

    if (back) begin
      start_position_run(40, 8'(8'h10 + 2 * rate + order));
      finish_case(3'b000);
    end else begin
      // start the source again, so that the next pass begins from a running clk_core
      restart_source(!rate, $realtime);
      #200;
      return_to_source(rate, 1'b1, what);
      clear_access_error();
    end
    restart_source(!rate, $realtime);
    #100;
  endtask

  task automatic test_stopped_way_out();
    deadline_ns = 60000.0;
    taps_free = 1'b1;
    power_up(1'b0);
    load_position_kernel(4'b0101);
    ready_mode = 0;
    leave_stopped_source(1'b0, 0);
    leave_stopped_source(1'b0, 1);
    switch_rate(1'b1);
    leave_stopped_source(1'b1, 0);
    leave_stopped_source(1'b1, 1);
  endtask

  // STATUS AFTER A SHORT CORE RESET
  // The pulse falls between two clk_cfg edges, and the read presented at its release starts on the
  // next edge.
  task automatic status_after_core_pulse(input realtime width_ns, input realtime phase_ns, input int pass);
    logic [31:0] status;
    int polls;
    start_position_run(5000, 8'(8'h20 + pass));
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while ((!status[STATUS_RUNNING] || status[9:8] !== 2'd2) && polls < 100);
    if (!status[STATUS_RUNNING] || status[9:8] !== 2'd2)
      report_error($sformatf("bench order: no run with bank 0 full before the core reset, STATUS 0x%08h", status));

    read_after_core_pulse(phase_ns, width_ns, REG_STATUS, status);
    if (status[1:0] !== 2'b00 || status[15:8] !== 8'h00)
      report_error($sformatf("STATUS 0x%08h in the first read after a %0.1f ns rst_core_n pulse %0.1f ns after clk_cfg",
                             status, width_ns, phase_ns));
    read_status(status);
    if (status[1:0] !== 2'b00 || status[15:8] !== 8'h00)
      report_error($sformatf("STATUS 0x%08h in the second read after a %0.1f ns rst_core_n pulse %0.1f ns after clk_cfg",
                             status, width_ns, phase_ns));
    compare_armed = 1'b0;
  endtask

  task automatic test_status_after_pulse();
    int pass;
    deadline_ns = 60000.0;
    taps_free = 1'b1;
    power_up(1'b0);
    ready_mode = 2;
    pass = 0;
    for (int width = 0; width < 5; width++) begin
      for (int phase = 0; phase < 3; phase++) begin
        status_after_core_pulse(0.8 + 0.5 * width, 0.1 + 0.5 * phase, pass);
        pass++;
      end
    end
  endtask

  // RASTERIZER RESET ALONE
  // clk_bi stops low with both buffers full, and rst_ras_n comes and goes while clk_core is stopped.
  task automatic ras_reset_core_stopped();
    logic [31:0] dropped_start;
    logic [31:0] dropped_now;
    ready_mode = 0;
    start_position_run(2000, 8'h31);
    wait (received >= 100);
    register_read(REG_DROPPED, dropped_start);
    ready_mode = 2;
    #80;
    stop_source(1'b0, 1'b0);
    #5;
    assert_ras_reset();
    #10;
    rst_ras_n = 1'b1;
    #5;
    restart_source(1'b0, $realtime);
    ready_mode = 0;
    wait_groups(200 + received);
    expect_dropped(dropped_start, "rst_ras_n with clk_core stopped", dropped_now);
    finish_case(3'b000);
  endtask

  // The pulse starts offset_ns after the first rising edge of the old source that clk_core misses.
  task automatic ras_pulse_in_pause(input bit rate, input realtime width_ns, input realtime offset_ns);
    realtime pause_start;
    realtime pulse_start;
    realtime limit;
    pause_start = -1.0;
    for (int edges = 0; edges < 100 && pause_start < 0.0; edges++) begin
      wait_source_edges(rate, 1);
      #0.01;
      if ($realtime - in_clk_rise > 0.5 * source_period(rate))
        pause_start = in_clk_fall;
    end
    if (pause_start < 0.0) begin
      report_error("bench order: clk_core did not pause after the SWITCH");
      return;
    end
    #(offset_ns);
    assert_ras_reset();
    pulse_start = $realtime;
    #(width_ns);
    rst_ras_n = 1'b1;
    if (in_clk_rise > pause_start)
      report_error("bench order: clk_core ran again before the end of the rst_ras_n pulse");
    limit = $realtime + 100.0;
    while (in_clk_rise <= pause_start && $realtime < limit)
      #0.1;
    $display("%s: clk_core stopped for %0.2f ns, rst_ras_n for %0.1f ns from %0.2f ns into the stop", now_text(),
             in_clk_rise - pause_start, width_ns, pulse_start - pause_start);
  endtask

  // A run ends with its tail in the FIFO and the core-side stage, and rst_ras_n falls in the
  // clk_core pause of the SWITCH that follows.
  task automatic ras_reset_in_switch(input realtime width_ns, input realtime offset_ns, input int pass);
    logic [31:0] status;
    logic [31:0] dropped_start;
    logic [31:0] dropped_now;
    bit rate;
    read_status(status);
    rate = status[STATUS_CLOCK];
    ready_mode = 2;
    start_position_run(21, 8'(8'h40 + pass));
    wait_run_end(1'b1, status);
    register_read(REG_DROPPED, dropped_start);
    register_write(REG_CTRL, {31'h0, !rate});
    fork
      register_write(REG_COMMAND, COMMAND_SWITCH);
      ras_pulse_in_pause(rate, width_ns, offset_ns);
    join
    wait_clock_status(!rate);
    ready_mode = 0;
    place_gap();
    expect_dropped(dropped_start, $sformatf("%0.1f ns rst_ras_n in the pause of a SWITCH to %s", width_ns, source_name(!rate)),
                   dropped_now);
    finish_case(3'b000);
  endtask

  // clk_ras runs 5 ps slower than clk_bi, so the pulses meet clk_core at every phase.
  task automatic ras_pulses_in_traffic(input int pulses);
    logic [31:0] status;
    logic [31:0] dropped_start;
    logic [31:0] dropped_now;
    realtime saved;
    realtime width;
    saved = ras_period;
    ras_period = bi_period + 0.005;
    ready_mode = 0;
    start_position_run(30000, 8'h61);
    wait (received >= 50);
    register_read(REG_DROPPED, dropped_start);
    for (int pulse = 0; pulse < pulses && !compare_lost; pulse++) begin
      ready_mode = 2;
      #80;
      width = 0.1 + 0.025 * (pulse % 13);
      assert_ras_reset();
      #(width);
      rst_ras_n = 1'b1;
      ready_mode = 0;
      #60;
      if (gap_state == 1)
        resolve_gap();
      expect_dropped(dropped_start, $sformatf("rst_ras_n pulse %0d of %0.0f ps", pulse, 1000.0 * width), dropped_now);
      dropped_start = dropped_now;
      #10;
    end
    command(COMMAND_STOP);
    wait_run_end(1'b0, status);
    abandon_case();
    ras_period = saved;
  endtask

  // Passes alternate between switches to clk_sb and to clk_bi. The longest pulse goes to a switch to
  // clk_sb, because a switch to clk_bi stops clk_core for only 3.0 ns at the grade's clocks.
  localparam realtime SWITCH_RAS_PULSES [4] = '{1.0, 1.5, 2.5, 2.0};

  task automatic test_ras_reset_order();
    deadline_ns = 100000.0;
    taps_free = 1'b1;
    power_up(1'b0);
    load_position_kernel(4'b0101);
    ras_reset_core_stopped();
    for (int pass = 0; pass < 4; pass++)
      ras_reset_in_switch(SWITCH_RAS_PULSES[pass], 0.05, pass);
    ras_pulses_in_traffic(100);
  endtask

  // OUT_VALID IN A CORE RESET
  // A group waits with out_ready low, and rst_core_n falls offset_ns after a rising clk_ras edge.
  // With take set, out_ready rises on that edge, so that the rasterizer takes what is still offered.
  task automatic core_reset_group_waiting(input realtime offset_ns, input bit take, input int pass);
    int taken_before;
    ready_mode = 0;
    ready_limit = 5;
    start_position_run(100, 8'(8'h70 + pass));
    wait (received >= 5);
    #60;
    if (!out_valid || out_ready)
      report_error("bench order: no group waiting at the output");

    valid_watch = 1'b1;
    @(posedge clk_ras);
    #0.01;
    if (take)
      ready_limit = received + 2;
    #(offset_ns - 0.01);
    rst_core_n = 1'b0;
    core_idle_known = 1'b1;
    taken_before = received;
    repeat (2)
      @(posedge clk_ras);
    #0.01;
    if (out_valid !== 1'b0)
      report_error($sformatf("out_valid high after the second rising clk_ras edge after rst_core_n fell %0.0f ps after an edge",
                             1000.0 * offset_ns));
    output_idle_required = 1'b1;
    #10;
    rst_core_n = 1'b1;
    repeat (4)
      @(posedge clk_ras);
    valid_watch = 1'b0;
    $display("%s: rst_core_n %0.0f ps after a clk_ras edge, %0d groups taken after it", now_text(),
             1000.0 * offset_ns, received - taken_before);
    ready_limit = -1;
    abandon_case();
    output_idle_required = 1'b0;
  endtask

  task automatic test_core_reset_out_valid();
    deadline_ns = 60000.0;
    taps_free = 1'b1;
    power_up(1'b0);
    load_position_kernel(4'b0001);
    for (int pass = 0; pass < 6; pass++)
      core_reset_group_waiting(pass % 3 == 0 ? 0.165 : (pass % 3 == 1 ? 0.704 : 0.4), pass >= 3, pass);
  endtask

  // COMMANDS AFTER A CORE RESET
  // rst_core_n rises a sixteenth of a clk_bi period later from phase to phase, and 1.0 to 2.7 ns after
  // a clk_cfg edge, so that the clk_cfg edges after it count exactly. A START whose access starts on
  // one of the first four edges must be dropped, and one on the eighth must be taken. On edges 5 to 7
  // it may be either, because the register port counts from the core's own reset release, which waits
  // for clk_core to come back. BUSY must never read 0 while STATUS does not yet show a START taken.
  localparam int RELEASE_PHASES = 16;
  localparam int LAST_DROPPED = 4;
  localparam int FIRST_TAKEN = 8;
  int core_release_edges = 0;           // rising clk_cfg edges since rst_core_n rose
  int starts_dropped [1:FIRST_TAKEN] = '{default: 0};
  int starts_taken [1:FIRST_TAKEN] = '{default: 0};

  always @(posedge rst_core_n)
    core_release_edges = 0;

  always @(posedge cfg_clock)
    if (core_release_edges < 1000000)
      core_release_edges++;

  // STATUS is read back to back with the START, in the first access that can follow it.
  task automatic start_after_core_release(input int phase, input int cfg_edge, input string what,
                                          output logic [31:0] status);
    realtime cfg_rise;
    int access_edge;

    // release between clk_cfg edges
    @(posedge cfg_clock);
    #1.3;
    rst_core_n = 1'b0;
    core_idle_known = 1'b1;
    repeat (4)
      @(posedge cfg_clock);
    cfg_rise = $realtime;
    #1.0;
    @(posedge clk_bi);
    #(bi_period * phase / RELEASE_PHASES);
    rst_core_n = 1'b1;
    if ($realtime - cfg_rise < 0.5 || $realtime - cfg_rise > cfg_period - 0.5)
      report_error($sformatf("bench order: %s: rst_core_n rose %0.3f ns after a clk_cfg edge", what,
                             $realtime - cfg_rise));

    // START whose access starts on edge cfg_edge
    repeat (cfg_edge - 1)
      @(posedge cfg_clock);
    #(DRIVE_DELAY);

    // A START taken where it must be dropped is reported from STATUS and out_valid, not once per beat.
    core_idle_known = 1'b0;
    access_edge = core_release_edges + 1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = REG_COMMAND;
    reg_wdata = COMMAND_START;
    wait_reg_ack();
    #(DRIVE_DELAY);
    reg_write = 1'b0;
    reg_addr = REG_STATUS;
    reg_wdata = 32'h0;
    wait_reg_ack();
    status = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    if (access_edge != cfg_edge)
      report_error($sformatf("bench order: %s: the access started on edge %0d", what, access_edge));
  endtask

  // A START taken runs the configured run, and one dropped leaves STATUS at 0 with no group out.
  task automatic start_near_core_release(input int phase, input int cfg_edge);
    logic [31:0] status;
    string what;
    bit taken;
    int polls;
    what = $sformatf("START on clk_cfg edge %0d after rst_core_n rose at phase %0d/%0d", cfg_edge, phase,
                     RELEASE_PHASES);
    if (record_taken != 0)
      start_feed(0, BEATS, 1);
    arm_output();
    busy_watch = cfg_edge <= LAST_DROPPED;
    start_after_core_release(phase, cfg_edge, what, status);
    taken = status[STATUS_BUSY] || status[STATUS_RUNNING] || status[STATUS_DONE];
    if (status[STATUS_ERR_ACCESS] || status[STATUS_ERR_REJECTED])
      report_error($sformatf("%s: STATUS 0x%08h after the write", what, status));

    if (taken) begin
      polls = 0;
      while (status[STATUS_BUSY] && polls < 100) begin
        read_status(status);
        polls++;
      end
      if (status[STATUS_BUSY] || (!status[STATUS_RUNNING] && !status[STATUS_DONE]))
        report_error($sformatf("%s: STATUS 0x%08h once BUSY cleared", what, status));
      finish_case(3'b000);
    end else begin
      #400;
      read_status(status);
      if (status !== 32'h0 || taken_since_reset != 0)
        report_error($sformatf("%s: taken although BUSY read 0 before STATUS showed it, STATUS 0x%08h, %0d groups",
                               what, status, taken_since_reset));
      taken = status[STATUS_RUNNING] || status[STATUS_DONE] || taken_since_reset != 0;
      compare_armed = 1'b0;
    end
    busy_watch = 1'b0;

    if (taken)
      starts_taken[cfg_edge]++;
    else
      starts_dropped[cfg_edge]++;
    if (cfg_edge <= LAST_DROPPED && taken)
      report_error($sformatf("%s: taken, STATUS 0x%08h", what, status));
    if (cfg_edge >= FIRST_TAKEN && !taken)
      report_error($sformatf("%s: dropped", what));
  endtask

  task automatic test_command_after_core_reset();
    deadline_ns = 150000.0;
    taps_free = 1'b1;
    power_up(1'b0);
    load_position_kernel(4'b0001);
    ready_mode = 0;
    program_position_run(8, 8'h80);
    start_feed(0, BEATS, 1);
    for (int phase = 0; phase < RELEASE_PHASES; phase++)
      for (int cfg_edge = 1; cfg_edge <= FIRST_TAKEN; cfg_edge++)
        start_near_core_release(phase, cfg_edge);
    for (int cfg_edge = 1; cfg_edge <= FIRST_TAKEN; cfg_edge++)
      $display("%s: START on clk_cfg edge %0d after the core reset: %0d dropped, %0d taken", now_text(), cfg_edge,
               starts_dropped[cfg_edge], starts_taken[cfg_edge]);
  endtask

  // DROPPED AFTER A SHORT CORE RESET
  // rst_ras_n is held over three clk_ras edges with out_ready low, so the full FIFO is lost and
  // DROPPED is non-zero before every core pulse.
  task automatic drop_fifo_groups(input int pass);
    logic [31:0] dropped_start;
    logic [31:0] dropped_now;
    ready_mode = 0;
    start_position_run(5000, 8'(8'h90 + pass));
    wait (received >= 20);
    register_read(REG_DROPPED, dropped_start);
    if (dropped_start !== 32'h0)
      report_error($sformatf("DROPPED reads %0d before any drop since the last core reset", dropped_start));

    ready_mode = 2;
    #80;
    assert_ras_reset();
    repeat (3)
      @(posedge ras_clock);
    #(0.4 * ras_period);
    rst_ras_n = 1'b1;
    ready_mode = 0;
    #60;
    if (gap_state == 1)
      resolve_gap();
    expect_dropped(dropped_start, $sformatf("rst_ras_n before core pulse %0d", pass), dropped_now);
    if (dropped_now === 32'h0)
      report_error("bench order: DROPPED still 0 before the core reset");
  endtask

  // The pulse falls between two clk_cfg edges, and the DROPPED read presented at its release starts
  // on the next edge. Odd passes keep out_ready high through the pulse.
  task automatic dropped_after_core_pulse(input realtime width_ns, input realtime phase_ns, input int pass);
    logic [31:0] dropped;
    string what;
    what = $sformatf("a %0.1f ns rst_core_n pulse %0.1f ns after clk_cfg", width_ns, phase_ns);
    drop_fifo_groups(pass);
    if (pass % 2 == 0)
      ready_mode = 2;
    #20;

    read_after_core_pulse(phase_ns, width_ns, REG_DROPPED, dropped);
    if (core_release_edges != 2)
      report_error($sformatf("bench order: the DROPPED read after %s started on edge %0d", what, core_release_edges - 1));
    if (dropped !== 32'h0)
      report_error($sformatf("DROPPED reads %0d in the first read after %s", dropped, what));

    register_read(REG_DROPPED, dropped);
    if (dropped !== 32'h0)
      report_error($sformatf("DROPPED reads %0d in the second read after %s", dropped, what));
    #200;
    register_read(REG_DROPPED, dropped);
    if (dropped !== 32'h0)
      report_error($sformatf("DROPPED reads %0d 200 ns after %s", dropped, what));
    compare_armed = 1'b0;
  endtask

  task automatic test_dropped_after_pulse();
    int pass;
    deadline_ns = 60000.0;
    taps_free = 1'b1;
    power_up(1'b0);
    load_position_kernel(4'b0001);
    pass = 0;
    for (int width = 0; width < 5; width++) begin
      for (int phase = 0; phase < 3; phase++) begin
        dropped_after_core_pulse(0.8 + 0.5 * width, 0.1 + 0.5 * phase, pass);
        pass++;
      end
    end
  endtask

  // RASTERIZER RESET WITH A GROUP OFFERED
  // rst_ras_n falls offset_ns before a rising clk_ras edge while a group is offered and out_ready is
  // high. That group never passes, so it must be counted in DROPPED with the rest of the FIFO.
  localparam int TAKEN_PHASES = 20;

  task automatic ras_reset_group_offered(input int phase);
    logic [31:0] dropped_start;
    logic [31:0] dropped_now;
    realtime offset;
    int offered_group;
    int tries;
    string what;
    offset = 0.01 + ras_period * phase / TAKEN_PHASES;
    what = $sformatf("rst_ras_n %0.0f ps before a clk_ras edge with a group offered", 1000.0 * offset);
    register_read(REG_DROPPED, dropped_start);

    tries = 0;
    do begin
      @(posedge ras_clock);
      #(ras_period - offset);
      tries++;
    end while ((out_valid !== 1'b1 || out_ready !== 1'b1) && tries < 100);
    if (out_valid !== 1'b1 || out_ready !== 1'b1) begin
      report_error({"bench order: no group offered with out_ready high for ", what});
      return;
    end
    offered_group = received;
    rst_ras_n = 1'b0;
    gap_state = 1;
    repeat (1 + phase % 3)
      @(posedge ras_clock);
    #(0.3 * ras_period);
    rst_ras_n = 1'b1;

    #60;
    if (gap_state == 1)
      resolve_gap();
    expect_dropped(dropped_start, what, dropped_now);
    $display("%s: group %0d was on offer at the reset", now_text(), offered_group);
    if (!compare_lost && gap_size == 0)
      report_error({"the group offered at the reset passed after it: ", what});
    #10;
  endtask

  task automatic test_ras_reset_taken();
    logic [31:0] status;
    deadline_ns = 60000.0;
    taps_free = 1'b1;
    power_up(1'b0);
    load_position_kernel(4'b0001);
    ready_mode = 0;
    start_position_run(8000, 8'hA1);
    wait (received >= 50);
    for (int phase = 0; phase < TAKEN_PHASES && !compare_lost; phase++)
      ras_reset_group_offered(phase);
    command(COMMAND_STOP);
    wait_run_end(1'b0, status);
    abandon_case();
  endtask

  // MAIN
  bit test_go = 0;

  initial begin : main
    realtime period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("error_lines=%d", error_lines))
      ;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 0.3 && period < 20.0)
        bi_period = period;
    end
    random_state = 32'h9E37_79B9 * (seed + 1) ^ 32'h2545_F491;
    if (random_state == 0)
      random_state = 1;
    test_mode = (test_name == "scan");
    clocks_go = 1'b1;
    $display("karaka_sinc_tb: test %s, seed %0d, clk_bi %0.3f ns", test_name, seed, bi_period);
    load_kernel_file();
    if (test_name != "workload" && test_name != "long" && test_name != "seams" && test_name != "backpressure" &&
        test_name != "single_band" && test_name != "resets" && test_name != "switch" && test_name != "scan" &&
        test_name != "errors" && test_name != "switch_rewrite" && test_name != "switch_release" && test_name != "stopped_high" &&
        test_name != "cfg_reset_stopped_clock" && test_name != "restart_after_reset_edge" &&
        test_name != "restart_after_wanting" && test_name != "switch_reset_high" &&
        test_name != "switch_select_after_reset" && test_name != "switch_restart_both_open" &&
        test_name != "stopped_way_out" && test_name != "status_after_pulse" && test_name != "ras_reset_order" &&
        test_name != "core_reset_out_valid" && test_name != "command_after_core_reset" &&
        test_name != "dropped_after_pulse" && test_name != "ras_reset_taken")
      fatal({"unknown test ", test_name});
    test_go = 1'b1;
  end

  task automatic end_of_test();
    $display("%s: clk_core shortest high %0.0f ps, low %0.0f ps, %0d kernel writes", now_text(),
             1000.0 * shortest_high, 1000.0 * shortest_low, kernel_loads);
    for (int row = ROW_STOPPED_HIGH; row <= ROW_BOTH_OPEN; row++)
      if (row_errors[row] != 0)
        $display("errors [%s] %0d", row_names[row], row_errors[row]);
    finish_bench();
  endtask

  // Each test is its own process, which keeps the generated code of each one small.
  initial begin
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "long") begin
      test_long();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "seams") begin
      test_seams();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "single_band") begin
      test_single_band();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "switch") begin
      test_switch();
      test_switch_select_after_reset();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "switch_rewrite") begin
      test_switch_rewrite();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "switch_release") begin
      test_switch_release();
      test_switch_restart_both_open();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "stopped_high") begin
      test_stopped_high();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "cfg_reset_stopped_clock") begin
      test_cfg_reset_stopped_clock();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "restart_after_reset_edge") begin
      test_restart_after_reset_edge();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "restart_after_wanting") begin
      test_restart_after_wanting();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "switch_reset_high") begin
      test_switch_reset_high();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "switch_select_after_reset") begin
      test_switch_select_after_reset();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "switch_restart_both_open") begin
      test_switch_restart_both_open();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "scan") begin
      test_scan();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "errors") begin
      test_errors();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "stopped_way_out") begin
      test_stopped_way_out();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "status_after_pulse") begin
      test_status_after_pulse();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ras_reset_order") begin
      test_ras_reset_order();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "core_reset_out_valid") begin
      test_core_reset_out_valid();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "command_after_core_reset") begin
      test_command_after_core_reset();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "dropped_after_pulse") begin
      test_dropped_after_pulse();
      end_of_test();
    end
  end

  initial begin
    wait (test_go);
    if (test_name == "ras_reset_taken") begin
      test_ras_reset_taken();
      end_of_test();
    end
  end

endmodule
