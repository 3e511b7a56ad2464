Placement at TAPS = 10
======================

This is the first placement at the chosen TAPS = 10, from commit 2c4b9b4
with no uncommitted RTL change. The flow took TAPS from the RTL's default.
``make place`` passed in all three modes, ``make early`` ended in SIGNOFF
PARTIAL with lock, placement (taps), constrained, exceptions and sdc passed,
and ``make place-check`` passed (utilization 0.510, densest pin channel 41%,
6,401 scan flops).

Setup is met at placement in both functional modes, by 1.8 ps in func_bi.
The hold misses are all register to SRAM pins (for example
``bank_write_data[9]`` into ``u_bank0.u_ram``, -14.0 ps at FF), which wait for
the clock tree and hold repair. The scan_shift WNS is still the reset bound
against the ``reg_rdata`` budget described in t8_committed_constraints.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS = 10, earlier RTL (taps.rst)
     - This run
   * - Cells after synthesis
     - 38,771
     - 38,957
   * - Placed instances
     - 47,291
     - 47,628
   * - Design area, SRAMs included
     - 17,485 um2
     - 17,618 um2 (51%)
   * - Core
     - 235.008 um by 146.880 um
     - 235.008 um by 146.880 um
   * - Final global placement overflow
     - 0.0987
     - 0.0992
   * - func_bi setup WNS, TNS (SS)
     - -95.1 ps, -3,014.3 ps
     - +1.8 ps, 0
   * - func_sb setup WNS (SS)
     - +71.9 ps
     - +167.1 ps
   * - Hold WNS, TNS (FF)
     - -14.7 ps, -1,391.4 ps
     - -14.0 ps, -1,596.0 ps
   * - scan_shift setup WNS (SS)
     - -25,493.7 ps (unbuffered ``scan_en``)
     - -3,623.8 ps
   * - Placement run time, 8 threads
     - 283 s on 4 threads
     - 446 s

Of the 337 extra instances, 318 are the buffers on ``scan_en``.

Not checked
-----------

- Setup has 1.8 ps of margin on estimated parasitics with ideal clocks, and
  the tree, routing and hold repair are not built yet.
- The run time was measured on a shared machine.
