Stopped source clocks in the bench
==================================

The switch and switch_release runs now stop a source clock, high or low, at
every point of a switch and start it again later. Each pass stops one source
at one of three points:

- some of its own edges (0 to 14) after the clk_cfg edge that takes a SWITCH
  away from it;
- while its gate is open, before a core reset with CTRL.RATE naming the
  other source;
- 0 to 8 of its edges after a core reset release that selects it, with
  CTRL.RATE naming the other source 20 ns later.

The restart time is the source's first new rising edge. It is swept over
full periods of the other source in 50 ps steps at several places across
the hold: before it, inside the stated window and after it. One stop point
of each direction gets a dense sweep from 15 to 23 cycles of the other
source. Both directions are run. The switch run holds the passes that stop
high (621) and the switch_release run those that stop low (621), each with
cases against the model on the holding source. The switch run also asserts
148 core resets in a high phase of the running source, 0.3 ns and 10.3 ns
long, and during a SWITCH. ``+test=stopped_high``,
``+test=restart_after_wanting`` and ``+test=switch_reset_high`` run one
group alone, outside the run list.

Checks
------

The bench sees only ``in_clk``, which is ``clk_core``. In every run outside
test mode:

- no pulse of ``clk_core`` under 400 ps, high or low;
- every high pulse is one high phase of one source, rising and falling with
  it. A pulse that outlives its source's falling edge means both gates were
  open, and one that ends inside a running source's high phase means a gate
  was cut;
- a pulse may end early only while its source is stopped high, and
  ``clk_core`` must then rise with the other source one to two of its cycles
  later;
- a core reset lets at most one more rising edge of ``clk_core`` through.

Each pass also checks the hold time, that a switch away from a stopped
source completes, STATUS.CLOCK, STATUS.SILENT (set after a hold that
``clk_core`` showed, clear when the restart came in time, clear after the
SWITCH or core reset back), and the output of a case against the model
while the other source holds. Errors carry their open item:
``[stopped_high]`` for passes that stop high, ``[restart_after_wanting]``
for passes that stop low, and ``[switch]`` for the core resets in a high
phase.

A cut of the restarted source's high phase is counted as the stated limit,
not as an error, once per pass, when it comes within five cycles of the
watching source after the restart and the restart lies in the window. Any
other short pulse or cut, and any pulse with both gates open, is an error.

A SWITCH pass whose source stopped before the core could load the select
asked for nothing while the source was stopped. The stated hold and window
do not apply to it, so its restart must be treated as running: a hold
(SILENT set after the pass), a cut, or the other gate opening before the
restart is an error.

Assumptions where the specification is silent
---------------------------------------------

- "The hold is raised 19 to 21 cycles of the new source after the stopped
  source's last rising edge" is read as the 19th to 21st rising edge of the
  new source, that is 18 to 21 cycles in time. The window is read in time,
  as its figures in ns are given.
- The window and hold times are given for a source that stops while the
  other side asks. For a core reset after the stop we count the window from
  the release of ``rst_core_n``, and allow the new gate to open up to
  26 cycles after it. For a CTRL.RATE write after a core reset release we
  count from the write and allow 27 cycles. Only the SWITCH passes are held
  to the stated hold (19th to 21st edge) and window (14 to 21 cycles).
- A SWITCH is taken by the core within four edges of the running source
  after the clk_cfg edge that carries it. From there on the switch must
  complete while the source is stopped.
- The select cannot change before the third edge of the running source
  after that clk_cfg edge: two edges pass the command toggle through the
  core's synchronizer and the third loads the select. A source stopped
  high makes one more rising edge as it stops, so passes stopped low after
  0 to 2 edges and high after 0 or 1 edge are the ones that asked for
  nothing.
- SILENT now means a hold. The older switch checks that wanted SILENT low
  after a core reset with clk_bi still stopped now want it high, because the
  clk_sb side holds clk_bi again after the reset.
- When clk_sb stops after four or five edges past a release with its
  acknowledge of an old clk_bi request still raised, the clk_bi side never
  raises a request, so no hold comes and ``clk_core`` waits for clk_sb. The
  specification covers only a source that stops with its gate open, so the
  bench accepts both outcomes there.

Release 1.0
-----------

The bench of 05858c1 on the RTL of 56bcd51 (a copy of that tree with the
new bench), ``signoff run signoff/karaka_sinc.toml --only design,bench``:
10 runs pass, switch and switch_release fail. Each group was also run alone
from the same build, ``obj/bench +test=NAME +period_ns=0.833``.

.. list-table::
   :header-rows: 1

   * - Group
     - Run
     - Errors
     - Short pulses
     - Both gates open
     - Shortest pulse
   * - stopped_high
     - switch
     - 738
     - 88
     - 83
     - 1 ps
   * - stopped_high
     - alone
     - 738
     - 88
     - 83
     - 1 ps
   * - restart_after_wanting
     - switch_release
     - 478
     - 11
     - 10
     - 2 ps
   * - restart_after_wanting
     - alone
     - 470
     - 10
     - 9
     - 31 ps
   * - core resets in a high phase
     - switch_reset_high alone
     - 0
     - 0
     - 0
     -

.. code-block:: text

   ERROR at 9826.123 ns [stopped_high]: clk_core low pulse of 150 ps
   ERROR at 11997.977 ns [stopped_high]: clk_core low pulse of 200 ps
   ERROR at 16841.476 ns [stopped_high]: clk_bi stopped high 4 edges after the SWITCH, restart at 30.950 ns: the switch to clk_sb did not complete while clk_bi was stopped
   ERROR at 42085.477 ns [stopped_high]: clk_core stayed high 443 ps past the falling edge of clk_bi (both gates open)

   ERROR at 9780.054 ns [restart_after_wanting]: clk_core low pulse of 217 ps
   ERROR at 9780.670 ns [restart_after_wanting]: clk_core stayed high 116 ps past the falling edge of clk_sb (both gates open)
   ERROR at 10138.910 ns [restart_after_wanting]: clk_core low pulse of 50 ps
   ERROR at 41521.100 ns [restart_after_wanting]: clk_bi stopped low 0 edges after a core reset release, restart at 40.050 ns: SILENT low although clk_sb opened while clk_bi was stopped, STATUS 0x00000004

Most of the rest are the same faults seen from STATUS or from the hold
times: release 1.0 has no hold, so its new gate opens early and SILENT
keeps its old meaning. The switch run also has 6 ``[switch]`` errors from
the older stopping-source case, whose end check now follows the new SILENT.

The core resets in a high phase pass on release 1.0, because its ICG latch
holds the gated clock through a high phase whatever the enable does. The
check was shown to fail on a copy of that RTL whose gate outputs are ANDed
with ``rst_core_n``: 192 ``[switch]`` errors, for example ``clk_core fell
10 ps into a high phase of a running clk_bi``.

The fix
-------

The bench of 05858c1, which has main merged in at a9736be with the fix of
34a9cea, with
``signoff run signoff/karaka_sinc.toml --only design,bench --out
build/signoff_bench -j 4``: design passes, bench 17 of 19 items, and the
switch and switch_release runs fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Passes
     - Errors
     - Short pulses, both open, cuts
     - Restarts in the window
     - Pulses cut there
     - Shortest of those
   * - switch (stopped high)
     - 621
     - 176
     - 0, 0, 0
     - 212
     - 43
     - 2 ps
   * - switch (core resets in a high phase)
     - 148
     - 0
     - 0, 0, 0
     -
     -
     -
   * - switch_release (stopped low)
     - 621
     - 115
     - 0, 0, 0
     - 216
     - 50
     - 4 ps

Outside the window the fix gives no short pulse, no pulse with both gates
open and no cut, and the shortest pulses are 417 ps high and 416 ps low.
In the SWITCH passes the cuts came with restarts 14.39 to 16.49 ns after
the last edge of a stopped clk_sb (window 13.3 to 17.5 ns) and 16.8 to
19.8 ns after that of a stopped clk_bi (window 16 to 21 ns). After a core
reset they came with restarts 14.6 to 17.95 ns after the release. The
errors are two misses of the stated timing, both with clk_bi as the stopped
source:

- The clk_sb gate opens four to five clk_sb cycles after the hold, not two
  (288 lines, for example ``clk_core rose with clk_sb 5000 ps after a
  stopped source's gate was forced shut`` and ``clk_bi held, but the clk_sb
  gate opened 24.74 cycles after its last edge``). It happens when clk_bi
  stops 2 to 5 edges after the SWITCH, before its side has dropped its
  request. The clk_sb side keeps acknowledging that request, and opens only
  after the hold has cleared the clk_bi side and the cleared request has
  crossed back.
- A restart 15.10 and 15.15 ns after clk_bi's last edge, before the stated
  window, is held and sets SILENT (3 lines). The hold comes on the 19th
  clk_sb edge, 18.03 cycles after the last edge, and the first toggle of the
  restarted clk_bi lasts 833 ps, which can fall between two clk_sb samples.
  The window for a stopped clk_bi therefore starts about one cycle before
  16 ns. No pulse was cut before 16 ns in these passes.

.. code-block:: text

   ERROR at 55457.977 ns [stopped_high]: clk_core rose with clk_sb 5000 ps after a stopped source's gate was forced shut
   ERROR at 60291.100 ns [stopped_high]: clk_bi stopped high 2 edges after the SWITCH, restart at 20.000 ns: clk_bi held, but the clk_sb gate opened 24.74 cycles after its last edge
   ERROR at 60397.580 ns [stopped_high]: clk_bi stopped high 2 edges after the SWITCH, restart at 30.550 ns: clk_sb gate opened 24.94 cycles after the last edge of clk_bi
   ERROR at 65711.100 ns [stopped_high]: clk_bi stopped high 4 edges after the SWITCH, restart at 15.100 ns: SILENT set although the restart came in time, STATUS 0x0000000c
   ERROR at 27967.100 ns [restart_after_wanting]: clk_bi stopped low 3 edges after the SWITCH, restart at 20.200 ns: clk_bi held, but the clk_sb gate opened 24.63 cycles after its last edge
   ERROR at 33055.100 ns [restart_after_wanting]: clk_bi stopped low 4 edges after the SWITCH, restart at 15.150 ns: SILENT set although the restart came in time, STATUS 0x0000000c

Both stay in the runs as failures. Either the RTL or the stated figures
must change. With those two checks turned into notes in a scratch copy, the
whole list passes.

Second round, 88c1e62
---------------------

Main's 88c1e62 changed the switch so that a side that wants its source and
is not open holds a stopped other side whatever its acknowledge, and
restated the window as 14 to 21 cycles of the watching source. The bench's
``WINDOW_FIRST`` of 14 follows that: 14 cycles are 11.7 ns of ``clk_bi``
and 14 ns of ``clk_sb``, as stated. The hold comes after the 18th cycle at
the earliest, and a restart needs three watching cycles to be seen, four
when two ``clk_bi`` toggles fall between two ``clk_sb`` samples, so 14 is
the right lower bound. The two SILENT errors of the first round, with
restarts at 15.10 and 15.15 ns, are now inside the window.

The list then gave four errors, all in SWITCH passes where ``clk_bi``
stopped 0 to 2 edges after the SWITCH:

.. code-block:: text

   ERROR at 59487.100 ns [stopped_high]: clk_bi stopped high 0 edges after the SWITCH, restart at 19.600 ns: clk_bi held, but the clk_sb gate opened 24.50 cycles after its last edge
   ERROR at 59611.100 ns [stopped_high]: clk_bi stopped high 0 edges after the SWITCH, restart at 30.150 ns: clk_bi held, but the clk_sb gate opened 35.11 cycles after its last edge
   ERROR at 27167.100 ns [restart_after_wanting]: clk_bi stopped low 1 edges after the SWITCH, restart at 19.800 ns: clk_bi held, but the clk_sb gate opened 24.66 cycles after its last edge
   ERROR at 27679.100 ns [restart_after_wanting]: clk_bi stopped low 2 edges after the SWITCH, restart at 30.550 ns: clk_bi held, but the clk_sb gate opened 35.50 cycles after its last edge

We traced the switch's internal signals in these four passes with a
scratch copy of the bench. The first pass went as follows, and the other
three the same way:

- ``clk_bi`` stopped before the core could load the SWITCH into
  ``core_rate``, so ``select_sb`` and ``want_sb`` stayed low through the
  stop. ``quiet_bi`` counts whether or not its side wants the clock, and
  it reached 16 at 59449.979 ns.
- The first edge of the restarted ``clk_bi`` (59451.078 ns) let the core
  take the SWITCH, ``core_rate`` rose on the second, and ``want_sb`` rose
  at 59452.979 ns, 1.9 ns after the restart.
- The first two toggles of the restarted ``clk_bi`` fell between the same
  two ``clk_sb`` samples, so ``edge_bi_sb`` changed only at 59453.979 ns.
  On that edge the hold condition still saw equal samples, ``quiet_bi`` at
  16 and ``want_sb`` high, and ``hold_bi`` rose on a running ``clk_bi``.
  It cut a ``clk_bi`` high phase after 402 ps, and the ``clk_sb`` gate
  opened through the hold 2.9 cycles after the restart.

In all four passes ``want_sb`` rose 1.9 to 2.0 ``clk_sb`` cycles after the
restart and the hold 2.9 to 3.0 cycles after it. At 30.15 and 30.55 ns the
hold fell 42 and 33 ps after a ``clk_bi`` falling edge, so nothing was cut
there, by chance.

The bench expected the stated hold time, which does not apply to these
passes, since nothing asked for ``clk_sb`` while ``clk_bi`` was stopped.
The RTL still misses the specification, which treats a source that starts
again before the hold as running and limits the window to a source that
stops while the other side asks. Here the hold is raised after the restart
and can cut a high phase to any length. The bench also counted such cuts
as the limit: one pass (``clk_bi`` stopped low 1 edge after the SWITCH,
restart at 19.80 ns) gave a 365 ps pulse that was counted and not
reported. The specification's hold rule does not say whether the 16 quiet
cycles may come before the side wants its source, and the RTL counts them
before it.

The bench now treats those passes as described under Checks. On 88c1e62
the list gives 8 errors in 5 passes, for example:

.. code-block:: text

   ERROR at 59453.977 ns [stopped_high]: clk_core fell 402 ps into a high phase of a running clk_bi
   ERROR at 59487.100 ns [stopped_high]: clk_bi stopped high 0 edges after the SWITCH, restart at 19.600 ns: clk_bi held after it ran again, though the core could not take the SWITCH while it was stopped, STATUS 0x0000000c
   ERROR at 27063.100 ns [restart_after_wanting]: clk_bi stopped low 1 edges after the SWITCH, restart at 16.750 ns: clk_bi held after it ran again, though the core could not take the SWITCH while it was stopped, STATUS 0x0000000c
   ERROR at 27134.438 ns [restart_after_wanting]: clk_core fell 365 ps into a high phase of a running clk_bi
   ERROR at 27134.438 ns [restart_after_wanting]: clk_core high pulse of 365 ps

A change to the switch that meets the specification makes a side wait
until it has wanted its source for four of its own cycles before it may
raise a hold. A want that the restart itself caused then comes too late
to meet a quiet count from before the restart, because the restart's
toggle is seen at most four cycles after it. The hold time of the other
passes does not change, because there the want is older than the quiet
count. We tried it on a scratch copy of the tree (not committed). We also
tried clearing the quiet count while the side does not want its source.
That moved holds later, by up to a cycle, and gave two short pulses (0 and
387 ps) that fell outside the counted window, and two passes after a core
reset release that ended on the wrong source, so we dropped it.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - switch errors
     - switch_release errors
     - List
   * - 88c1e62
     - 88c1e62
     - 2
     - 2
     - bench fails
   * - 88c1e62
     - f2bc774
     - 3
     - 5
     - bench fails
   * - 88c1e62, quiet count cleared without a want
     - 88c1e62
     - 6
     - 1
     - bench fails
   * - 88c1e62, hold after four cycles of want
     - f2bc774
     - 0
     - 0
     - 19 of 19 pass

With the four-cycle want the stopped-high passes give 204 holds, 241
restarts in the window and 46 pulses cut there. The stopped-low passes give
199 holds, 241 restarts in the window and 66 cuts there, because their dense
sweep moved from 4 to 3 edges after the SWITCH, where clk_bi was now held
most often. The cuts came with restarts 14.35 to 16.50 ns after the last
edge of a stopped ``clk_sb`` and 16.10 to 19.75 ns after that of a stopped
``clk_bi``, inside the stated windows. Outside them the shortest pulses are
417 ps high and 416 ps low.

The specification is silent on a source that stops before the other side
asks and restarts while a later ask is being made for another reason (a
CTRL.RATE write seen in a core reset). A hold can then follow the restart
before its toggle is seen, with either RTL. The bench keeps the assumption
above for that path.

Mutants
-------

``signoff run signoff/karaka_sinc.toml --only mutants --out
build/signoff_mutants -j 4`` ends in ERROR, because with no mutant on the
switch run fails. No figure comes from it.

To see what the new list catches, we ran the same check on a scratch copy
of the tree with the two timing checks above turned into notes (not
committed). It caught 27 of 30 over all modules and 18 of 20 in control
logic. The one survivor in ``sinc_clock_switch``:

- Survivor 29, ``edge_sb_last`` of the clk_bi side never reset. After a
  reset of the clk_bi side the flop can hold 1 while the synchronizer
  restarts at 0, so the first comparison reads as an edge and the idle
  count starts one clk_bi cycle late. In the switch_release run 35 passes
  change, all with clk_sb stopped before a core reset: the clk_bi gate
  opens 21.1 to 21.6 cycles after the release instead of 20.1 to 20.6. The
  specification gives no hold time for that path, and one cycle lies within
  any bound it could support, so no check that we can derive from it sees
  this mutant.

The settle-counter survivor of release 1.0 (the clk_sb side's settle
counter reset to 4 in place of 0) was not drawn this time, so we tried it by
hand in a scratch copy. Its switch, switch_rewrite and switch_release runs
pass, and the edge count and time checksum of every ``clk_core`` edge are
the same as without it, also in a sweep of a CTRL.RATE write from 6 ns
before to 8 ns after a core reset release in 50 ps steps (560 passes, both
rates, 352,162 edges). The mutant moves only the cycle at which the clk_sb
side turns from its held CTRL.RATE to the select register, and in every
pass we could drive both named the same source by then, so the turn never
reached ``clk_core`` or STATUS. We found no stimulus that separates it, and
it gets no new test.

The other survivors are outside the switch: the ICG test enable stuck at 0
in ``sinc_position``, the STOP gate on ``running`` in ``sinc_registers``
(unreachable, see the plan's Verification section), a reset constant bit
in ``sinc_segment_writer`` and ``!running`` stuck at 1 in
``sinc_position``. They were not worked on here.

The mutant check was run again as a scratch figure, because the list fails
on 88c1e62. ``signoff run signoff/karaka_sinc.toml --only mutants`` on the
scratch tree with the four-cycle want and the bench of f2bc774, where the
list passes, took 116 s. It caught 27 of 30 over all modules and 18 of 20 in
control logic, 90% each (bars 85% and 70%). The survivors are the five of
the first round, among them survivor 29 (``edge_sb_last`` never reset) in
``sinc_clock_switch``. The reasoning above still holds for it, and it was
not worked on again.

Run time
--------

The 12 runs of the list took 9.95 s together on the fix (switch 2.53 s,
switch_release 2.12 s), timed one after the other on a machine with a load
of about 14, against 5.9 s before. The bench check took 30.8 s with its
build. The generated C++ was cut from 14 MB to 6.7 MB by running every
stopped-source pass from one call.

On 88c1e62 with the bench of f2bc774 the 12 runs took 10.3 s together
(switch 2.85 s, switch_release 1.61 s) on a machine with a load of about
20, and the bench check 37 s with its build.

Not run
-------

Gate-level runs, coverage and the routed switch simulation were not run
with the new bench. The release 1.0 runs were not repeated with the bench
of f2bc774, which only adds checks. The mutant check of record waits for
the list to pass on the switch of main.
