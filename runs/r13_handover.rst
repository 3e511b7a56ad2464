Clock switch handover of release 1.3
====================================

Release 1.3 changes the clock switch and the core's select register so that
neither fault of release 1.1 can happen (doc/plan.rst, Clock switch). The
RTL is commit a39def1. Everything below was run on that RTL with Verilator
5.046 and signoff 1.6d.

Causes and changes
------------------

switch_select_after_reset came from the select register. It loaded the
synchronized active source for three cycles after the core reset release,
and when ``clk_core`` stopped between the two gates during the release, it
kept the source that ``clk_core`` had left. Both sides then followed it
back. The select register now loads CTRL.RATE, through a two-flop
synchronizer into ``clk_core``, while the core is in reset and for three
cycles after the release. A new flop, ``core_ready``, rises on the edge of
the last load, and the sides see the core leave reset only at
``core_ready``. Up to then they follow CTRL.RATE, so the select holds the
rate that they followed when they hand over to it.

switch_restart_both_open came from a side that restarted with synchronizer
contents from before its stop. It took an acknowledge that the other side
had already withdrawn and opened beside it. A side that sees the other
source silent for 12 of its cycles, with its own gate and open flop shut,
now re-arms the other side if that side's gate is shut too. The re-arm
clears the silent side's synchronizers, request, acknowledge and open flop,
so it acts after a restart only on what it samples anew. The gate flops
and the edge toggles are left alone. The edge toggles got reset
synchronizers of their own, because a toggle cleared by the re-arm looked
like a restart to the watching side and delayed the hold by a whole count
(seen in the switch run at 833 ps before the change).

The hold now needs 16 cycles of want as well as 16 quiet cycles, in place
of four cycles of want. The hold is then counted from the latest of the
stopped source's last rising edge, the watching side's reset release and
the start of its want, as P3 states. With four cycles, a CTRL.RATE write
made while ``clk_core`` was stopped brought the hold five cycles after the
want (the SILENT trace of runs/switch_faults_bench.rst).

Bench
-----

The bench is that of runs/switch_faults_bench.rst. The two fault sequences
run inside the switch and switch_release runs, since sign-off's run list
holds at most 12 runs.

.. list-table:: Errors per run, release 1.1's switch (e4384bf) and release 1.3's (a39def1)
   :header-rows: 1

   * - Run
     - 750 ps, 1.1
     - 750 ps, 1.3
     - 833 ps, 1.1
     - 833 ps, 1.3
   * - switch (with switch_select_after_reset)
     - 40 (first 40 printed)
     - 0
     - 40
     - 0
   * - switch_release (with switch_restart_both_open)
     - 42
     - 0
     - 35
     - 0
   * - switch_select_after_reset alone
     - 40
     - 0
     - 40
     - 0
   * - switch_restart_both_open alone
     - 40
     - 0
     - 35
     - 0
   * - restart_after_wanting, stopped_high, switch_reset_high,
       restart_after_reset_edge, switch_rewrite, cfg_reset_stopped_clock,
       resets
     - 0
     - 0
     - 0
     - 0

Sign-off on the RTL (``--only bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Check
     - karaka_sinc (833 ps)
     - karaka_sinc_g133 (750 ps)
   * - bench
     - 19 of 19
     - 19 of 19
   * - coverage
     - 99.8% of lines, 99.1% of branches
     - 99.8% of lines, 99.1% of branches
   * - mutants
     - 90.0% of all, 95.0% of control
     - 90.0% of all, 95.0% of control

The grade's coverage and mutant checks had been blocked by the
switch_release bench assumption and are measured now. Three mutants
survive in both configurations. One is in the switch: survivor 8,
``edge_sb_last`` never reset, which changes only the first compare after a
reset, where a false change restarts the quiet count one cycle late
(doc/plan.rst, Verification). No bench or proof test catches it yet.

The crossings check on the grade's netlist of this RTL passes 18 of 18,
with the re-arm, ``core_ready`` and the edge toggles' reset synchronizers
listed in both sign-off configurations.

Not run
-------

- The proof on this RTL is recorded in runs/switch_proof.rst.
- Gate-level runs, the routed switch simulation with the new sequences,
  and the four-state run of the new switch.
- The scan enable bench was run by sign-off's bench check only.
