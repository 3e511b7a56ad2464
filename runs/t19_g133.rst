Grade g133, run of record t19
=============================

Run t19 is the grade's run of record: a clean clone (/work/rec19, build/
a link to an empty folder, the lock in place) at eight threads
everywhere, built by ``make GRADE=g133 signoff THREADS=8
SIGNOFF_ARGS=--record``.

Before the run
--------------

A first pass on the RTL of release 1.1 (before the status snapshot fix)
was taken to global route in the working tree, and each change below was
judged there or at the tree stage. Synthesis at 750 ps gave the same
39,497 cells and 16,557 um2 as at 833 ps, so ABC's delay target does not
bind and the grade's time must come from the implementation.

.. list-table:: Setup at SS in func_bi, worst endpoint
   :header-rows: 1

   * - Stage
     - Worst slack
     - Worst path
   * - Placement, ideal clocks
     - -22.2 ps (TNS -100.8 ps)
     - u_lane0.sum_register[0] to group_data[1]
   * - Tree, before repair
     - -56.3 ps, 87 endpoints
     - group_data[5]
   * - Tree, after repair (37 SLVT swaps, 11 upsizes)
     - +10.0 ps
     - u_writer.ready_held
   * - Global route
     - +10.4 ps (func_sb +10.8 ps), hold +10.0 ps at FF, no overflow
     -

Release 1.1 loaded no SLVT library and kept every SDF cell out of repair,
so its timing repair could neither swap a threshold nor size a scan flop.
With SLVT loaded from placement on and SDFHx1 to x4 free, the repair at the
tree stage closed the 56 ps with 48 resized cells. SLVT stayed under 1% of
the cells.

The edge trace of that tree at SS gave 14.2 ps of duty distortion with
the RTL's INVx5 at the merge, 1 ps short of the 15 ps budget. The merge
cells were tried in the trace's edit hook on the same tree:

.. list-table:: Edge trace on the tree stage, func_bi at SS
   :header-rows: 1

   * - Merge cells
     - Root (fall late)
     - Worst pin
     - Latest rise
   * - NOR2x2, INVx5 (RTL)
     - -1.5 ps
     - 14.2 ps
     - 429.9 ps
   * - NOR2x2, INVx6
     - -0.8 ps
     - 15.0 ps
     - 429.0 ps
   * - NOR2x2, INVx4
     - -2.8 ps
     - 12.8 ps
     - 432.3 ps
   * - NOR2x2, INVx3
     - -4.9 ps
     - 11.0 ps
     - 437.7 ps
   * - NOR2x2, INVx2
     - -8.7 ps
     - 8.4 ps
     - 450.0 ps
   * - NOR2x1p5, INVx5
     - +1.6 ps
     - 17.6 ps
     - 429.2 ps

INVx3 was taken. INVx2 gains 2.6 ps more but adds 12 ps of insertion,
which the 420 ps limit cannot spare. The tree stage sets the size
(``ROOT_INVERTER``), and release 1.1's flow keeps the RTL's cell.

Moving position control and the window east, nearer the banks, was not
tried, because the placement with the settings above met timing at global
route.

The run
-------

The clone started at 48376aa. Synthesis and placement matched the working
tree's databases byte for byte (1_synth.v and 5_place.odb), so the working
tree's global route above is the run's own.

.. list-table:: The clean clone, stage by stage
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 39,497 cells
     - 0.6
   * - Placement
     - legal
     - 4.2
   * - Tree, func_bi
     - setup -39.4 to +10.2 ps (56 SLVT swaps, 8 upsizes); 2,710 hold
       buffers; edge trace 11.5 ps (func_bi) and 11.7 ps (func_sb)
     - 4.4
   * - Repair func_sb, scan_shift
     - 620 and 625 hold buffers
     - 9.7
   * - Global route
     - no overflow; setup +4.9 ps (func_bi, func_sb), +228.9 ps
       (scan_shift) at SS; hold +8.7 ps (func), +6.3 ps (scan_shift) at FF;
       SLVT 0.8% of the cells
     - 4.2
   * - Detailed route
     - 0 violations after the router's last pass
     - 30.1
   * - Router's rule check
     - 559 markers (below)
     - 2.2

The tree's insertion by scripts/check_clock_tree.tcl is 454.3 ps for
clk_core with estimated wires, against 442.6 ps for release 1.0's tree at
the same stage. On the routed database with its extraction it is 414.5 ps
(func_bi) and 412.6 ps (func_sb) with 65.9 ps of skew, and clk_ras takes
184.3 ps. The INVx3 root adds about 8 ps of it, and 5.5 ps of margin remain.

The router's own check marks 559 places on the routed database, which its
last pass reports clean. They fall in a few classes, as on release 1.0
(654 markers there):

.. list-table::
   :header-rows: 1

   * - Rule
     - M1
     - M2
     - M3
     - M4
     - M5
   * - End-of-line keep-out (Lef58EolKeepOut)
     -
     - 231
     - 92
     - 15
     - 57
   * - Metal spacing
     - 2
     - 60
     - 23
     - 2
     - 11
   * - End-of-line spacing (Lef58SpacingEndOfLine)
     -
     - 7
     - 5
     - 3
     - 15
   * - Corner spacing
     -
     - 14
     - 13
     - 3
     - 2
   * - Minimum width
     -
     -
     - 4
     -
     -

The ECO stage found the routed and extracted database at +21.3 ps of
setup at SS in both rate modes and +371.3 ps in scan_shift, with nothing
to repair there. Hold at FF was -8.5 ps in func_bi, +5.4 ps in func_sb
and -0.1 ps in scan_shift, and 106, 2 and 1 delay cells brought each to
the 8 ps margin. Every one went on the short side of its path, and no
SLVT cell was given back.

The first ECO route stopped after 21 minutes on DRT-1231 at the SE pin of
bank_read_address[7], a net that the repair did not touch. The retry was
meant to free that pin's net, but the stage passed the pin names as a Tcl
list, which braced the escaped bus name, so the route session found no
net and the retry then freed a net named by the words of its own error
line. cd61e41 passes the names as plain words, and the clone was brought
to it (the ECO stage's input changed, so it ran again from its repairs).
The second attempt freed net5760 (61 pins, the scan enable leaf of the
SE pin) and stopped on DRT-1231 at the SI pin of
u_position.ahead_high[2][2]. The third frees both nets.
The third attempt routed with 0 violations. The rule check after it found
8 markers that the routed database lacked, on M2 at two nets (_01569_ and
_01697_) about 1.8 um above the core's south edge (x = 126.1 and
132.9 um). Two reroutes, each freeing the signal nets around the markers
(21 nets), drew them again: 9 new markers after the first and 8 after the
second. The stage then stopped, as written::

   ECO rule check: 9 new markers, 8 markers gone
   Error: 6_6_eco.tcl, 165 the ECO's route added 8 markers to the rule check
   make: *** [Makefile:226: build/g133/6_6_eco.odb] Error 1

So t19 has no final database of its own, and ``make handoff`` and the
``--release`` run were not made. A fourth ECO attempt (for example moving
the hold cells beside those two nets, or freeing their neighbours' pins
on M1) was not tried for lack of time.

Sign-off of the ECO database (t19s)
-----------------------------------

To judge the grade by sign-off at all, the ECO's database after its first
reroute (6_6_eco_routed.odb, 9 new router markers) was copied to a folder
of its own, given fill, a netlist, a DEF and a GDS by flow/6_7_final.tcl
(34f93ad, which adds the SLVT fillers that the first attempt lacked:
DPL-0050) and the Makefile's stream-out commands, and run through
``signoff run signoff/karaka_sinc_g133.toml -D flow=<folder> --out
build/signoff/g133_side -j 6`` without ``--record``. This is not the run
of record, and its figures are not recorded in runs/signoff.csv.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  clocks       24 of 27 items passed
           fail slew/func_bi/TT: 63.027 ps (at most 60), u_writer.ingest_first$_DFF_P_/CLK; 1 of 6656 pins over
   FAIL  record       6 of 7 items passed
           fail listed: 12 figures are not in runs/signoff.csv (--record writes them)
   SIGNOFF FAIL karaka_sinc_g133 (not signed off): 23 passed; failed: clocks, record;
     open: bench, coverage, mutants, gatesim, rtl

.. list-table:: Grade g133 on t19s
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - Setup, worst (func_bi and func_sb at SS)
     - +21.3 ps
     - 0
   * - Hold, worst (FF)
     - +6.0 ps
     - 0
   * - clk_core insertion, func_bi (scripts/check_clock_tree.tcl)
     - 414.4 ps, skew 65.5 ps
     - 420 ps, 80 ps
   * - clk_ras insertion
     - 184.5 ps, skew 11.6 ps
     - 350 ps
   * - Clock slew (sign-off, TT)
     - 63.0 ps at one pin
     - 60 ps
   * - Duty distortion, edge trace on the tree stage
     - 11.5 ps (func_bi), 11.7 ps (func_sb)
     - 15 ps
   * - Switch simulation, shortest low pulse at the clock pins
     - 360.0 ps at SS, 365 ps at FF; high 378 and 375 ps
     - 360 ps
   * - Forwarded clock
     - -16.4 ps from the mean register arrival
     - 30 ps
   * - SLVT share
     - 0.81% (391 of 47,995)
     - 28%
   * - Static IR drop
     - 1.28% (8.0 mV) at 88.0 mW
     - 3%
   * - Placed instances, utilization
     - 47,995, 52.9%
     - about 50,000
   * - Throughput
     - 4.00 points per core cycle
     - 3.99

The own checks on the same database passed: clock trees in both rate
modes, scan chains (16 chains, 6,555 flops), the scan shift simulation,
the shift exceptions, the floorplan check, four-state on the RTL and on
the final netlist at the grade's clocks, and the switch simulation at SS
and FF against 360 ps. The SS low pulse sits exactly at 360 ps, so the
switch and tree take the whole 15 ps that the grade allows after routing,
against 11.5 ps in the edge trace before it.

Open on the grade
-----------------

- The run of record did not reach a final database (ECO rule check gate).
- One clock pin at 63.0 ps of slew at TT (signoff/pending).
- switch_release's bench assumption at 750 ps, which also blocks the
  grade's coverage and mutant checks and fails the gate-level
  switch_release runs (signoff/pending).
- The register comparison, the tool item.
- The two switch faults found by directed sequences (signoff/pending).

The router's own check on t19s's filled final database (flow/6_6_check.tcl,
CHECK_STAGE=6_final) marks 560 places, which sign-off's drc passes. By rule
and layer they are the routed database's classes above: end-of-line
keep-out 234 on M2, 92 on M3, 15 on M4 and 54 on M5; metal spacing 2 on
M1, 62 on M2, 23 on M3, 2 on M4 and 10 on M5; end-of-line spacing 7 on
M2, 5 on M3, 3 on M4 and 14 on M5; corner spacing 15 on M2, 13 on M3, 3 on
M4 and 2 on M5; minimum width 4 on M3.
