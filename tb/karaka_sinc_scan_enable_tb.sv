`timescale 1ns/1ps

module karaka_sinc_scan_enable_tb;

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
  localparam logic [11:0] REG_KERNEL_DATA = 12'h030;
  localparam logic [11:0] REG_KERNEL_WRITE = 12'h040;

  localparam logic [31:0] COMMAND_START = 32'h1;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_BUSY = 4;

  // Inputs change this long after a clock edge, never on it.
  localparam realtime DRIVE_DELAY = 0.05;

  localparam int BEATS = 256;
  localparam int CASE_GROUPS = 14000;   // workload case, L = 4
  localparam int POINTS = 400;
  localparam int SHIFT_EDGES = 37;      // clk_core edges with scan_en high
  localparam logic [63:0] EXPECT_FILL = 64'hF0F0_0000_0000_0000;
  localparam logic [127:0] KERNEL_FILL = 128'h5A17_C3E9_0D42_B86F_1E73_A0C5_9B24_6D81;

  string test_name = "position_shift";
  int errors = 0;
  realtime deadline_ns = 200000.0;

  // CLOCKS
  // clk_ras runs at the period of clk_bi, as the grade's bench top does, so
  // the one file serves both configurations.
  realtime bi_period = 0.833;
  realtime sb_period = 1.000;
  realtime ras_period = 0.833;
  realtime cfg_period = 4.000;
  realtime scan_period = 10.000;
  bit clocks_go = 0;

  logic clk_bi = 1'b0;
  logic clk_sb = 1'b0;
  logic clk_ras = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;

  // RESETS AND TEST
  logic rst_core_n = 1'b1;
  logic rst_ras_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic test_mode = 1'b1;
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

  // Test mode runs every domain from scan_clk.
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
  function automatic void report_error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns [%s]: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fatal(string text);
    report_error(text);
    finish_bench();
  endtask

  // CLOCK GENERATORS
  function automatic realtime high_time(realtime period);
    return $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  initial begin : clock_bi
    wait (clocks_go);
    forever begin
      clk_bi = 1'b1;
      #(high_time(bi_period));
      clk_bi = 1'b0;
      #(bi_period - high_time(bi_period));
    end
  end

  initial begin : clock_sb
    wait (clocks_go);
    #0.123;
    forever begin
      clk_sb = 1'b1;
      #(high_time(sb_period));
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
      #(cfg_period - high_time(cfg_period));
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
      #1000;
      if ($realtime > deadline_ns)
        fatal($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    end
  end

  // CASE DATA
  logic [127:0] kernel_table [0:255];
  logic [31:0] case_config [0:15];
  logic [127:0] case_record [0:4*BEATS-1];      // four segments, of which the run takes the first
  logic [7:0] case_tags [0:7];
  logic [63:0] case_expect [0:CASE_GROUPS];

  task automatic load_workload();
    foreach (case_config[i])
      case_config[i] = 32'hFFFF_FFFF;
    foreach (case_expect[i])
      case_expect[i] = EXPECT_FILL;
    foreach (kernel_table[i])
      kernel_table[i] = KERNEL_FILL;
    $readmemh("tests/cases/kernel.memh", kernel_table);
    $readmemh("tests/cases/workload.cfg.memh", case_config);
    $readmemh("tests/cases/workload.record.memh", case_record);
    $readmemh("tests/cases/workload.tags.memh", case_tags);
    $readmemh("tests/cases/workload.expect.memh", case_expect);
    if (kernel_table[63] === KERNEL_FILL)
      fatal("kernel.memh does not hold set 0");
    if (case_config[0] !== 32'd4 || case_config[5] !== 32'd0 || int'(case_config[6]) != CASE_GROUPS)
      fatal("workload case is not L = 4 on clk_bi with 14000 groups");
    if (case_expect[CASE_GROUPS - 1][63:60] !== 4'h0 || case_expect[CASE_GROUPS] !== EXPECT_FILL)
      fatal("workload.expect.memh does not hold 14000 groups");
  endtask

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [11:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge cfg_clock);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(posedge cfg_clock);
      cycles++;
      if (cycles > 40)
        fatal($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      register_read(REG_STATUS, status);
      polls++;
      if (polls > 200)
        fatal("STATUS.BUSY did not clear");
    end while (status[STATUS_BUSY]);
  endtask

  // INGEST DRIVER
  // One segment, beat 0 first, offered in every cycle.
  bit feed_active = 0;
  int feed_position = 0;
  int beats_taken = 0;

  always @(posedge in_clk) begin
    if (in_valid && in_ready) begin
      beats_taken++;
      feed_position++;
    end
    #(DRIVE_DELAY);
    if (feed_active && feed_position < BEATS) begin
      in_valid = 1'b1;
      in_first = (feed_position == 0);
      in_data = case_record[feed_position];
      in_tag = case_tags[0];
    end else begin
      in_valid = 1'b0;
      in_first = 1'b0;
    end
  end

  // OUTPUT CHECKER
  // Groups must follow the model, with exactly one gap of SHIFT_EDGES groups.
  bit ready_enable = 0;
  int received = 0;
  int skipped = 0;
  int gap_at = -1;

  function automatic string group_text(logic [63:0] word);
    return $sformatf("tag %02h mark %b points %0d %0d %0d %0d", word[59:52], word[51:48],
                     $signed(word[11:0]), $signed(word[23:12]), $signed(word[35:24]), $signed(word[47:36]));
  endfunction

  function automatic void check_group(logic [63:0] word);
    int index;
    index = received + skipped;
    if (received >= POINTS) begin
      report_error($sformatf("group %0d beyond POINTS = %0d: %s", received, POINTS, group_text(word)));
    end else if (word !== case_expect[index]) begin
      if (skipped == 0 && word === case_expect[index + SHIFT_EDGES]) begin
        skipped = SHIFT_EDGES;
        gap_at = received;
      end else begin
        report_error($sformatf("group %0d got %s, expected model group %0d: %s", received, group_text(word),
                               index, group_text(case_expect[index])));
      end
    end
    received++;
  endfunction

  always @(posedge ras_clock) begin
    if (out_valid && out_ready)
      check_group({4'h0, out_tag, out_mark, out_data});
    #(DRIVE_DELAY);
    out_ready = ready_enable;
  end

  // POWER-UP
  // In test mode every reset synchronizer follows its pin.
  task automatic power_up();
    logic [31:0] id;
    logic [31:0] status;
    #0.2;
    rst_core_n = 1'b0;
    rst_ras_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(posedge scan_clk);
    #(DRIVE_DELAY);
    rst_cfg_n = 1'b1;
    rst_ras_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(posedge scan_clk);
    register_read(REG_ID, id);
    if (id[31:8] !== 24'h4B5301 || id[7:0] !== 8'd10)
      fatal($sformatf("ID reads 0x%08h, the cases were made for TAPS = 10", id));
    wait_not_busy(status);
    if (status !== 32'h0)
      report_error($sformatf("STATUS 0x%08h after power-up", status));
  endtask

  task automatic load_kernel_set0();
    logic [31:0] status;
    for (int phase = 0; phase < 64; phase++) begin
      for (int j = 0; j < 4; j++)
        register_write(REG_KERNEL_DATA + 12'(4 * j), kernel_table[phase][32 * j +: 32]);
      register_write(REG_KERNEL_WRITE, {20'h0, 4'hF, 8'(phase)});
      wait_not_busy(status);
      if (status[7:5] !== 3'b000)
        fatal($sformatf("kernel write to 0x%02h refused, STATUS 0x%08h", phase, status));
    end
  endtask

  // POSITION SHIFT
  // scan_en is the test enable of every clock gate. Held high in test mode
  // while issue waits for a credit, it clocks the position registers of
  // sinc_position on every edge, and at L = 4 each edge steps every lane by
  // exactly one group (4/L = 1 sample, no fraction step). The groups issued
  // after it are therefore the model's groups SHIFT_EDGES further on.
  task automatic test_position_shift();
    logic [31:0] status;
    logic [31:0] points_register;

    power_up();
    load_kernel_set0();

    register_write(REG_FACTOR, case_config[0]);
    register_write(REG_START, case_config[1]);
    register_write(REG_SEGMENTS, 32'd1);
    register_write(REG_POINTS, POINTS);
    register_write(REG_TRIG, case_config[4]);
    register_write(REG_CTRL, case_config[5]);
    register_read(REG_POINTS, points_register);
    if (points_register !== POINTS)
      report_error($sformatf("POINTS reads 0x%08h", points_register));

    // start with out_ready low, so that issue stops on credits
    feed_active = 1'b1;
    register_write(REG_COMMAND, COMMAND_START);
    wait_not_busy(status);
    if (!status[STATUS_RUNNING] || status[7:5] !== 3'b000)
      report_error($sformatf("START taken but STATUS is 0x%08h", status));
    wait (beats_taken == BEATS);
    repeat (200) @(posedge in_clk);
    if (received != 0)
      report_error($sformatf("%0d groups delivered with out_ready low", received));

    @(posedge in_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b1;
    repeat (SHIFT_EDGES) @(posedge in_clk);
    #(DRIVE_DELAY);
    scan_en = 1'b0;
    repeat (20) @(posedge in_clk);

    ready_enable = 1'b1;
    wait (received >= POINTS);
    repeat (50) @(posedge in_clk);
    wait_not_busy(status);
    if (status[STATUS_RUNNING] || !status[STATUS_DONE] || status[15:8] !== 8'h0 || status[7:5] !== 3'b000)
      report_error($sformatf("STATUS 0x%08h at the end of the run, expected DONE with banks free", status));
    if (received != POINTS)
      report_error($sformatf("%0d groups delivered, POINTS = %0d", received, POINTS));
    if (gap_at < 0)
      report_error($sformatf("scan_en high for %0d clk_core edges moved the positions by 0 groups, expected %0d",
                             SHIFT_EDGES, SHIFT_EDGES));
    else if (gap_at == 0)
      report_error("no group issued before scan_en rose");
    $display("%0.3f ns: %0d groups, positions moved by %0d groups after group %0d", $realtime, received,
             skipped, gap_at);
  endtask

  // MAIN
  initial begin : main
    realtime period;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 0.3 && period < 20.0) begin
        bi_period = period;
        ras_period = period;
      end
    end
    $display("karaka_sinc_scan_enable_tb: test %s, clk_bi and clk_ras %0.3f ns", test_name, bi_period);
    if (test_name != "position_shift")
      fatal({"unknown test ", test_name});
    load_workload();
    clocks_go = 1'b1;
    test_position_shift();
    finish_bench();
  end

endmodule
