Grade g133 with the token switch (t24)
======================================

Run t24 builds the grade g133 from the tree with the token switch of
73bae35, in a clean clone at eight threads (``make GRADE=g133 THREADS=8
layout``, 98 minutes). The clone was then brought to 190195b, which changes
no input of the layout (the stamps hold), for ``make GRADE=g133 THREADS=8
signoff SIGNOFF_ARGS=--record``. It is the grade's run of record for release
1.3, and it fails on the clock slew at the switch flops.

Tree stage
----------

Both margins of release 1.2 held at the tree stage (edge trace and clock
tree check on 6_2_cts.odb, SS, estimated wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - t20 (release 1.2)
     - t21 (trial)
     - t24
   * - clk_core latest rise, func_bi
     - 454.3 ps
     - 448.6 ps
     - 436.2 ps
   * - low pulse, func_bi
     - 363.5 ps
     - 363.7 ps
     - 364.4 ps

The tree stage's settings are unchanged: a BUFx16f root, BUFx12f levels,
the INVx3 merge inverter and the trunk of two buffers.

Sign-off
--------

``SIGNOFF FAIL karaka_sinc_g133 (not signed off): 26 passed; failed: clocks;
open: rtl``. lock, antenna, rebuilt, levels, faults and record are not
applicable (the clone has no lock folder beside it, so the lock check is
not applicable there and is made by CI's run).

::

   fail slew/func_bi/TT: 68.181 ps (at most 60), u_switch.u_watch_bi.u_sync_3.q$_DFF_PN0_/CLK; 88 of 6695 pins over

The flow puts every switch flop of a side on one BUFx6f leaf
(``clkbuf_bi_switch``, ``clkbuf_sb_switch``, flow/6_2_cts.tcl), which the
tree builder then skips. The token switch has 51 flops on each source clock,
against about 25 in release 1.1, because the stop watch's slot flops are
clocked by the watched source, so one leaf now drives 50 clock pins. The
fix is to split each side's flops over several leaf buffers placed among
them, as the release 1.3 ECO does with BUFx6f leaves, and to judge the
slew at the tree stage. It needs the grade's layout again from the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - t20 (release 1.2)
     - t24
   * - setup slack, worst (SS)
     - +21.0 ps
     - +21.2 ps
   * - hold slack, worst (FF)
     - +7.4 ps
     - +8.1 ps
   * - clk_core insertion, func_bi and func_sb (SS)
     - 416.2 and 413.8 ps
     - 393.2 and 389.2 ps
   * - clk_core skew
     - 66.6 ps
     - 62.9 ps
   * - clk_ras insertion and skew
     - 184.6 and 11.3 ps
     - 186.6 and 13.0 ps
   * - clock slew, worst (TT)
     - 37.5 ps
     - 68.2 ps (limit 60)
   * - placed cells
     - 48,031
     - 47,779
   * - SLVT share
     - 0.81%
     - 0.6%
   * - static IR drop
     - 1.27% at 88.0 mW
     - 1.13% (7.1 mV) at 88.0 mW
   * - forwarded clock, from the mean clk_core arrival
     - -15.8 ps
     - -13.2 ps
   * - bench, coverage, mutants, gatesim
     - open
     - 19 of 19, pass, pass, 24 of 24
   * - crossings
     - 1,278 listed
     - 18 of 18 items
   * - rtl
     - open, 224 of 6,727
     - open, 224 of 6,768 (tool item)

The project's own checks passed on 6_final: four-state, SLVT share, clock
tree (skew and insertion), scan chains, scan shift through 16 chains, shift
exceptions and the forwarded clock in both rate modes. The routed switch
simulation and the edge trace results are in the section below.

Routed switch simulation
------------------------

``make switch-sim`` on 6_final passed at SS and FF, with the cases that
runs/switch_faults_bench.rst added (switch_select_after_reset,
switch_restart_both_open and a restart within 3 ps of the other source's
rising edge) and no short pulse or both-gates error in any case:

::

   SHORTEST switch_select_after_reset: merge gate high 373.0 low 377.0 ps, clock pins high 377.0 ps (u_switch_2e_u_gate_bi/Y) low 365.0 ps (...), 0 short, 0 errors
   SHORTEST restart_on_other_edge: merge gate high 374.0 low 376.0 ps, clock pins high 376.0 ps (...) low 368.0 ps (...), 0 short, 0 errors
   SWITCH_SIM PASS 6_final ss
   SWITCH_SIM PASS 6_final ff

The shortest clock pin pulse is 365.0 ps at SS and 368.0 ps at FF, against
the grade's 360 ps (t20: 361.0 and 366.0 ps). The picture of the routed
layout is runs/t24_routed.png.

Not run
-------

The hand-off (``make GRADE=g133 handoff``) and the ``--release`` run, which
wait for the slew fix.
