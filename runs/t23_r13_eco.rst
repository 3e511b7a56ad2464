Release 1.3 ECO of the token switch (t23)
=========================================

Run t23 patches the token switch of 73bae35 into release 1.1's final
database (``make v1.1``, matching eco/v1.1.sha256) with ``make eco-layout
THREADS=4`` in this checkout's build/flow, on the flow of f8d0bda. It is not
a clean clone and not a run of record.

Patch faults of t22
-------------------

Sign-off of t22 failed on the patch itself (runs/t22_r13_eco.rst). The
causes, and the fixes in flow/8_patch_cone.py and flow/8_1_patch.tcl:

- The removal sweep ignored base nets that new cells still read. In t22,
  ``u_switch.eco_68739_/B`` read ``u_switch.eco_36091_``, whose drivers
  were removed, and the drivers of the switch's side reset nets went too,
  which gave the six undriven pins, the 66 registers whose resets differed
  in equiv and the gate-level runs that hung on STATUS.BUSY. Such reads now
  count as loads, so their drivers stay.
- The net choice preferred the driver's own net, which for ``rst_core_n``
  is the port net. Port nets now rank last, and the script stops if only a
  port net fits.
- 8_1_patch.tcl now checks that every new or changed input has a driver
  and reads no port net, and that every input of a new cell is connected.
  Both checks were seen failing on damaged cone files ("u_switch.eco_37391_/A
  reads the port net rst_core_n", "u_switch.eco_45743_/A reads
  u_switch.eco_14468_, which nothing drives").
- Clock slew: t22's far synchronizer stages sat on a 50 um branch of the
  switch leaf. A switch flop more than 12 um from its leaf buffer now moves
  to a new BUFx6f buffer placed among its group, at most two deep. Six
  buffers (``clkbuf_{bi,sb}_switch_1..3``) took 33 flops of each side. The
  gate flops' inverter stays on the leaf, and the gates, merge and muxes
  are untouched.
- The boundary takes the settle count's new reset synchronizer
  (``u_registers.u_settle_reset``), and a boundary register keeps the base
  instance of the same signal, so that ``settle`` keeps its cell and chain
  place although synthesis renamed its flop type.

.. list-table::
   :header-rows: 1

   * - Figure
     - t22
     - t23
   * - cells removed
     - 44
     - 121
   * - cells added
     - 93
     - 289 (215 from synthesis with 59 flops, 68 ties, 6 clock buffers)
   * - kept cells by name, with changed pins
     - 74
     - 66, 32
   * - [frozen] except list
     - 55 names
     - 196 names
   * - chain flops in place
     - 6,555
     - 6,555 (59 new flops left off)
   * - edge trace low pulse, func_bi, 8_1_patch (budget 399.0 ps)
     - 399.4 ps
     - 399.4 ps
   * - clk_core insertion and skew, 8_1_patch
     - 396.9 ps, 60.8 ps
     - 396.3 ps, 60.8 ps

Sign-off checks on the patched database, before routing (``-D
final=8_1_patch``): structure 7 of 7, equiv 6 of 6, frozen 6 of 6, gatesim
24 of 24 (the workload and long runs included), crossings 18 of 18 and
electrical 19 of 19 pass.

ECO rounds
----------

8_2_eco repaired func_bi hold at FF from -1.2 ps to +6.1 ps with four cells
and scan_shift hold at FF from -109.7 ps (at ``core_ready``'s D pin) to
+4.9 ps with 19 hold buffers. Its detailed route took 29 minutes and its
rule check four.
The first route of 8_2_eco left one new two-net marker, so the stage freed
the nets around it and routed them again (29 minutes), after which the rule
check found 0 new markers and 19 of a known class. 8_3_eco routed in 30
minutes with 0 new markers and 0 of a known class (638 markers against the
base's 654 places). The ECO layout took from 20:07 to 22:05 at four
threads, most of it waiting for the grade's routes.

The flow's own reports on 8_final: setup slack +26.6 ps (func_bi) and
+35.6 ps (func_sb) at SS, hold slack +5.8 ps (func_bi, func_sb) and +5.3 ps
(scan_shift) at FF.

Sign-off
--------

``signoff run signoff/karaka_sinc.toml -D final=8_final`` without
``--record``, without the RTL-only checks bench, coverage and mutants
(which CI runs), into build/h_eco3/so_final:
``SIGNOFF FAIL karaka_sinc (not signed off): 23 passed; failed: clocks,
goals; open: rtl``. frozen (6 of 6), equiv (6 of 6), structure, gatesim (24
of 24), crossings (18 of 18), electrical, slack (84 of 84), drc, lvs,
routing, ir and sdc pass. goals fails because the bench, which gives its
figure, was left out of this run.

::

   fail slew/func_bi/TT: 130.57 ps (at most 60), u_registers.u_settle_reset.stage[0]$_DFF_PN0_/CLK; 2 of 6695 pins over

The switch flops' clock slew now passes. The two flops of the settle
count's new reset synchronizer are the only pins over: the patch gives the
boundary's new clk_core flops no leaf of the tree near them. The fix is to
hang them on the select register's clk_core leaf, as core_ready is, or on a
new leaf buffer, in flow/8_1_patch.tcl. The picture of the routed layout
is runs/t23_routed.png.

Not run
-------

The routed switch simulation on 8_final, the other own checks of ``make
signoff``, a hand-off, and any run from a clean clone. t23 is not a
release.
