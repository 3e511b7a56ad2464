// Sin(x)/x display reconstructor of one acquisition channel.
module karaka_sinc #(
  parameter int TAPS = 10
) (
  input  logic         clk_bi,
  input  logic         clk_sb,
  input  logic         clk_ras,
  input  logic         clk_cfg,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_ras_n,
  input  logic         rst_cfg_n,

  output logic         in_clk,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_tag,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [47:0]  out_data,
  output logic [3:0]   out_mark,
  output logic [7:0]   out_tag,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // CLOCKS
  logic clk_bi_selected;
  logic clk_sb_selected;
  logic clk_ras_selected;
  logic clk_cfg_selected;
  logic clk_core;
  logic active_sb;
  logic silent_bi;
  logic silent_sb;
  logic rate_cfg;
  logic core_rate;
  logic core_ready;

  sinc_clock_mux u_mux_bi (
    .clk_functional (clk_bi),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_bi_selected)
  );

  sinc_clock_mux u_mux_sb (
    .clk_functional (clk_sb),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_sb_selected)
  );

  sinc_clock_mux u_mux_ras (
    .clk_functional (clk_ras),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_ras_selected)
  );

  sinc_clock_mux u_mux_cfg (
    .clk_functional (clk_cfg),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_cfg_selected)
  );

  // RESETS
  logic core_rst_n;
  logic ras_rst_n;
  logic cfg_rst_n;

  sinc_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  sinc_reset_sync u_ras_reset (
    .clk        (clk_ras_selected),
    .rst_n      (rst_ras_n),
    .test_mode  (test_mode),
    .rst_n_sync (ras_rst_n)
  );

  sinc_reset_sync u_cfg_reset (
    .clk        (clk_cfg_selected),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_n)
  );

  logic suspect;

  sinc_clock_switch u_switch (
    .clk_bi     (clk_bi_selected),
    .clk_sb     (clk_sb_selected),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .rate_cfg   (rate_cfg),
    .select     (core_rate),
    .core_ready (core_ready),
    .clk_core   (clk_core),
    .active_sb  (active_sb),
    .silent_bi  (silent_bi),
    .silent_sb  (silent_sb),
    .suspect    (suspect)
  );

  assign in_clk = clk_core;

  // REGISTERS
  logic         run_start;
  logic         run_stop;
  logic [5:0]   cfg_factor;
  logic [19:0]  cfg_start_sample;
  logic [4:0]   cfg_start_numerator;
  logic [7:0]   cfg_segments;
  logic [23:0]  cfg_points;
  logic [19:0]  cfg_trig_sample;
  logic         cfg_trig_enable;
  logic         cfg_kset;
  logic         kernel_write;
  logic [7:0]   kernel_address;
  logic [3:0]   kernel_mask;
  logic [127:0] kernel_data;
  logic         running;
  logic         run_done;
  logic [7:0]   bank_state;
  logic         framing_error;
  logic [15:0]  dropped;

  sinc_registers #(.TAPS(TAPS)) u_registers (
    .clk_cfg             (clk_cfg_selected),
    .cfg_rst_n           (cfg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .rate_cfg            (rate_cfg),
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .test_mode           (test_mode),
    .run_start           (run_start),
    .run_stop            (run_stop),
    .cfg_factor          (cfg_factor),
    .cfg_start_sample    (cfg_start_sample),
    .cfg_start_numerator (cfg_start_numerator),
    .cfg_segments        (cfg_segments),
    .cfg_points          (cfg_points),
    .cfg_trig_sample     (cfg_trig_sample),
    .cfg_trig_enable     (cfg_trig_enable),
    .cfg_kset            (cfg_kset),
    .core_rate           (core_rate),
    .core_ready          (core_ready),
    .kernel_write        (kernel_write),
    .kernel_address      (kernel_address),
    .kernel_mask         (kernel_mask),
    .kernel_data         (kernel_data),
    .running             (running),
    .run_done            (run_done),
    .bank_state          (bank_state),
    .framing_error       (framing_error),
    .dropped             (dropped),
    .active_sb           (active_sb),
    .silent_bi           (silent_bi),
    .silent_sb           (silent_sb),
    .suspect             (suspect)
  );

  // SEGMENT WRITER AND RECORD BANKS
  logic [3:0]   bank_write;
  logic [7:0]   bank_write_address;
  logic [127:0] bank_write_data;
  logic [3:0]   bank_full;
  logic [31:0]  bank_segment;
  logic [31:0]  bank_tag;
  logic [3:0]   bank_release;
  logic [3:0]   bank_read;
  logic [31:0]  bank_read_address;
  logic [511:0] bank_read_data;

  sinc_segment_writer u_writer (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .running            (running),
    .cfg_segments       (cfg_segments),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_first           (in_first),
    .in_data            (in_data),
    .in_tag             (in_tag),
    .bank_release       (bank_release),
    .bank_write         (bank_write),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_full          (bank_full),
    .bank_segment       (bank_segment),
    .bank_tag           (bank_tag),
    .bank_state         (bank_state),
    .framing_error      (framing_error)
  );

  sinc_sram u_bank0 (
    .clk   (clk_core),
    .ce    (bank_write[0] || bank_read[0]),
    .we    (bank_write[0]),
    .addr  (bank_write[0] ? bank_write_address : bank_read_address[7:0]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[127:0])
  );

  sinc_sram u_bank1 (
    .clk   (clk_core),
    .ce    (bank_write[1] || bank_read[1]),
    .we    (bank_write[1]),
    .addr  (bank_write[1] ? bank_write_address : bank_read_address[15:8]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[255:128])
  );

  sinc_sram u_bank2 (
    .clk   (clk_core),
    .ce    (bank_write[2] || bank_read[2]),
    .we    (bank_write[2]),
    .addr  (bank_write[2] ? bank_write_address : bank_read_address[23:16]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[383:256])
  );

  sinc_sram u_bank3 (
    .clk   (clk_core),
    .ce    (bank_write[3] || bank_read[3]),
    .we    (bank_write[3]),
    .addr  (bank_write[3] ? bank_write_address : bank_read_address[31:24]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[511:384])
  );

  // POSITION AND WINDOW
  logic [31:0]         kernel_read_address;
  logic [1:0]          fill_write;
  logic [3:0]          fill_bank;
  logic [31:0]         fill_word;
  logic                extract_valid;
  logic [3:0]          extract_offset;
  logic [5:0]          extract_spread;
  logic                extract_low_slot;
  logic [1:0]          extract_use;
  logic [31:0]         extract_word;
  logic                stage_pop;
  logic                group_valid;
  logic [3:0]          group_mark;
  logic [7:0]          group_tag;
  logic [47:0]         group_data;
  logic [4*TAPS*8-1:0] lane_taps;

  sinc_position #(.TAPS(TAPS)) u_position (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .run_start           (run_start),
    .run_stop            (run_stop),
    .cfg_factor          (cfg_factor),
    .cfg_start_sample    (cfg_start_sample),
    .cfg_start_numerator (cfg_start_numerator),
    .cfg_segments        (cfg_segments),
    .cfg_points          (cfg_points),
    .cfg_trig_sample     (cfg_trig_sample),
    .cfg_trig_enable     (cfg_trig_enable),
    .cfg_kset            (cfg_kset),
    .core_rate           (core_rate),
    .bank_full           (bank_full),
    .bank_segment        (bank_segment),
    .bank_tag            (bank_tag),
    .stage_pop           (stage_pop),
    .running             (running),
    .run_done            (run_done),
    .bank_release        (bank_release),
    .bank_read           (bank_read),
    .bank_read_address   (bank_read_address),
    .kernel_read_address (kernel_read_address),
    .fill_write          (fill_write),
    .fill_bank           (fill_bank),
    .fill_word           (fill_word),
    .extract_valid       (extract_valid),
    .extract_offset      (extract_offset),
    .extract_spread      (extract_spread),
    .extract_low_slot    (extract_low_slot),
    .extract_use         (extract_use),
    .extract_word        (extract_word),
    .group_valid         (group_valid),
    .group_mark          (group_mark),
    .group_tag           (group_tag)
  );

  sinc_window #(.TAPS(TAPS)) u_window (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bank_read        (bank_read),
    .bank_read_data   (bank_read_data),
    .fill_write       (fill_write),
    .fill_bank        (fill_bank),
    .fill_word        (fill_word),
    .extract_valid    (extract_valid),
    .extract_offset   (extract_offset),
    .extract_spread   (extract_spread),
    .extract_low_slot (extract_low_slot),
    .extract_use      (extract_use),
    .extract_word     (extract_word),
    .lane_taps        (lane_taps)
  );

  // LANES
  sinc_lane #(.TAPS(TAPS)) u_lane0 (
    .clk                 (clk_core),
    .kernel_write        (kernel_write),
    .kernel_select       (kernel_mask[0]),
    .kernel_address      (kernel_address),
    .kernel_data         (kernel_data),
    .kernel_read_address (kernel_read_address[7:0]),
    .taps                (lane_taps[0*TAPS*8 +: TAPS*8]),
    .point               (group_data[11:0])
  );

  sinc_lane #(.TAPS(TAPS)) u_lane1 (
    .clk                 (clk_core),
    .kernel_write        (kernel_write),
    .kernel_select       (kernel_mask[1]),
    .kernel_address      (kernel_address),
    .kernel_data         (kernel_data),
    .kernel_read_address (kernel_read_address[15:8]),
    .taps                (lane_taps[1*TAPS*8 +: TAPS*8]),
    .point               (group_data[23:12])
  );

  sinc_lane #(.TAPS(TAPS)) u_lane2 (
    .clk                 (clk_core),
    .kernel_write        (kernel_write),
    .kernel_select       (kernel_mask[2]),
    .kernel_address      (kernel_address),
    .kernel_data         (kernel_data),
    .kernel_read_address (kernel_read_address[23:16]),
    .taps                (lane_taps[2*TAPS*8 +: TAPS*8]),
    .point               (group_data[35:24])
  );

  sinc_lane #(.TAPS(TAPS)) u_lane3 (
    .clk                 (clk_core),
    .kernel_write        (kernel_write),
    .kernel_select       (kernel_mask[3]),
    .kernel_address      (kernel_address),
    .kernel_data         (kernel_data),
    .kernel_read_address (kernel_read_address[31:24]),
    .taps                (lane_taps[3*TAPS*8 +: TAPS*8]),
    .point               (group_data[47:36])
  );

  // OUTPUT BUFFER
  sinc_output_buffer u_output (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .clk_ras     (clk_ras_selected),
    .ras_rst_n   (ras_rst_n),
    .test_mode   (test_mode),
    .group_valid (group_valid),
    .group_data  (group_data),
    .group_mark  (group_mark),
    .group_tag   (group_tag),
    .stage_pop   (stage_pop),
    .dropped     (dropped),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_mark    (out_mark),
    .out_tag     (out_tag)
  );

  // SCAN
  // The chains are stitched after synthesis, which drives scan_out.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
