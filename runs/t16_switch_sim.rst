Switch simulation with stopped sources
======================================

The switch simulation (``make switch-sim``, scripts/switch_sim/run.sh) writes
the netlist and SDF of a database at SS or FF and runs the layout's clock
switch in Icarus. Until now it switched between two running sources. It now
also stops a source, high or low, and starts it again with its first new
rising edge a set time after its last one, in four cases that follow the
existing switches. Each case runs in both directions.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - One pass
     - Restarts after the last rising edge
   * - stopped_high_switch
     - The running source stops high at its fifth rising edge after the
       clk_cfg edge that takes a SWITCH away from it, with its gate still
       open and the other side asking. SWITCH back afterwards.
     - 6, 11, 30, 150 ns
   * - stopped_high_reset
     - The running source stops high, and a core reset (asserted 1.3 ns
       after the next clk_cfg edge, 10.3 ns long) names the other source.
       Core reset back afterwards.
     - 6, 11, 60, 150 ns
   * - restart_after_wanting
     - A core reset names a source, which stops low 4 or 5 edges after the
       release while its side waits for an acknowledge. CTRL.RATE names the
       other source 20 ns later. Core reset back afterwards.
     - 6, 11, 80, 150 ns
   * - reset_high
     - rst_core_n falls 50, 200 or 350 ps after a rising edge of the
       running source, for 10.3 or 0.3 ns, with CTRL.RATE naming the same or
       the other source (four passes per source).
     - none, the sources keep running

The plan gives one restart limit: a stopped source must not start again
between 16 and 21 cycles of the watching source after its last rising edge
(16 to 21 ns for clk_bi, 13.3 to 17.5 ns for clk_sb). The restarts at 6 and
11 ns come before that window, and those at 30 ns and later come after it
and after the hold on each path. On the core reset path and after a
CTRL.RATE write the hold comes later than the window suggests (see
Findings), so those cases restart at 60 or 80 ns rather than 30 ns. No
restart falls inside a window, so no short pulse is excused anywhere.

Checks
------

Every pass is a window of its own (a PULSES line), and each case ends with a
SHORTEST line over all its passes. Errors carry the case name and the pass.

- Every clk_core pulse at the merge gate and at one register clock pin of
  each leaf net must be at least 400 ps, as in the existing windows.
- u_gate_bi/Y and u_gate_sb/Y, which the probe list already held, must never
  be high together. This check covers the whole run, the existing windows
  included.
- A restart after the hold must find the other side's gate opened before the
  restart, clk_core on the other source and STATUS.SILENT set. A restart
  before the window must not leave SILENT set. In restart_after_wanting a
  late restart may instead find clk_core waiting (see Findings), but each
  direction must reach the hold at least once.
- The stopped_high_switch stop must come while the source's gate is open,
  and the restart_after_wanting stop before the source's gate has opened, or
  the pass misses its path.
- After the last pass of each case one model case runs on the source that
  clk_core then runs from (start0 on clk_bi, single_band0 on clk_sb), with
  SILENT still set where the pass ended in a hold, and the output must match
  the model.
- After each pass the bench returns to a running source, and STATUS and the
  gate output must show it.

Runs
----

The routed ECO database 8_2_eco_routed.odb is the newest layout. It is the
route step's output, with no route violations and a wire on every net of
two or more pins, but the ECO step then stopped on 4 new rule-check markers
(one metal spacing and three end-of-line keep-outs on M3, all on
u_switch.ack_sb), so 8_2_eco.odb and 8_final.odb were not written. The
trial patch 8_1_patch.odb, whose new nets had only global routes, ran
first.

.. list-table::
   :header-rows: 1

   * - Database
     - Corner
     - Result
     - Run time
   * - 8_2_eco_routed
     - SS
     - SWITCH_SIM PASS, 0 errors
     - 8 min 2 s
   * - 8_2_eco_routed
     - FF
     - SWITCH_SIM PASS, 0 errors
     - 7 min 55 s
   * - 8_1_patch
     - SS
     - SWITCH_SIM FAIL on the tree's 400 ps pulses (below)
     - 5 min 35 s from written views
   * - 8_1_patch
     - FF
     - SWITCH_SIM PASS
     - 5 min 17 s from written views

Shortest clk_core pulses on 8_2_eco_routed, in ps. All four cases gave the
same figures as the existing switch windows of the same run, so stopping,
restarting and resetting the sources shortened no pulse.

.. list-table::
   :header-rows: 1

   * - Corner
     - Case
     - Merge gate high / low
     - Clock pins high / low
   * - SS
     - each of the four cases
     - 415.0 / 418.0
     - 418.0 / 404.0 (u_lane1.g_second[0].rows[66] and u_lane2.g_second[0].rows[90])
   * - SS
     - existing switch windows
     - 415.0 / 418.0
     - 418.0 / 404.0
   * - FF
     - each of the four cases
     - 415.0 / 418.0
     - 416.0 / 410.0 (u_lane0.u_kernel.u_ram)
   * - FF
     - existing switch windows
     - 415.0 / 418.0
     - 416.0 / 410.0

Both gates were never high together, and all six model cases matched (300
groups of start0 or 1,000 of single_band0 each). On the hold paths of
8_2_eco_routed:

.. list-table::
   :header-rows: 1

   * - Case, stopped source
     - clk_core fell (hold), cycles after the last edge
     - New gate opened, cycles after the last edge
   * - stopped_high_switch, clk_bi
     - 19.6 to 20.0
     - 21.5 to 21.7
   * - stopped_high_switch, clk_sb
     - 19.7 to 20.2
     - 21.5 to 21.9
   * - stopped_high_reset, clk_bi
     - 30.6 to 30.9
     - 32.4 to 32.8
   * - stopped_high_reset, clk_sb
     - 33.6 to 34.3
     - 35.3 to 36.1
   * - restart_after_wanting, clk_sb
     - (stopped low)
     - 43.0 to 43.9
   * - restart_after_wanting, clk_bi
     - (stopped low)
     - 34.2 to 37.8

Cycles are those of the source that takes over. Every early restart (6 and
11 ns) ended with SILENT low. The SWITCH and core reset passes then
completed after the restart, and restart_after_wanting came up on the
restarted source.

On 8_1_patch at SS every short pulse was a low pulse that prints as 400.0 ps
(just under 400 ps) at the same two lane flops, from the first window after
reset on, while clk_bi ran steadily. The routed database gives 404 ps there,
so these came from the trial database's estimated wires and not from the
switch. At FF 8_1_patch passed with 408 ps.

Checks seen failing
-------------------

Each check was run once on a bad input on 8_1_patch at FF with
``+stopped_only``. Netlist edits were made to a copy of written.v and run
with ``run.sh --views``. Bench edits were made to a copy of the testbench
and compiled against the same prepared netlist. None of them is committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Lines printed
   * - 400 ps pulse
     - RESETN of u_switch.gate_bi's flop moved to bi_clear_n, so that a core
       reset clears a running clk_bi gate at once, as the released switch did
     - ``ERROR at 9920.921 ns [reset_high, core reset 50 ps into a high
       phase of clk_bi for 10.3 ns, then clk_sb]: clk_core high pulse of
       85.0 ps at merge gate``, and 716 short pulses in each of
       stopped_high_reset, restart_after_wanting and reset_high
   * - 400 ps pulse
     - clk_bi stopped at edge 3 of the SWITCH and restarted 19.1 to 20.3 ns
       after its last edge, inside the window
     - ``ERROR at 884.223 ns [stopped_high_switch, clk_bi stopped high at
       edge 3 of a SWITCH, restart 19.7 ns]: clk_core high pulse of 75.0 ps
       at merge gate``
   * - both gates
     - RESETN of u_switch.gate_bi's flop tied high, so the hold no longer
       shuts the stopped clk_bi gate
     - ``ERROR at 698.648 ns [stopped_high_switch, clk_bi stopped high at
       edge 5 of a SWITCH, restart 30.0 ns]: both gate outputs high for
       500.0 ps from 698.148 ns``, ``GATES both high 276 times``
   * - takeover
     - D of the clk_sb side's hold flop (silent_sb) tied low
     - ``clk_sb did not take over while clk_bi was stopped`` in
       stopped_high_switch and stopped_high_reset, and ``no late restart of
       clk_bi found clk_sb holding`` in restart_after_wanting
   * - model after resume
     - out_data[5] driven low
     - ``ERROR at 2813.509 ns [stopped_high_switch, model case after a
       restart at 150.0 ns]: start0 group 1 is 00203fd3192471c1, the model
       gives 00203fd3192471e1``
   * - stop path
     - SWITCH stop at edge 9, restart_after_wanting stop at 12 edges
     - ``clk_bi gate already shut at the stop, so the pass misses the
       hold``, ``clk_sb gate opened 10.4 ns after the release, before the
       stop``

The release fault switch_gates_open_together (tests/faults/switch_both_open.tcl)
was also built on a copy of 8_1_patch and run at FF as the sign-off fault
runs it. The new gate check caught it from reset on, ``ERROR at 39.648 ns
[reset]: both gate outputs high for 305.0 ps from 39.343 ns``, and the run
ended ``SWITCH_SIM FAIL``.

Findings
--------

On the core reset path the hold counts from the release, not from the
stopped source's last edge. With the reset asserted 1.3 to 5.3 ns after the
stop and held 10.3 ns, we swept the restart of stopped_high_reset from 25 ns
to 36 ns after the last edge in 0.2 ns steps, in both directions at both
corners (a copy of the testbench with only this sweep in its stopped-source
part):

.. list-table::
   :header-rows: 1

   * - Stopped source
     - Corner
     - Restarts that cut a high phase
     - Shortest clk_core high pulse at the merge gate, 8_2_eco_routed
     - Same on 8_1_patch
   * - clk_bi
     - SS
     - 30.6 and 30.8 ns
     - 248 and 168 ps
     - 207 and 127 ps
   * - clk_bi
     - FF
     - 30.6 and 30.8 ns
     - 154 and 74 ps
     - 135 and 55 ps
   * - clk_sb
     - SS
     - 27.6 ns
     - 234 ps
     - 170 ps
   * - clk_sb
     - FF
     - 27.6 ns (and 27.8 ns on 8_1_patch)
     - 120 ps
     - 88 and 389 ps

These lie outside the stated 16 to 21 cycle window and after the 25 ns that
the integration notes (Switching the core clock) give as safe. On this path
the reset clears the watching side's count, so the hold comes at least 16
of its cycles after the release, and the window is the last few cycles
before that hold. It moves with the reset. The committed restarts (11 and
60 ns) stay clear of it. The limit in the plan and in the integration notes
does not yet cover this path.

In restart_after_wanting the clk_bi side asks for its source for a cycle or
two after each core reset release, because its CTRL.RATE synchronizer
leaves reset at 0. The clk_sb side acknowledges that request. When clk_sb
stops before it sees the request fall, its acknowledge stays high, and the
clk_bi side raises no new request until it falls. The later CTRL.RATE write
then moves nothing, no hold is raised, and clk_core stays stopped until
clk_sb runs again. We traced this on 8_1_patch at FF, where one of the four
late restarts waited. That is within the plan's "a switch to a source that
has stopped leaves clk_core stopped", and a rst_core_n pulse clears it, but
whether the write alone moves the clock depends on the phase. The case
accepts either outcome and requires a hold in each direction. On
8_2_eco_routed all four late restarts found the hold.

Not run
-------

- 8_2_eco.odb and 8_final.odb, which did not exist. The figures above come
  from the ECO route's output, which the ECO step did not accept.
- The core reset sweep ran for one reset timing, and its 0.2 ns steps can
  step over a cut. restart_after_wanting was not swept.
- The bad inputs were run at FF only.
