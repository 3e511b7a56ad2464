`timescale 1ns/1ps

module scan_shift_sim;

  `include "chains.svh"

  localparam int CYCLES = LONGEST + 256;
  localparam real PERIOD = 10.0;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  karaka_sinc dut (
    .clk_bi     (1'b0),
    .clk_sb     (1'b0),
    .clk_ras    (1'b0),
    .clk_cfg    (1'b0),
    .scan_clk   (scan_clk),
    .rst_core_n (1'b1),
    .rst_ras_n  (1'b1),
    .rst_cfg_n  (1'b1),
    .in_clk     (),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_first   (1'b0),
    .in_data    (128'd0),
    .in_tag     (8'd0),
    .out_valid  (),
    .out_ready  (1'b0),
    .out_data   (),
    .out_mark   (),
    .out_tag    (),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // Each chain gets its own xorshift stream, so that a bit that lands in
  // the wrong chain or the wrong position shows as a mismatch.
  bit stream [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[7];
      end
    end
  end

  // SHIFT
  // SDFH has only QN, so a chain of odd length delivers every bit inverted.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_cycle [CHAINS];
  bit first_expected [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_cycle[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 2);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        bit expected;
        entered = cycle + 1 - LENGTH[chain];
        if (entered < 0) continue;
        expected = stream[chain][entered] ^ LENGTH[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) begin
            first_cycle[chain] = cycle + 1;
            first_expected[chain] = expected;
            first_seen[chain] = scan_out[chain];
          end
          mismatches[chain]++;
        end
      end
    end

    report();
  end

  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("chain %2d %-8s length %5d: %0d bits matched", chain, DOMAIN[chain], LENGTH[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %2d %-8s length %5d: %0d of %0d bits wrong, first after edge %0d (expected %b, got %b)",
                 chain, DOMAIN[chain], LENGTH[chain], mismatches[chain], compared[chain], first_cycle[chain],
                 first_expected[chain], first_seen[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d edges", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  endtask

endmodule
