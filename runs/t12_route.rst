Routed passes t12 and t13, and an ECO trial on t13
==================================================

Three routed databases of the frozen RTL (443a664) at TAPS = 10, routed
on ten threads (the ECO trial on three), judged by ``signoff run`` and the project's own checks. Stage
figures come from report sessions that load one corner
(flow/6_report.tcl); sign-off figures from each run's report.

- t12 (build/t12): the flow of commit 3e5201b from synthesis, after
  t11b's open items: one tie cell for each tied pin and a BUFx4f on
  scan_clk at placement (5ba26e3), HB1xp67 allowed in hold repair, and
  20 ps more output hold in the scan_shift repair.
- t13 (build/t13, flow of 8746a46): t12's stitched database, which the
  stages before the tree rebuilt identically to the byte, with two
  changes to the tree and repair stages: every clock tree buffer a
  BUFx12f (runs/t12_duty_trials.rst), and hold margins by endpoint class
  (8 ps and 10 ps at register inputs, 12 ps and 15 ps at the SRAM
  inputs, in place of 12 ps and 15 ps everywhere).
- t13e (build/t13e, flow of 705435b): t13's routed database through the
  ECO stage (flow/6_6_eco.tcl), which the final stage read at that commit
  and no longer reads (4677b0d). t13 is the database that the README's
  figures come from.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t12
     - t13
   * - Hold buffers: tree stage, func_sb, scan_shift, global route
     - 2,877, 2,448, 648, 738 (6,711)
     - 2,694, 710, 579, 585 (4,568)
   * - Utilization (scripts/check_floorplan.tcl)
     - 53.4% at global route and routed
     - 52.9% at global route and routed
   * - clk_core at SS on global routes, min to max (skew)
     - 392.9 to 474.9 ps (82.0)
     - 386.8 to 461.0 ps (74.3)
   * - func_bi setup WNS at SS, global routes / routed
     - +8.1 / +21.9 ps
     - +8.6 / +29.8 ps
   * - Hold WNS at FF, global routes / routed: func_bi, scan_shift
     - +12.9 / +3.5 ps, +6.2 / +1.8 ps
     - +9.3 / +3.3 ps, +3.9 / +0.9 ps
   * - Detailed routing: violations after each pass
     - 8,783, 697, 366, 14, 1, 1, 0 in 39 min (22.3 GB)
     - 8,723, 745, 349, 2, 0 in 38 min (22.8 GB)
   * - signoff: setup, hold (worst of three modes, SS, TT, FF)
     - +21.9 ps, +2.6 ps
     - +29.8 ps, +1.7 ps (scan_shift at FF)
   * - signoff: placed cells, cell area without SRAMs
     - 49,901, 7,010 um2
     - 47,758, 6,836 um2
   * - signoff: power, IR drop (func_bi, SS)
     - 84.3 mW, 0.92% (5.8 mV)
     - 83.7 mW, 0.86% (5.4 mV)
   * - clk_core insertion at SS routed, func_bi / func_sb (skew)
     - 409.4 / 406.4 ps (79.6)
     - 399.8 / 397.2 ps (68.3)
   * - clk_ras, clk_cfg insertion (skew)
     - 179.5 ps (6.1), 195.3 ps (12.0)
     - 176.2 ps (10.1), 197.1 ps (15.8)
   * - in_clk against the mean clk_core register arrival at SS
     - -8.0 ps
     - -18.4 ps
   * - Switch simulation, shortest clk_core pulse at a register, SS / FF
     - 381 / 402 ps
     - 388 / 403 ps

In the first sign-off run of each (``make signoff``), signoff passed 25
checks, among them drc, routing, lvs, ir, crossings, clocks, sdc,
constrained, exceptions, equiv, gatesim, bench, coverage and mutants.
slack and electrical failed only on their rows in signoff/pending, which
t11b's misses had put there: every item under them passed, and signoff
asked for the rows to be removed, which they are. rtl stayed open as a
tool item: 224 of 6,703 registers differ on the final netlist, and
``make rtl-looped`` (every SI tied back to its own QN) passed 6 of 6 items
on t12 and on t13. The project's checks passed the four-state runs, the SLVT share
(0%), the clock trees, the scan chains, the scan shift simulation, the
shift exceptions and the forwarded clock, on both. The floorplan check
failed on t12 (utilization 53.4%) and passed on t13. The switch simulation
failed at SS on both; the merge gate's own output has low pulses of 404 ps,
so the switch and the port model take 13 ps before the tree
(runs/t12_duty_trials.rst).

The hold margins by class cut the hold buffers by 2,143 and utilization by
half a point, and sign-off hold stayed positive. Setup improved by 8 ps
and the clk_core skew by 11 ps; the BUFx12f tree lowered the latest
clk_core arrival by 10 ps and raised the shortest pulse at SS by 7 ps.

With the stale rows removed, signoff ran again on t13 and recorded
runs/signoff.csv. Its check lines, as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 41 s
    PASS  bench        16 of 16 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  crossings    14 of 14 items passed, 110 s
    PASS  placement    4 of 4 items passed, 170 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  parasitics   3 of 3 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 311 s
    PASS  slack        69 of 69 items passed, 312 s
    PASS  corners      14 of 14 items passed, 312 s
    PASS  macros       7 of 7 items passed, 439 s
    PASS  gatesim      18 of 18 items passed, 442 s
    OPEN  rtl          5 of 6 items passed, 715 s
    PASS  power        7 of 7 items passed, 731 s
    PASS  routing      6 of 6 items passed, 799 s
    PASS  clocks       27 of 27 items passed, 852 s
    PASS  constrained  26 of 26 items passed, 852 s
    PASS  exceptions   3 of 3 items passed, 854 s
    PASS  sdc          36 of 36 items passed, 855 s
    PASS  drc          3 of 3 items passed, 856 s
    PASS  mutants      2 of 2 items passed, 875 s
    PASS  ir           2 of 2 items passed, 966 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN karaka_sinc (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO on t13
----------

flow/6_6_eco.tcl extracts the routed wires in a session of its own, reads
them at both corners, repairs slew, setup and hold with 6 ps of hold
margin, legalizes only the cells that changed and routes the changed nets
while every other net keeps its wire as a special net. Faults left against
held wires are routed again in a second session with both nets freed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before (two-corner session)
     - Hold buffers
     - Nets routed, first / second round
     - Violations left, first / second round
     - Run time
   * - func_bi
     - setup +29.8 ps, hold +3.3 ps
     - 12 (11 endpoints)
     - 24 / 2
     - 1 / 0
     - 449 s
   * - scan_shift
     - setup +603.5 ps, hold -0.6 ps
     - 6 (6 endpoints)
     - 12 / 2
     - 1 / 0
     - 363 s

On t13e's final database the report sessions read hold at FF of +6.2 ps
in all three modes, against +3.3 ps and +0.9 ps on t13, with setup
unchanged at +29.8 ps.

signoff judged t13e: setup +29.8 ps and hold +6.2 ps at worst (against
+1.7 ps on t13), 47,776 placed cells, 52.9% utilization, but it failed
routing and drc, which t13 had passed:

- routing: three Corner_Spacing faults in the routed database, on M2
  between _01644_ and clknet_leaf_73_clk_core_regs at (141.942, 100.647)
  um, and on M3 between net5345 and net6783 at (6.759, 111.143) um and
  between u_position.low_segment[3] and u_position.low_segment_next[0] at
  (127.503, 104.011) um;
- drc: one M3.S.6 marker (corner-to-corner spacing of 20 nm) at
  (127.50, 104.01) um, the third of those faults.

The router reported no fault in either ECO session. In two of the three
pairs, compared wire by wire against t13, one net was routed again by the
ECO (_01644_, net6783) and the other kept its wire as a held special net
(clknet_leaf_73_clk_core_regs, net5345); the third pair was not compared.
The likely cause is that the router does not check corner spacing against
a special net's wire; that was not confirmed. The final stage therefore
reads 6_5_route again (4677b0d) and the ECO stage stays a trial.

Rule check after the ECO
------------------------

The router's own rule checker (drt::check_drc, flow/6_6_check.tcl, in a
session of its own) finds 637 markers on t13's routed database (479 Lef,
112 Metal Spacing, 40 Corner Spacing, 6 Min Width), which signoff's
routing and drc checks pass, and 640 on t13e's ECO output. The three new
markers are exactly signoff's three corner-spacing faults. The check took
294 s on four threads and up to 28 GB; run beside a detailed route, it
was killed once for lack of memory.

flow/6_6_eco.tcl now checks the database before the ECO and after each
clean round, and counts as a fault every marker that the check before did
not have. Both nets of each fault lose their wires and are routed in the
next round. On a copy of t13 (build/t13x, ten threads) func_bi went:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's violations
     - New markers in the rule check
   * - 1
     - 24
     - 1
     - not checked (router faults first)
   * - 2
     - 2
     - 0
     - 3, the three corner-spacing faults above
   * - 3
     - 6
     - 4, between net5345 and _15092_ on M2 (spacing, end of line)
     - not checked
   * - 4
     - 2
     - 0
     - 1, corner spacing on M3 between u_position.low_segment[3], routed
       again, and _09283_, held

With four rounds allowed, the stage stopped there with an error (a first
try with three stopped after round 3), which is what it is meant to do
rather than hand on a faulty database; scan_shift was not reached. Each
round traded a corner-spacing fault against a held wire for another,
which fits the reading that the router does not see corner spacing to a
special net's wire. The next step is to hold the untouched nets in a way
that the router checks against, or to free the held neighbours of each
fault with it; neither was tried.
