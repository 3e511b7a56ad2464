Reset budgets in scan_shift
===========================

The t10_placement run left scan_shift at -3,623.8 ps. The reset ports were
bounded by ``set_max_delay 833`` in every mode, and in test mode the reset
synchronizers pass the pin straight through, so the bound also ran from
``rst_cfg_n`` through the ``reg_ack`` gate to ``reg_rdata``, whose scan_shift
output budget is 4,000 ps of the 10 ns period. No layout could meet both.

In scan_shift the tester drives the resets on ``scan_clk`` like any other
input, so constraints/scan_shift.sdc now gives them the chains' 40% input
budget from the mean ``scan_clk`` arrival, and signoff/karaka_sinc.toml adds
the matching port entry for that mode. The functional modes keep the
833 ps bound. The RTL and the placement are the same as in t10_placement
(placement reran only because the SDC files are among its inputs).

.. list-table::
   :header-rows: 1

   * - Figure
     - t10_placement
     - This run
   * - scan_shift setup WNS (SS)
     - -3,623.8 ps
     - +1,494.7 ps
   * - scan_shift hold WNS (FF)
     - -14.0 ps
     - -14.0 ps
   * - func_bi / func_sb setup WNS (SS)
     - +1.8 / +167.1 ps
     - +1.8 / +167.1 ps
   * - Placement run time, 8 threads
     - 446 s
     - 367 s (other runs shared the machine)

``make early`` passed lock, placement, constrained (26 items), exceptions and
sdc (36 items) in all modes, and ``make place-check`` passed. The hold misses
at FF are register-to-SRAM inputs, left for hold repair after the clock tree.
Nothing past placement was run.
