Run of record t16: release 1.1, the clock switch patched into release 1.0
=========================================================================

t16 is the first run of record of release 1.1. The clock switch's RTL fix
(doc/plan.rst, Stopped sources) goes into release 1.0's final database as a
functional ECO, and the rest of that layout stays where it is. It was built
in the project's own checkout, with build/ a link to an empty folder, at
ten threads for release 1.0 and the sign-off run and five for the ECO
stages:

- ``make v1.0-sums`` rebuilt release 1.0 from a worktree of 56bcd51, with
  that commit's Makefile and ten threads, into build/v1.0, and wrote
  eco/v1.0.sha256 from its final DEF, netlist and GDS. The three sums equal
  those of t15's own build in a separate clone, so release 1.0 rebuilds to
  the byte (the GDS is hashed with its dates cleared). The sum check fails on
  a netlist with one space added.
- ``make eco-layout`` at e70c86e synthesized the new RTL into build/flow,
  cut the switch's cone out of it, patched it into release 1.0's database,
  ran the rule check of release 1.0's database, and the ECO stage (repair in
  every mode and corner, incremental global and detailed route, rule
  check).
- The ECO stage failed on new markers of the router's rule check (below).
  Its rerouting round, added to the stage afterwards (e8d93f1), was run by
  hand with the stage's own command and gave the same markers, and the run
  went on from that routed database, copied to 8_2_eco.odb.
- ``make signoff SIGNOFF_ARGS=--record THREADS=10`` then built 8_final, its
  GDS and reports, and ran ``signoff run`` and every own check.

A clean clone (/work/rec3) was started on the same commits at the same time
to repeat the run. Its release 1.0 build matched this one to the byte
through the synthesis, the routed database and its rule check, but its
release 1.0 ECO route differed, and it was stopped before its final
database to give this run the machine. So the run of record is not from a
clean clone, which the plan for release 1.1 asked for.

The patch
---------

.. code-block:: text

   ECO patch: 209 old switch cells, 25 kept, 156 removed, 26461 fillers removed
   ECO patch: window 0.86 5.18 38.992 29.65 um
   ECO patch: 227 cells added (47 ties), 288 nets to route
   8_1_patch 44.59 s 2856380 kB

The cone of the new synthesis is 180 cells, 60 of them registers. The 25
kept cells are the ones of the same name and master in both: the merge
NOR2 and inverter, the handover and CTRL.RATE holding flops, the reset
synchronizer stages and the two status flops of the old silent flags, whose
pins are connected as the new synthesis connects them. The old switch's
other cells go, among them the two ICGx4 gates, whose sites take the new
NAND2x1p5 and INVx3 gate cells. The new flops hang on clkbuf_bi_switch and
clkbuf_sb_switch. equiv proves the patched netlist equal to the new
synthesis, and structure and crossings pass on it (trial patch of t15's
identical database, build/signoff/eco_try_equiv).

Before routing, ``make patch-check``:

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
   * - clk_core insertion, func_bi / func_sb
     - 400.2 ps (extracted)
     - 385.4 / 384.4 ps (estimated)
     - 420 ps
   * - clk_core skew
     - 60.8 ps
     - 60.8 ps
     - 80 ps

The ECO stage
-------------

.. code-block:: text

   8_base_check.rpt: 654 markers
   ECO func_bi at ff: nothing to repair
   ECO func_bi at ss before: setup 35.6 ps, slew 0, capacitance 0, fanout 0
   ECO scan_shift at ff before: hold -1.0 ps
   ECO scan_shift at ff after: hold 7.7 ps, 3 cells added, 6 nets to route
   ECO route: 268 nets without wire
   ECO route: 0 violations
   ECO rule check: 4 new markers, 0 markers gone
   new marker: {Metal Spacing} u_switch.ack_sb {(3.9600, 10.4990) - (3.9780, 10.5070) on Layer M3}

Hold is repaired to 4 ps in this stage, below release 1.0's 7.7 ps, so
that no path of release 1.0 is touched. At the repair stage's 8 ps the first
trial put five hold buffers on release 1.0's own paths, one of which found
no site in the filled rows. In scan_shift the flow first went after a
4.8 ns hold miss of test_mode at the new NAND2 gates, an inferred clock
gating check that the tester's static test_mode and sign-off's case
analysis both remove, and the flow now leaves those checks out as it does
for the test muxes.

The detailed route took 19 minutes and left no violation, but the
router's own check found four markers on one M3 jog of ``u_switch.ack_sb``
(spacing and end-of-line keep-out). Rerouting that net gave the same jog
and added a corner spacing marker between two nets of release 1.0 that the
router's first pass had redrawn (659 markers against 654). The stage fails
on any new marker, so this stays open in signoff/pending
(switch_eco_markers) until the net's pin access is moved, and sign-off's
routing and drc checks judge the database.

Sign-off
--------

``make signoff THREADS=10 SIGNOFF_ARGS=--record`` on 8_final built from the
first round (8_2_eco), build/signoff/karaka_sinc:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed
           fail clock_tree: 1 changes: _38595_ (added)
   FAIL  electrical   16 of 19 items passed
           fail slew/func_bi/SS: 60 pins over; worst u_switch.quiet_sb[4]$_DFFE_PN0P_/RESETN 0.3922 ns (at most 0.32)
   PASS  slack        84 of 84 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  equiv, structure, crossings, lvs, ir, power, gatesim 24 of 24, bench 19 of 19, mutants, coverage
   SIGNOFF FAIL karaka_sinc (not signed off): 26 passed; failed: frozen, electrical; open: rtl

Flow reports on the same database: setup +35.6 ps (func_bi at SS), hold
+7.7 ps at FF, as on release 1.0. Own checks: switch simulation PASS at SS
and FF (stopped-source cases included, runs/t16_switch_sim.rst), clock
trees PASS in both rate modes, scan chains and shift PASS, forwarded clock
-17.5 ps, SLVT 0%. Two own checks fail: the four-state run fails to compile
the RTL (not yet read), and the shift exception proof finds 12 new switch
synchronizer flops that release 1.0's chain list does not name as left
off. signoff routing and drc pass although the router's own check had five
new markers (switch_eco_markers).

After this run:

- frozen: the added clock-tree cell is an old switch inverter that the
  patch reused for the negedge flop's clock, because the new synthesis gave
  it the same number. The patch now marks it as a clock-tree change and it
  is listed under except (not yet run again).
- electrical: a second ECO round (8_3_eco) on the routed, extracted switch
  repaired the 60 reset pins (``slew 60`` before, 0 after, 2 cells added, 9
  nets routed, 0 new markers). 8_final and the sign-off run were not
  redone on it for lack of time.

runs/signoff.csv holds this run's figures from --record.

Not run
-------

- 8_final from 8_3_eco and sign-off on it.
- The release run (``--release``) and ``make handoff`` on release 1.1.
- A clean clone's whole run, as above.
