Release 1.3 ECO from a clean clone (t26)
========================================

Run t26 is the functional ECO of release 1.3 in a clean clone with build/
empty. ``make v1.1`` rebuilt release 1.0 (ten threads, matching
eco/v1.0.sha256) and release 1.1 on it (ten threads, matching
eco/v1.1.sha256) at c10e0f0, from 22:59 to 02:18. The clone was then
brought to 294aae2 for the patch (``make patch THREADS=8``) and to
d09f276 for ``make eco-layout THREADS=8``.

Patch
-----

t23 failed sign-off's clock slew at the two flops of the settle count's new
reset synchronizer (130.6 ps against 60 ps). They read no register, so the
cone script gave them the clk_core leaf that most kept registers have.
Three changes followed:

- flow/8_patch_cone.py gives a new register without a kept register in its
  fan-in the leaf of the kept registers that it drives. The synchronizer
  now takes leaf 37, which clocks the settle count and core_ready.
- flow/8_1_patch.tcl gives new registers more than 40 um from their leaf
  buffer a buffer of the leaf's cell among them, fed from the leaf
  buffer's input net. core_ready and both synchronizer flops sat 58 to 70
  um from leaf 37's buffer, with 50.7 ps of estimated slew at TT. They
  moved to ``clkbuf_leaf_37_clk_core_regs_eco``, and the estimate fell
  under the switch flops' 30.6 ps.
- The switch leaves are split by flow/clock_leaves.tcl, which the grade's
  tree stage now shares. It made the same six groups as t23.

::

   ECO patch: 121 cells removed, 283 added (68 ties), 32 kept cells with changed pins
   ECO patch: 3 new registers on clknet_leaf_37_clk_core_regs move to clkbuf_leaf_37_clk_core_regs_eco, fed from clknet_4_5__leaf_clk_core_regs
   ECO patch: 381 nets to route

``make frozen-except`` then added the new buffer to [frozen] except (197
names). On 8_1_patch, ``make patch-check`` passed: the edge trace's low
pulse is 399.4 ps in func_bi against the budget of 399.0 ps, and clk_core
insertion and skew are 396.3 ps and 60.8 ps.

ECO rounds
----------

The first try of 8_2_eco stopped on DPL-0036: a hold buffer beside
``u_switch.gate_sb_bi`` found no site within 2 um of fill clearance among
locked cells. flow/6_6_repair.tcl now clears the fill within 5 um and then
10 um and legalizes again, and the stage ran anew:

::

   ECO func_bi at ff: legalization failed with the fill cleared within 2 um
   ECO func_bi at ff: legalization failed with the fill cleared within 5 um
   ECO func_bi at ff: 15745 fillers removed within 10 um of 5 new or changed cells
   ECO func_bi at ff after: hold 4.0 ps, 5 cells added, 10 nets to route

8_2_eco repaired func_bi hold at FF from -1.2 ps to +4.0 ps with five
cells and scan_shift hold at FF from -96.5 ps to +4.0 ps with 18 hold
buffers. Its first detailed route (13 minutes) left one new marker, so the
stage freed the nets around it and routed again (13 minutes), after which
the rule check found 0 new markers and 6 of a known class. 8_3_eco added
two hold buffers in scan_shift and routed with 0 new markers and 0 of a
known class. The ECO layout took from 02:51 to 03:49 at eight threads.

The flow's own reports on 8_final: setup slack +28.1 ps (func_bi) and
+35.6 ps (func_sb) at SS, hold slack +4.9 ps at FF in every mode.

Sign-off
--------

At 8af24e9, which changes no input of the layout, ``signoff run
signoff/karaka_sinc.toml -D flow=build/flow -D final=8_final --out
build/signoff/karaka_sinc -j 8 --record`` (17 minutes) ended:

::

   SIGNOFF OPEN karaka_sinc (not signed off): 27 passed; open: rtl;
     not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone and is made by CI's run.
rtl is the tool item of signoff/pending, tried again: 224 of 6,768
registers differ. The project's own checks of ``make signoff`` were run
one by one beside it, with the same commands, and passed: four-state on
the RTL, the synthesized and the final netlist, SLVT share, clock tree,
scan chains, scan shift through 16 chains, shift exceptions, floorplan,
and the forwarded clock in both rate modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - t18 (release 1.1)
     - t23 (not of record)
     - t26
   * - setup slack, worst (SS)
     - +35.4 ps
     - +26.6 ps
     - +28.1 ps
   * - hold slack, worst (FF)
     - +7.2 ps
     - +5.3 ps
     - +4.9 ps
   * - clock slew, worst (TT)
     - 55.1 ps
     - 130.6 ps (limit 60)
     - 30.5 ps
   * - clk_core insertion, func_bi and func_sb (SS)
     - 398.5 and 396.4 ps
     - not read
     - 397.1 and 395.7 ps
   * - clk_core skew
     - 60.8 ps
     - 60.8 ps
     - 60.8 ps
   * - clk_ras insertion and skew
     - 183.8 and 12.1 ps
     - not read
     - 184.0 and 12.1 ps
   * - static IR drop
     - 1.00% at 83.6 mW
     - not read
     - 1.01% (6.4 mV) at 83.7 mW
   * - forwarded clock, from the mean clk_core arrival
     - -17.0 ps
     - not read
     - -16.1 ps
   * - frozen, equiv
     - pass, pass
     - pass, pass
     - 6 of 6, 6 of 6
   * - bench, coverage, mutants, gatesim
     - pass
     - not run
     - 19 of 19, pass, pass, 24 of 24
   * - crossings, drc, lvs
     - pass
     - pass
     - 18 of 18, pass, pass

The picture of the routed layout is runs/t26_routed.png.

A first try of the routed switch simulation beside the own checks stopped
at once, because two makes of the same build folder rewrote the
synthesis stamp together. It was run again for each corner with
``scripts/switch_sim/run.sh build/flow/8_final.odb ss`` (and ``ff``), the
commands that ``make switch-sim`` runs.

Routed switch simulation
------------------------

Every case passed at SS and FF with no short pulse and no both-gates
error, with the cases switch_select_after_reset, switch_restart_both_open
and restart_on_other_edge (a restart within 3 ps of the other source's
rising edge):

::

   SHORTEST switch_restart_both_open: merge gate high 415.0 low 418.0 ps, clock pins high 418.0 ps (u_switch_2e_u_gate_bi/Y) low 405.0 ps (...), 0 short, 0 errors
   SWITCH_SIM PASS 8_final ss
   SHORTEST restart_on_other_edge: merge gate high 415.0 low 418.0 ps, clock pins high 416.0 ps (u_switch_2e_u_gate_bi/Y) low 409.0 ps (...), 0 short, 0 errors
   SWITCH_SIM PASS 8_final ff

The shortest clock pin pulse is 405.0 ps at SS and 409.0 ps at FF against
400 ps (t18, release 1.1: 404 and 410 ps).

Hand-off
--------

At d3ab8cf, which adds this record and the recorded figures,
``make views THREADS=4`` built the views (12 files consistent). The two
simulation logs above were copied into build/flow/handoff as the
hand-off's switch_sim_ss.log and switch_sim_ff.log, which is what their
make rule does after the same run.sh command, and ``make handoff`` then
found the 16 files consistent, with the pins equal to doc/pin_order.rst.

Release run
-----------

At 8af24e9, with runs/signoff.csv as d3ab8cf holds it, ``signoff run
signoff/karaka_sinc.toml -D flow=build/flow -D final=8_final --release -j 6
--out build/signoff/release`` (39 minutes) ended:

::

   PASS  faults       11 of 11 items passed, 817 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL karaka_sinc (not signed off): 29 passed; failed: rtl;
     not applicable: lock, antenna, rebuilt, levels

A release excuses nothing that is pending, so the rtl tool item fails it
alone, as on t18. Every planted fault is caught, and the record check finds
runs/signoff.csv equal to the run's figures.

Not checked
-----------

- The placed instance count and utilization were not read on this run.
- eco/v1.3.sha256 has matched only t26's own build.
