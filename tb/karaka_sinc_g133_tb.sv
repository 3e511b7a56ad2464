`timescale 1ns/1ps

module karaka_sinc_g133_tb;

  karaka_sinc_tb bench ();

  // CLK_RAS PERIOD
  // The released bench applies +period_ns to clk_bi alone. The grade runs clk_ras at the same
  // period, so it is set here at time zero, well before the first clk_ras edge at 0.301 ns.
  initial begin : ras_clock
    realtime period;
    if ($value$plusargs("period_ns=%f", period)) begin
      if (period > 0.3 && period < 20.0)
        bench.ras_period = period;
    end
    $display("karaka_sinc_g133_tb: clk_ras %0.3f ns", bench.ras_period);
  end

endmodule
