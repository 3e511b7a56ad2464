Run t18: release 1.1's run of record, from a clean clone
=======================================================

t18 is release 1.1's run of record: the clock switch fixed for stopped
source clocks, patched into release 1.0's final database by the scripted
ECO. It ran in a clean clone (/work/rec18, build/ a link to an empty
folder, the lock copied in with ``rsync -rl --exclude pending``), at ten
threads everywhere.

Steps
-----

1. At c93b4b5, ``make build/v1.0/checked.stamp BUILD=build/flow THREADS=10``
   built release 1.0 from a worktree of 56bcd51 into build/v1.0 (68.7
   minutes) and checked it against eco/v1.0.sha256:

   .. code-block:: text

      ok   6_final.def cfd5d8f9782dc5eb869f60519d2e7b8ac0fe040ea0a89cea1994f7a00b610f04
      ok   6_final.v 48fcbe5aa43f6e4d5d675fb447da2e636e661293e548589c1e52b69462f9e2df
      ok   6_final.gds 2d9634a3bd15ce8cc3892f64a59a709b7a8a4bf1abd79985395e41666635c602

   Release 1.0 rebuilt to the byte a fourth time.

2. The clone was brought to b77966a (the patch's pin access move and the
   reroute around new markers, below), which changes no input of release
   1.0's build, and build/flow and build/signoff were emptied, so that only
   the hash-checked build/v1.0 remained. Then
   ``make signoff BUILD=build/flow THREADS=10 SIGNOFF_ARGS=--record``
   (126.7 minutes, exit 0): synthesis, patch, release 1.0's rule check, the
   two ECO rounds, final database, GDS, reports, ``signoff run --record``
   and every own check. build/v1.0 was checked against its sums again at
   the start.

3. ``make handoff BUILD=build/flow THREADS=10`` at 54142a7. At b77966a it
   stopped at once, because flow/7_views.tcl read 6_final; 54142a7 makes
   it read the stage that make names (8_final here). That commit changes
   only the hand-off views' rules, no input of step 2.

4. ``signoff run signoff/karaka_sinc.toml --release -D flow=build/flow
   --out build/signoff/release -j 10`` at 54142a7, side by side with the
   switch simulations of step 3.

The patch
---------

.. code-block:: text

   ECO patch: window 0.86 5.18 38.992 29.65 um
   ECO patch: 209 old switch cells, 25 kept, 156 removed, 26461 fillers removed
   ECO patch: driver u_switch.eco_38601_ of u_switch.ack_sb from 3.834 10.26 to 3.78 10.26 um
   ECO patch: 227 cells added (47 ties), 288 nets to route
   8_1_patch 32.57 s 2857956 kB

The cone of the new synthesis is 205 cells, 66 of them registers, as
flow/8_patch_cone.py counts it: the 180 new logic cells and the 25 kept
ones (t16's record gave the 180 alone). After the legalizer, the driver of
u_switch.ack_sb is placed again with one free site on each side while
every other cell stays; it moved one site (0.054 um) to the left. In t16
and t17 it stood packed between two new cells, and its M3 access gave the
jog of switch_eco_markers.

``make patch-check`` on the same patch (the project's own checkout, from
the same release 1.0 build, b77966a):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Patched
     - Budget
   * - Low pulse at the registers, func_bi at SS (edge trace, no extraction)
     - 399.4 ps
     - 399.4 ps
     - 399.0 ps
   * - clk_core insertion, func_bi / func_sb (estimated wires)
     - 400.2 ps (extracted)
     - 385.4 / 384.4 ps
     - 420 ps
   * - clk_core skew
     - 60.8 ps
     - 60.8 ps
     - 80 ps

CLOCK TREE PASS in both rate modes.

The ECO stages
--------------

First round, 8_2_eco (29.6 minutes): nothing to repair in func_bi and
func_sb; scan_shift hold at FF from -1.0 ps to +7.7 ps with 3 cells. The
detailed route of 268 nets took 21.7 minutes with no violation, and the
rule check found none that release 1.0's database lacks:

.. code-block:: text

   8_base_check.rpt: 654 markers
   ECO route: 268 nets without wire
   ECO route: 0 violations
   8_2_eco_check_after.rpt: 654 markers
   ECO rule check: 0 new markers, 0 markers gone

Second round, 8_3_eco (54.5 minutes), on the routed and extracted switch:
func_bi at SS had 60 pins over the slew limit (the switch's reset nets)
and 0 after, with 2 cells and 9 nets. Its route left no violation, and the
rule check found one new marker between two nets of release 1.0, which
the router had redrawn next to the changed nets:

.. code-block:: text

   ECO func_bi at ss before: setup 35.6 ps, slew 60, capacitance 0, fanout 0
   ECO func_bi at ss after: setup 35.6 ps, slew 0, capacitance 0, fanout 0, 2 cells added, 9 nets to route
   8_3_eco_check_after.rpt: 655 markers
   ECO rule check: 1 new markers, 0 markers gone
   new marker: {Corner Spacing} {_02630_ net5332} {(75.7980, 8.2310) - (75.8160, 8.2390) on Layer M3}

The reroute freed those two nets and, new in b77966a, every signal net
with a pin on a cell within 1 um of the marker (42 nets), and cleared it:

.. code-block:: text

   ECO route: 42 nets without wire
   ECO route: 0 violations
   8_3_eco_check_after.rpt: 654 markers
   ECO rule check: 0 new markers, 0 markers gone

(The route session prints the nets named by a marker under "freed after
DRT-1231", the label of its first use.) In t16 the same corner spacing
marker came from the reroute of the first round, and there rerouting only
a marker's net had not cleared the ack_sb jog. Whether a reroute of the
two nets alone would have cleared this marker was not tried.

Sign-off
--------

``signoff run --record`` in step 2, build/signoff/karaka_sinc:

.. code-block:: text

   PASS  lock, size, structure, bench 19 of 19, design, crossings, equiv 6 of 6, coverage
   PASS  frozen       6 of 6 items passed, 174 s
   PASS  placement, grid, lvs, power, macros, parasitics
   PASS  electrical   19 of 19 items passed, 348 s
   PASS  slack        84 of 84 items passed, 349 s
   PASS  corners, gatesim 24 of 24, ir, routing, drc, mutants
   OPEN  rtl          5 of 6 items passed, 748 s
           fail registers: 224 of 6727 registers' next states differ from the RTL: u_lane0.carry_register[14], ... [open: tool: ...]
   PASS  constrained, clocks, exceptions, sdc, goals
   SIGNOFF OPEN karaka_sinc (not signed off): 28 passed; open: rtl; not applicable: antenna, rebuilt, levels, faults, record

[frozen] against release 1.0's final database (start = build/v1.0/flow/
6_final.odb): pins, pin_order, outline, placement and clock_tree 0 changes
outside except (156 placement and 90 clock tree changes allowed by it),
and no except name without a change.

.. list-table::
   :header-rows: 1

   * - [frozen] figure
     - t18
   * - Cells added
     - 232
   * - Cells removed
     - 156
   * - Cells resized
     - 0
   * - Cells moved
     - 0
   * - Nets rerouted
     - 653

equiv proves the final netlist equal to the new synthesis (6,656 of 6,656
registers, 96 of 96 outputs, 1,112 of 1,112 macro inputs). The register
comparison, the tool item, was tried again on this database and fails as
on release 1.0 (224 of 6,727).

Figures of signoff's report: setup +35.4 ps (func_bi at SS; +35.6 ps on
release 1.0), hold +7.2 ps at FF in every mode (+7.7 ps), 83.6 mW, static
IR drop 1.00% on VSS (6.29 mV) and 0.58% on VDD, die 36,186 um2, 47,404
placed instances, utilization 52.9%, 1,278 crossings all listed, drc 0 on
258 rules, routing and LVS clean, clock slew 55.1 ps at worst (limit 60 ps;
36.8 ps on release 1.0), now at u_switch.u_core_run_sb.stage, a new switch
flop on clkbuf_sb_switch, coverage 99.8% of lines and 99.1% of branches,
mutants 27 of 30 and 18 of 20. runs/signoff.csv holds the figures that
--record wrote.

Own checks on 8_final, in the same ``make signoff``, all PASS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Four-state (scripts/fourstate)
     - RTL and 8_final, 2 of 2 scenarios each
   * - SLVT share
     - 0%
   * - Clock trees, func_bi
     - clk_core insertion 398.5 ps, skew 60.8 ps; clk_ras 183.8 ps, 12.1 ps; clk_cfg 194.8 ps, 25.7 ps
   * - Clock trees, func_sb
     - clk_core insertion 396.4 ps, skew 60.8 ps; clk_ras 183.8 ps, 12.1 ps; clk_cfg 194.8 ps, 25.7 ps
   * - Scan chains (build/flow/8_scan_chains.txt)
     - 16 chains, 6,555 flops, longest 441; 34 old switch flops dropped, 47 new switch flops left off
   * - Scan shift at 100 MHz
     - 16 chains, 697 edges
   * - Shift exception proof
     - PASS on the ECO's chain list
   * - Forwarded clock
     - in_clk -17.0 ps from the mean clk_core register arrival at SS, both rate modes (limit 30 ps)
   * - Switch simulation at SS
     - shortest low pulse 404 ps at a register clock pin, high 418 ps; gates both high 0 times
   * - Switch simulation at FF
     - shortest low pulse 410 ps (u_lane0.u_kernel.u_ram/clk), high 416 ps
   * - Floorplan
     - utilization 0.529, passed

The switch simulation's stopped-source cases at SS, each with restart
times of 6, 11, 30 and 150 ns:

.. code-block:: text

   SHORTEST stopped_high_switch: merge gate high 415.0 low 418.0 ps, clock pins high 418.0 ps low 404.0 ps, 0 short, 0 errors
   SHORTEST stopped_high_reset: merge gate high 415.0 low 418.0 ps, clock pins high 418.0 ps low 404.0 ps, 0 short, 0 errors
   SHORTEST restart_after_wanting: merge gate high 415.0 low 418.0 ps, clock pins high 418.0 ps low 404.0 ps, 0 short, 0 errors
   SHORTEST reset_high: merge gate high 415.0 low 418.0 ps, clock pins high 418.0 ps low 404.0 ps, 0 short, 0 errors
   SWITCH_SIM PASS 8_final ss

At FF the same four cases give 410 ps low and 416 ps high at the clock
pins, 0 short, 0 errors (SWITCH_SIM PASS 8_final ff).

runs/routed.png is ``make picture-routed`` of this run's GDS (M2 to M7).

Hand-off
--------

``make handoff BUILD=build/flow THREADS=10`` at 54142a7 (17.0 minutes,
exit 0) wrote the views from 8_final and checked the set:

.. code-block:: text

   netlist: 323 ports, 47412 instances, 590414 with physical cells, supplies VDD VSS
   lef: 239.328 by 151.2 um, 323 signal pins, supplies VDD VSS
   spef: 48089 nets, 323 ports
   lib func_bi ss: library karaka_sinc_func_bi_ss, 0.63 V, 323 pins, 314 with arcs
   pins: south 202 west 121, agree with the LEF
   pins: equal to doc/pin_order.rst
   switch ss: PASS, 16 switches, 6 cases with 0 mismatches, shortest clk_core pulse at a clock pin 404.0 ps
   switch ff: PASS, 16 switches, 6 cases with 0 mismatches, shortest clk_core pulse at a clock pin 410.0 ps
   views: 16 files consistent

In the hand-off's switch simulation, the 16 switches complete in 47.7 to
62.0 ns at both corners. The shortest pulses at a clock pin are 418 ps high
and 404 ps low at SS, and 416 ps high and 410 ps low at FF; at the merge
gate they are 415 ps high and 418 ps low.

``make rtl-looped`` on the same build (the register comparison on a copy
of 8_final with every SI tied back to its own QN, build/signoff/rtl_looped):
``PASS rtl 6 of 6 items passed``, as on release 1.0.

Release run
-----------

``signoff run signoff/karaka_sinc.toml --release -D flow=build/flow
--out build/signoff/release -j 10`` at 54142a7 (25.0 minutes, exit 1):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   FAIL  rtl          5 of 6 items passed, 691 s
           fail registers: 224 of 6727 registers' next states differ from the RTL: ... [open: tool: ...]
   PASS  faults       11 of 11 items passed, 569 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL karaka_sinc (not signed off): 30 passed; failed: rtl; not applicable: antenna, rebuilt, levels

Every other check passes as in step 2. Every fault of the own checks is
caught on the ECO database, among them switch_both_open, which now names
the new gates, and the record check passes its 19 figures against
runs/signoff.csv. The register comparison, the tool item, is the only
failure, and a release does not excuse it, so release 1.1 is not signed
off, as release 1.0 was not.

The mutant check names its survivors: 12 (the test enable of the clock
gate in sinc_position stuck at 0), 22 (running stuck at 1 in the STOP
condition of sinc_registers), 29 (u_switch.edge_sb_last never reset), 101
(a reset constant bit of the segment counter in sinc_segment_writer) and
109 ('!running' stuck at 1 in the stopping condition of sinc_position).
doc/plan.rst, Verification, explains 22 and 29; 12, 101 and 109 have no
better test yet.

Not run
-------

- A second base build in a fresh clone at the release commit: the base
  here was built at c93b4b5 and the clone brought forward, as recorded in
  Steps.
- The stopped-source bench sweep of runs/t16_stopped_bench.rst, which
  reads only the RTL; the RTL is unchanged since e70c86e, and the bench
  list passed again here (19 of 19).
