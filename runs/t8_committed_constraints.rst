Placement at TAPS = 8 on the committed constraints
==================================================

This run repeated the placement at TAPS = 8 with the flow's fixes for the
forwarded clock port and the scan_shift test controls, reading
constraints/*.sdc directly. It started from commit 7e2b441 with uncommitted
RTL edits to sinc_clock_switch, sinc_output_buffer, sinc_position,
sinc_registers and sinc_segment_writer. ``make place`` passed in all three
modes, and ``signoff run --early`` on its database ended in SIGNOFF PARTIAL
with no failure.

Cause and fix
-------------

The TAPS = 9 and 10 runs showed a scan_shift setup WNS of about -23 ns, all
of it on ``scan_en``. Placement runs in func_bi, where ``scan_en`` and
``test_mode`` are held at 0, and repair_design leaves a constant net alone,
so ``scan_en`` reached 6,212 pins on one wire. The flow now frees both ports
after the first repair_design and repairs again, which put 300 buffers on
``scan_en``::

    [INFO RSZ-0038] Inserted 300 buffers in 1 nets.

The scan_shift WNS that remains is a conflict in the constraints. Each reset
port is bounded by ``set_max_delay 833`` to everything it reaches, and in
scan_shift ``reg_rdata`` has an output delay of 4,000 ps on ``scan_clk``, so
the reset paths through the read data must arrive 3,167 ps before the launch::

    Startpoint: rst_cfg_n (input port)
    Endpoint: reg_rdata[7] (output port clocked by scan_clk)
                          833.0  833.0   max_delay
                        -4000.0 -3167.0   output external delay
                                -3582.1   slack (VIOLATED)

That is for the constraints to settle. Nothing in the layout can meet it.

.. list-table::
   :header-rows: 1

   * - Figure
     - TAPS = 9 run, before
     - This run, after
   * - scan_shift setup WNS (SS)
     - -23,099.5 ps (``scan_en``)
     - -3,582.1 ps (reset bound against the ``reg_rdata`` budget)
   * - Loads on the ``scan_en`` net
     - 6,212
     - 6 after buffering (trial on the TAPS = 9 database)

Early sign-off
--------------

``make early`` on this database took 2.5 minutes on eight cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 12 s
    PASS  constrained  26 of 26 items passed, 146 s
            note: timed by set_max_delay alone, with no port budget: rst_cfg_n, rst_core_n, rst_ras_n
    PASS  exceptions   3 of 3 items passed, 146 s
    PASS  sdc          36 of 36 items passed, 146 s
    SIGNOFF PARTIAL karaka_sinc (not signed off): 5 passed; ...

The first attempt failed in make, not in sign-off. The verdict line carries
the design's name and the checks left out, so the target now matches the
line's start.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis
     - 34,470
   * - Placed instances
     - 42,919
   * - Design area, SRAMs included
     - 16,984 um2 (51%)
   * - Final global placement overflow
     - 0.0991
   * - func_bi setup WNS, TNS (SS)
     - -23.7 ps, -51.5 ps
   * - func_sb setup WNS (SS)
     - +143.3 ps
   * - Hold WNS, TNS (FF)
     - -15.7 ps, -1,168.8 ps

The worst func_bi path, from ``u_position.remainder_carry_next[0]`` to
``u_position.fraction_carry[0]``, is in the position loop. The hold misses are
register to SRAM pins, which wait for the tree and hold repair.

The first step of ``make ci`` placed the design again later, on commit
78b47c2 with further edits to sinc_position. The position loop had been
reworked by then, and setup was met at placement in both functional modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - CI run on 78b47c2
   * - func_bi setup WNS, TNS (SS)
     - -23.7 ps, -51.5 ps
     - +16.9 ps, 0
   * - func_sb setup WNS (SS)
     - +143.3 ps
     - +183.0 ps
   * - Hold WNS, TNS (FF)
     - -15.7 ps, -1,168.8 ps
     - -14.6 ps, -1,418.9 ps
   * - scan_shift setup WNS (SS)
     - -3,582.1 ps
     - -3,586.4 ps
   * - Placed instances
     - 42,919
     - 42,740

The function checks of that CI run (lock, design, bench, coverage, mutants)
all passed. Its early and floorplan steps were stopped, because TAPS = 10 had
been committed to the RTL in the meantime and the flow still synthesized
TAPS = 8. The flow now takes TAPS from the RTL's default.

Not checked
-----------

- ``make place-check`` and ``make picture`` each rebuilt the flow from
  synthesis, because the RTL had changed again in between. The floorplan check
  (utilization 0.507, densest pin channel 42%, 6,123 scan flops) and the
  picture in this folder therefore come from later databases than the figures
  above, and their tree states were not all recorded.
- The early run does not judge slack, legal placement or clock latencies.
- The reset D pins of ``u_switch.u_core_run_bi``, ``u_switch.u_core_run_sb``
  and ``u_output.drop_counted`` reach only a reset port in test mode, so the
  flow's own scan_shift check did not list them once ``test_mode`` was freed.
  Sign-off's constrained check passed them.
