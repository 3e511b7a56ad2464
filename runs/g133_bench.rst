Grade bench at 750 ps
=====================

The grade runs the locked bench through a new top,
``tb/karaka_sinc_g133_tb.sv``. It instantiates ``karaka_sinc_tb`` and, at
time zero, sets that bench's ``ras_period`` from the ``+period_ns`` that
sign-off adds to every run, so clk_ras follows clk_bi. The locked bench
prints the clk_bi line and the new top prints the clk_ras line. Nothing
else in the bench is changed, and no period or phase is moved.
``design_g133.json`` names the top and both files.

Every one of the twelve runs prints both lines at the grade's period, and
sign-off's own clock probes agree::

   karaka_sinc_g133_tb: clk_ras 0.750 ns
   karaka_sinc_tb: test workload, seed 1, clk_bi 0.750 ns
   SIGNOFF clock clk_bi 0.750000 21141
   SIGNOFF clock clk_ras 0.750000 21142
   FIGURE points_per_cycle 4.0000

The workload run gives ``bench_points_per_cycle`` = 4.0000 against the goal
of at least 3.99. The locked bench alone at ``+period_ns=0.75`` leaves
clk_ras at 833 ps and reads 3.6013, which fails its own 3.99 bar.

On release 1.1's RTL the grade's bench failed seams, resets and
switch_release. Each failure was traced with monitors bound into a scratch
build in build/h_bench/dbg (status snapshot loads, switch flops and gates,
and the bench's own clk_core bookkeeping). The scratch files are not part
of the repository.

STATUS at the end of a run (RTL fault, fixed)
---------------------------------------------

seams and resets reported, after cases start0 and start1 that had
delivered every group::

   ERROR at 22129.100 ns [seams]: start0: DONE is 0 at the end of the run
   ERROR at 22129.100 ns [seams]: start0: banks not free after the run, STATUS 0x00000200

switch_release showed the same pair once, with STATUS 0x00000208.

A run ends on the edge where ``sinc_position`` drops ``running`` and pulses
``run_done``. ``done`` in ``sinc_registers`` is set one edge later, and the
writer frees its banks on that same later edge because it sees ``running``
low. For one core cycle the core is therefore stopped, not done, and bank 0
is still full. The snapshot sender loads whatever it finds in that cycle.
In the seams run (values at each clk_core edge, before it)::

   22110.000  running=1 run_done=0 done=0 banks=02
   22110.750  running=0 run_done=1 done=0 banks=02  snapshot loaded: run=0 done=0 banks=02
   22111.500  running=0 run_done=0 done=1 banks=00
   22121.100  clk_cfg takes the snapshot, STATUS reads 0x00000200 until the next one at 22133.100

The bench polls until RUNNING and BUSY are low, reads 0x200 and reports
both errors. At 750 ps, 16 core cycles are exactly three clk_cfg cycles, so
the snapshot loads sit at fixed places in the core's cycle and land on that
cycle at the end of these cases. At 833 ps the phase drifts and the bench
has not met it, but the snapshot can load in that cycle at any clock ratio,
so this is an RTL fault and not a property of the grade.

The fix loads the snapshot's DONE as ``done || run_done`` and its bank
states as zero while ``running`` is low, which are the values of the next
cycle (``rtl/sinc_registers.sv``, the snapshot register). No port and no
cycle of any state machine changes, and only a snapshot loaded in that one
cycle reads differently. After the fix the same load reads ``run=0 done=1
banks=00``, and seams and resets pass at both clock sets.

Zero-width clk_core pulses in switch_release (bench assumption, pending)
-------------------------------------------------------------------------

With the fix, switch_release still fails 12 passes of its stopped-low
sweep (clk_bi stopped 4 edges after a SWITCH to clk_sb, restarted between
16.5 and 20 ns after its last edge), with two errors each::

   ERROR at 35463.800 ns [restart_after_wanting]: clk_core fell 0 ps into a high phase of a running clk_sb
   ERROR at 35463.800 ns [restart_after_wanting]: clk_core high pulse of 0 ps

In these passes the restarted clk_bi rises together with clk_sb every
3 ns (four clk_bi cycles, three clk_sb cycles), which never happens at
833 ps. The switch in that time step, in the simulator's event order::

   35462.300     clk_bi's first new rising edge
   35462.800     clk_sb side's quiet_bi reaches 16, clk_bi's edge toggle not yet through its synchronizer
   35463.800 #0  clk_core 0->1   clk_bi=1 clk_sb=1  gate_bi=1 gate_sb=0 hold_bi=0
   35463.800 #4  hold_bi  0->1   flop on clk_sb
   35463.800 #5  clk_core 1->0   clk_bi_gated=0 clk_sb_gated=0
   35463.800 #6  gate_bi  1->0   cleared by hold_bi
   35463.800 #7  bi_rst_n 1->0

The pulse is clk_bi's, passed by the clk_bi gate. The clk_sb gate was shut
before, during and after it (``gate_sb`` = 0, and it can change only on a
falling edge of clk_sb or on ``hold_sb``, which stayed low). The clk_sb side
raised its hold on the same clk_sb edge because clk_bi's restart came in the
last cycles before the hold, and the hold shut the clk_bi gate in the high
phase. That is the one short pulse per restart that the plan allows in the
restart window (Stopped sources). The same run counts 50 such cuts at
50 to 450 ps, and release 1.1's clocks give 66 at 5 to 497 ps, all
accepted. In silicon the cut comes a flop delay and a gate delay after the
clk_sb edge, so it is the same runt as those. In the zero-delay RTL it is
0 ps only because the two sources' edges share a time step.

The error comes from the bench's monitor. ``core_rose`` credits a pulse to
every source that rose in its time step, so both are credited. ``core_fell``
then finds that neither source fell, loops over both and keeps the last,
clk_sb, as the source whose high phase was cut. The window excuse needs the
cut on the restarted source (clk_bi) and strictly after its first new edge,
so it does not apply. Eight of the twelve passes are inside the window by
the bench's own times, the other four cut the first new edge itself, and
none had its one allowed cut used. The RTL is not changed for this, and
the run stays on the pending list as
``karaka_sinc_g133:bench:run/test=switch_release``.

Select register after a core reset (RTL fault of release 1.1, open)
-------------------------------------------------------------------

With clk_ras left at 833 ps, the switch run also fails a stopped_high
pass. The locked bench alone at ``+period_ns=0.75`` gives it::

   ERROR at 131059.100 ns [stopped_high]: clk_sb stopped high 8 edges after a core reset release, restart at 30.550 ns: clk_core not on clk_bi, STATUS 0x00000004

The sequence, with no two source edges meeting after the restart:

- After a core reset release with CTRL.RATE = 1, clk_sb stops high on the
  edge that sets ``open_sb``, so the clk_sb gate flop has not yet taken it.
  clk_core has not run, so the core is still in reset in clk_core.
- CTRL.RATE = 0 is written 20 ns later. Both sides still see the core in
  reset and follow it, and the clk_bi side asks for the clock.
- clk_sb starts again. Its gate opens on the first falling edge from the
  stale ``open_sb``, and clk_core runs three clk_sb cycles, which releases
  the core reset. The clk_sb side then sees the new rate and shuts, and the
  clk_bi gate opens (130799.075 ns).
- The select register loads the active source for three core cycles after
  the release. clk_core was stopped between the two gates, so the
  synchronized ``active_sb`` still showed clk_sb on the last of those
  cycles, and the select keeps clk_sb.
- Seven clk_bi cycles after it saw the release, the clk_bi side turns to
  the select and drops its request (130802.450 ns). Both sides follow the
  select back to clk_sb, with CTRL.RATE = 0 and no SWITCH.

This contradicts the plan (Clock switch), which holds the select steady
while the synchronizers settle, and the integration notes, which keep the
CTRL.RATE value seen when the core left reset. It does not depend on the
grade. In the locked bench at 750 ps it shows for clk_ras from 793 to
857 ps, and never at 833 ps for clk_ras from 700 to 900 ps, only because
clk_ras moves the bench's sequence. A directed sequence in a scratch copy of
the bench (stop clk_sb on the edge that sets ``open_sb``, write CTRL.RATE =
0, restart clk_sb 24 to 40 ns after the stop in 50 ps steps) ends on clk_sb
after the clk_bi gate opened in 92 of 320 restarts at release 1.1's clocks
and in 74 of 320 at the grade's. At the grade's clocks, with clk_ras at
750 ps, the locked bench's switch run passes.

No small change closes it. The select would have to follow the active
source until the sides have settled, and the side that takes the clock
would have to wait for the select before turning to it. That changes the
handover that the plan states, so the RTL is left as it is and the fault
stands on the pending list as ``switch_select_after_reset``.

Further faults with the bench's sequence shifted
------------------------------------------------

clk_ras reaches the switch only through the bench's timing, so runs were
repeated from a scratch build with clk_ras moved and clk_bi at 750 ps and
833 ps: switch on release 1.1's RTL at 201 settings from 700 to 900 ps, and
seams, resets and switch_release before and after the snapshot fix at 41
settings over the same span. At 833 ps every run passes. At 750 ps,
besides the select fault above and the zero-width cuts, the switch_release
run with clk_ras at 765 to 790 ps (6 of 41 settings, with the snapshot fix)
reports::

   ERROR at 95248.750 ns [restart_after_wanting]: clk_core stayed high 425 ps past the falling edge of clk_bi (both gates open)
   ERROR at 91803.100 ns [restart_after_wanting]: clk_sb stopped low 0 edges after a core reset release, restart at 30.050 ns: SILENT set although the restart came in time, STATUS 0x00000008

The first is a real overlap. clk_sb stopped low after raising its request
and before it saw the clk_bi side's acknowledge. CTRL.RATE = 0 was written
while clk_core was stopped, and clk_sb started again within four cycles of
the clk_bi side's want, so no hold came. The clk_sb side restarted with its
synchronizers holding what they saw before the stop. It acknowledged the
clk_bi request at once (95245.250) and then opened on its last cycle of
request from the old acknowledge (``open_sb`` at 95247.250), one clk_sb edge
after ``open_bi`` (95247.200). Both gate flops were high from 95247.750 to
95248.325, and clk_core stayed high from 95247.950 to 95248.750. It stands
on the pending list as ``switch_restart_both_open``. The SILENT error was
not analysed.

Results
-------

``signoff run signoff/karaka_sinc_g133.toml --only design,bench -j 4`` at
the grade's clocks and ``signoff run signoff/karaka_sinc.toml --only
design,bench -j 4`` at release 1.1's, before (release 1.1's RTL) and after
the snapshot fix. design passes 14 of 14 in all four.

.. list-table::
   :header-rows: 1

   * - Run
     - 750 ps, before
     - 750 ps, after
     - 833 ps, before
     - 833 ps, after
   * - workload
     - pass
     - pass
     - pass
     - pass
   * - long
     - pass
     - pass
     - pass
     - pass
   * - seams
     - fail (DONE, banks)
     - pass
     - pass
     - pass
   * - backpressure
     - pass
     - pass
     - pass
     - pass
   * - single_band
     - pass
     - pass
     - pass
     - pass
   * - resets
     - fail (DONE, banks)
     - pass
     - pass
     - pass
   * - switch
     - pass
     - pass
     - pass
     - pass
   * - switch_rewrite
     - pass
     - pass
     - pass
     - pass
   * - switch_release
     - fail (DONE, banks, 12 zero-width cuts)
     - fail (12 zero-width cuts)
     - pass
     - pass
   * - cfg_reset_stopped_clock
     - pass
     - pass
     - pass
     - pass
   * - scan
     - pass
     - pass
     - pass
     - pass
   * - errors
     - pass
     - pass
     - pass
     - pass
   * - bench items
     - 16 of 19
     - 18 of 19
     - 19 of 19
     - 19 of 19
   * - points per cycle
     - 4.0000
     - 4.0000
     - 4.0000
     - 4.0000

Not checked
-----------

- The snapshot fix was run on the RTL only, in the locked bench at both
  clock sets. Coverage, mutants, gate-level runs, synthesis and the routed
  switch simulation were not run on it.
- The zero-width cuts were read from the RTL in zero-delay simulation. No
  gate-level or routed simulation was run with the two sources' edges
  meeting.
- The select fault was shown with a scratch copy of the bench, which is not
  committed, and no fix was tried. The overlap was traced once and not
  fixed, and the SILENT error after a restart in time was not analysed.
- The clk_ras sweeps covered switch and switch_release (and seams and resets
  for the snapshot fix) only, at 41 to 201 settings each.
- The bench runs outside the run list (stopped_high, restart_after_wanting,
  switch_reset_high, restart_after_reset_edge) were not run at 750 ps.
