Grade g133, run of record t20 (release 1.2)
===========================================

Run t20 is the grade's run of record. It was built in a clean clone
(/work/rec20) with build/ linked to an empty folder and the lock in place,
at eight threads everywhere:

- ``make GRADE=g133 signoff THREADS=8 SIGNOFF_ARGS=--record`` at dbb90b4,
  from 04:49 to 08:06 (3 h 17 min).
- After that, at a3d62be (which changes only signoff/pending):
  - the sign-off run again on the same build, with ``--record``;
  - ``make GRADE=g133 handoff THREADS=8``;
  - ``signoff run signoff/karaka_sinc_g133.toml --release -j 6``.

Release 1.2 is commit a3d62be.

Changes since t19
-----------------

t19 left two faults (runs/t19_g133.rst). Both were mended in dbb90b4.

- **Clock slew at one pin.** On t19s, sign-off read 63.0 ps at TT on
  u_writer.ingest_first's clock pin, against a limit of 60.
  - The cause: the tree builder had put that register in a leaf cluster
    of the bank write registers, 102 um away. They share its clock gate,
    and all the gate's other sinks lie near the south edge.
  - The fix: the tree stage now gives any register more than 40 um from
    its leaf buffer a BUFx12f of its own, halfway along (doc/plan.rst,
    Layout). On the grade's tree, this register is the only one.
  - Hanging the new buffer on the leaf net itself made the register the
    tree's latest sink, at 468.7 ps estimated. Feeding it from the leaf
    buffer's input net keeps the latest sink at 454.3 ps, as on t19.
  - Both were tried on t19's stitched database in a scratch folder.
- **The ECO stage's rule check gate.** On t19 the gate stopped on 8
  router markers that two reroutes drew again in the same places. Each
  named one net, and each was of a rule and layer (M2 end-of-line
  keep-out and spacing) that the routed database already holds many
  times over. Sign-off's drc passed t19s's database, which held three of
  them.
  - The gate now takes such a marker as a known class, lists it in
    6_6_eco_known_markers.rpt, and leaves it to sign-off's drc.
  - A marker between two nets, or of a new rule or layer, still gets
    the reroutes and stops the stage.
  - make eco-markers-test runs the gate on hand-written reports
    (tests/cases/eco_markers). It passes as committed, and it fails
    (new_layer: 1 known, 0 stopping) when the class leaves out the
    layer.
  - t20 needed none of this, since its ECO added no marker at all.

Flow figures
------------

Every stage ran at eight threads. Times are from the stage logs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis to stitching
     - the same netlist as t19 (1_synth.v); 6,555 scan flops in 16 chains
     - 4.9
   * - Tree
     - one distant register buffered (u_writer.ingest_first, 101.9 um);
       after repair +10.2 ps at SS, as on t19
     - 3.6
   * - Repair and global route
     - +4.9 ps setup in func_bi and func_sb, +228.9 ps in scan_shift,
       no overflow; route gate passed
     - 16.9
   * - Detailed route
     - 0 violations
     - 33.6
   * - Router's rule check, routed database
     - 640 markers
     - 2.8
   * - ECO
     - routed and extracted: +21.0 ps setup at SS; hold at FF -7.5 ps
       (func_bi), +6.4 ps (func_sb), -2.1 ps (scan_shift), brought to
       +8.0 ps by 119, 2 and 1 delay cells; three routes (below); rule
       check 637 markers, 0 new, 3 gone
     - 92.6
   * - Fill, GDS, final reports
     - 48,031 placed instances
     - 7.1

The first and second ECO routes each ran about 27 minutes and stopped on
DRT-1231, at pins on nets that the repair did not touch:

- the first at the SI pin of u_output.fifo_entry[1][50] and the SE pin of
  bank_read_address[7];
- the second at the SE pin of u_output.fifo_entry[1][56] and the SI pin of
  u_position.ahead_high[2][2].

Each retry freed the nets named so far (_02656_, net5760, net5794,
net6604). The third route ended with 0 violations.

By rule and layer, the 637 markers of the check after the ECO are:

- end-of-line keep-out: 249 on M2, 118 on M3, 24 on M4, 60 on M5;
- metal spacing: 2 on M1, 62 on M2, 27 on M3, 3 on M4, 13 on M5;
- end-of-line spacing: 12 on M2, 7 on M3, 6 on M4, 16 on M5;
- corner spacing: 12 on M2, 11 on M3, 5 on M4, 3 on M5;
- minimum width: 7 on M3.

These are the classes that release 1.0 and t19 also had, and sign-off's
drc passes the GDS (below). The router's check was not run again on the
filled final database.

Sign-off
--------

The run of record's ``make GRADE=g133 signoff`` ended as follows:

.. code-block:: text

   FAIL  clocks       27 of 28 items passed
           fail pending/slew/*/TT: nothing fails under the pending row
             karaka_sinc_g133:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL karaka_sinc_g133 (not signed off): 23 passed; failed: clocks;
     open: bench, coverage, mutants, gatesim, rtl

The worst clock pin at TT is now 37.5 ps, at u_switch.u_reset_sb.stage[0].
a3d62be removes that row, and the ECO marker row with it. The sign-off
run at a3d62be, with ``--record``, on the same build
(build/signoff/karaka_sinc_g133_record) gave:

.. code-block:: text

   PASS  lock, size, structure, design, frozen, equiv, grid, lvs, macros,
         crossings, electrical, parasitics, slack, corners, placement,
         power, routing, ir, exceptions, clocks, constrained, sdc, drc, goals
   OPEN  bench        18 of 19 items passed (switch_release)
   OPEN  coverage     1 of 2 items passed (switch_release with no mutant)
   OPEN  mutants      0 of 1 items passed (switch_release with no mutant)
   OPEN  gatesim      22 of 24 items passed (switch_release on both netlists)
   OPEN  rtl          5 of 6 items passed (224 of 6,727 registers, tool item)
   SIGNOFF OPEN karaka_sinc_g133 (not signed off): 24 passed; open: bench,
     coverage, mutants, gatesim, rtl; not applicable: antenna, rebuilt,
     levels, faults, record

runs/signoff.csv holds its figures for karaka_sinc_g133, copied from the
clone. Release 1.1's rows are unchanged.

.. list-table:: Grade g133 on t20
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup, worst (func_bi and func_sb at SS)
     - +21.0 ps
     - 0
   * - Hold, worst (FF)
     - +7.4 ps
     - 0
   * - Clock slew (sign-off, TT)
     - 37.5 ps worst, 0 of 6,656 pins over
     - 60 ps
   * - clk_core insertion and skew (scripts/check_clock_tree.tcl)
     - 416.2 ps (func_bi), 413.8 ps (func_sb), skew 66.6 ps
     - 420 ps, 80 ps
   * - clk_ras insertion and skew
     - 184.6 ps, 11.3 ps
     - 350 ps, 80 ps
   * - Duty distortion, edge trace on the tree stage
     - 11.5 ps (func_bi), 11.7 ps (func_sb)
     - 15 ps
   * - Switch simulation, shortest low pulse at the clock pins
     - 361.0 ps at SS, 366.0 ps at FF; high 378 and 374 ps
     - 360 ps
   * - Forwarded clock
     - -15.8 ps from the mean register arrival, both rate modes
     - 30 ps
   * - SLVT share
     - 0.81% (391 cells)
     - 28%
   * - Static IR drop
     - 1.27% (8.0 mV) at 88.0 mW
     - 3%
   * - Placed instances, utilization
     - 48,031, 52.9%
     - about 50,000
   * - DRC
     - 0 violations
     - 0
   * - Throughput
     - 4.00 points per core cycle
     - 3.99

The own checks on the final database all passed in the same
``make signoff``:

- four-state, on the RTL and on the final netlist at the grade's clocks;
- SLVT share;
- clock trees, in both rate modes;
- scan chains (16 chains, 6,555 flops) and the scan shift simulation
  (697 edges);
- shift exceptions;
- forwarded clock;
- switch simulation, at SS and FF with the stopped-source cases, against
  360 ps;
- edge trace;
- floorplan.

Hand-off and release run
------------------------

``make GRADE=g133 handoff`` built release 1.1's set of 16 files in
build/g133/handoff, and scripts/check_views.py passed on them:

- 323 ports, of which 202 are on the south edge and 121 on the west,
  equal to doc/pin_order.rst and the LEF;
- 48,039 instances in the netlist;
- Liberty views for func_bi and func_sb at SS and FF, with 314 pins that
  have arcs;
- SDCs for all three modes;
- the routed switch simulation, passing at SS (361.0 ps) and FF
  (366.0 ps).

The ``--release`` run (build/signoff/karaka_sinc_g133_release, 29
minutes at -j 6, beside the hand-off) ended:

.. code-block:: text

   PASS  faults       11 of 11 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL karaka_sinc_g133 (not signed off): 26 passed; failed: bench,
     coverage, mutants, gatesim, rtl; not applicable: antenna, rebuilt, levels

A release excuses nothing that is pending, so the five listed items fail
it. These are the same five that the run of record leaves open. Each
release fault is caught on the grade's build, and the record check finds
runs/signoff.csv equal to the run's own figures.

Open on the grade
-----------------

- switch_release's bench assumption at 750 ps. It also blocks the grade's
  coverage and mutant checks, and it fails the gate-level switch_release
  runs (signoff/pending).
- The register comparison, a tool item. On t20 it gives 224 of 6,727
  registers.
- The two switch faults found by directed sequences (signoff/pending,
  doc/integration.rst).
- The switch simulation's low pulse is 361.0 ps at SS, 1 ps over the
  grade's figure.
