ECO stage in the chain, on t13's routed database (t14)
======================================================

Run t14 (build/t14) is t13's routed database taken through the ECO stage
of commit a0e8767 (flow/6_6_eco.tcl, ``make final BUILD=build/t14``) and
the final stage, on eight threads, while other runs used the machine.
The stages up to 6_5_route were copied from build/t13 with their stamps
rewritten. Besides the build path, the stamps now hash the
settings.tcl and 2_floorplan.tcl of this commit, whose only change since
t13 is the frozen outline, which is t13's own. The rule check of the
routed database (6_5_route_check.rpt) was made by flow/6_6_check.tcl on
the same 6_5_route.odb before the memory wait was added to that script,
and was copied in with its stamp.

What the stage repaired
-----------------------

Every mode was read in two sessions, FF for hold and SS for setup and the
electrical limits, each with one corner loaded and the extraction of the
routed database. Hold was repaired where it stood below 8 ps at a register
input or 12 ps at an SRAM input, and setup where it stood below 10 ps.

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells added
     - Nets to route
   * - func_bi at FF
     - hold +3.3 ps
     - hold +8.0 ps
     - 80 (HB1xp67)
     - 160
   * - func_bi at SS
     - setup +29.8 ps, no slew, capacitance or fanout miss
     - unchanged
     - 0
     - 0
   * - func_sb at FF
     - hold +8.0 ps
     - unchanged
     - 0
     - 0
   * - func_sb at SS
     - setup +30.1 ps, no miss
     - unchanged
     - 0
     - 0
   * - scan_shift at FF
     - hold +0.9 ps
     - hold +8.0 ps
     - 6 (HB1xp67)
     - 12
   * - scan_shift at SS
     - setup +603.5 ps, no miss
     - unchanged
     - 0
     - 0

The func_bi session's worst endpoint was the kernel SRAM write data
(u_lane1.u_kernel.u_ram/wd_in[23], the figure that sign-off reads at FF in
both functional modes), and 78 endpoints were below their margins. func_sb
shares the core tree and found nothing left. The flow's shift sessions
leave scan_en and test_mode free and so time more paths than sign-off,
which is the likely reason that they read +0.9 ps where sign-off reads
+1.7 ps (the endpoints were not compared). No session found a setup, slew,
capacitance or fanout miss.

Route
-----

The repairs left 175 nets without a wire: the 86 nets of the new buffers
and 89 nets whose pins changed. The detailed router then ran on the whole
database (40 minutes, 4 h 38 min of CPU, 21.4 GB at its peak). Its first
pass kept the existing wires and routed the open nets, but it found 317
violations, almost all metal spacing on M2 (226) and M1 (39). Two more
passes left 263 and 261, and the fourth cleared them:

::

    [INFO DRT-0199]   Number of violations = 317.
    [INFO DRT-0199]   Number of violations = 263.
    [INFO DRT-0199]   Number of violations = 261.
    [INFO DRT-0199]   Number of violations = 0.

The router does not keep every untouched wire. A net-by-net comparison of
the wire shapes of 6_5_route.odb and the ECO's database (a session that
hashed each net's shapes, not part of the flow) found 312 existing nets
with new wires, of which 175 had kept their wires through the repair. The
router took them up while it cleared its violations, and 78 of them are
clock nets, among them clk_core and clk_core_regs. The other 48,150 nets of
the routed database kept their wires shape for shape. Sign-off timing below includes those
changes.

Rule check
----------

The router's rule check (flow/6_6_check.tcl) found 637 markers on the
routed database and 637 on the ECO's, the same markers by type, nets and
box, so none is new and none has gone.

The stage itself did not finish this check. Its session was ended by
signal 15 after 112 s at 29.7 GB, when another run's detailed route had
started on the same machine, and the stage stopped with an error as it
should (``check_after: the rule check failed``). The check and the comparison were
then run outside make, with the same script on the same database (195 s,
29.7 GB on four threads), and the routed database was renamed to
6_6_eco.odb as the stage's last step does, after which
``make final gds BUILD=build/t14`` ran only the final stage and the GDS.

The comparison was also run on the check of the trial's ECO database
(build/t13x, round 2), which holds the three corner-spacing faults that
signoff found on t13e. It reported exactly those three as new markers
and failed.

Sign-off
--------

Before is t13's sign-off run (build/signoff/t13_final), after is
``signoff run --only timing`` on t14's final database
(build/signoff/t14u_timing, run on a copy of the final stage's output in
build/t14u whose DEF and netlist are identical to build/t14's) and
``--only routing,drc`` on build/t14 (build/signoff/t14_rd).

.. list-table::
   :header-rows: 1

   * - Figure
     - t13
     - t14
   * - Setup at SS, func_bi / func_sb / scan_shift
     - +29.8 / +30.1 / +603.5 ps
     - +29.7 / +30.1 / +603.5 ps
   * - Hold at FF, func_bi and func_sb
     - +3.3 ps (SRAM write data)
     - +7.3 ps
   * - Hold at FF, scan_shift
     - +1.7 ps (scan_in[3] to an SI pin)
     - +7.3 ps
   * - Hold at TT, worst mode
     - +6.8 ps
     - +9.6 ps
   * - Hold at SS, every mode
     - +12.2 ps
     - +12.0 ps
   * - Output hold at FF, scan_shift
     - +15.7 ps
     - +15.6 ps
   * - Router rule check markers
     - 637
     - 637, none new
   * - signoff routing: rule violations, opens, shorts
     - 0, 0, 0
     - 0, 0, 0 (48,548 signal nets)
   * - signoff drc: markers judged, stock markers (77 windows)
     - 0, 28,867
     - 0, 28,885

Both routing and drc passed. The placed cells are t13's 47,758 and the 86 hold buffers, 47,844 in
all, with 5 um2 more cell area (the placement check was not run). The
timing group passed all eight checks (slack 69 of 69, electrical 19
of 19). The worst hold endpoint after the ECO is a register SI pin inside
the window buffer:

::

    hold/scan_shift/FF 0.00726 ns (at least 0), u_window.slot_data[0][230]$_DFF_P_/QN
      to u_window.slot_data[0][100]$_DFF_P_/SI

It is 0.7 ps short of the 8 ps that the repair aimed at, which the flow
read before the route. The neighbours that the router took up, clock nets
among them, are the likely cause, which was not traced further.

Run times and peak memory
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run time
     - Peak memory
   * - Rule check of 6_5_route (own target, four threads)
     - 378 s
     - 29.7 GB
   * - Extraction
     - 31 s
     - 0.7 GB
   * - Repair sessions, six in all
     - 57 to 94 s each, 409 s together
     - 1.8 GB
   * - Detailed route
     - 2,523 s (2,372 s of routing), after 1,560 s waiting for memory
     - 21.9 GB
   * - Rule check of the ECO's database (outside make, four threads)
     - 195 s
     - 29.7 GB
   * - Final stage and GDS
     - about 50 s
     - 2.0 GB

What failed or was not checked
------------------------------

- The stage did not run to its end under make: its rule check after the
  route was ended by signal 15, and the last two steps were run outside
  make as described above. A full ``make final`` of the stage on a quiet machine
  has not been run.
- The router moved 175 untouched nets, 78 of them clock nets, so the
  stage does not keep every untouched wire. No way to hold them in the
  router's incremental path was found or tried.
- signoff's routing check holds nets with a non-default rule to the
  LEF's spacing only, so the double spacing of the 78 clock nets that the
  router took up again was not checked.
- The DRT-1231 path (freeing the nets that the router names and routing
  again) did not occur, so it has not been exercised.
- Sign-off ran only the timing group and routing and drc. LVS, power, IR,
  equivalence, gate-level simulation and the project's own checks
  (clock trees, scan chains, switch simulation, floorplan) were not run on
  t14.
- The repair sessions read the extraction of the routed database, so in
  the sessions after func_bi at FF the changed nets carry stale parasitics
  (STA-1651 warnings) and the new nets none. Only sign-off read the
  routed result.
- The timer's own fanout count (sta::max_fanout_violation_count) crashed
  the func_bi SS session in development, so fanout is counted from
  report_check_types. Sign-off notes that neither Liberty nor the SDC
  limits fanout.
- ``make -n final`` lists every stage from synthesis, because every stamp
  depends on FORCE. ``make route BUILD=build/t14`` ran only the route
  gate, and ``make final gds`` after the ECO ran only the final stage and
  the GDS.
