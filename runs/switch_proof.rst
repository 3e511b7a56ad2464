Clock switch proof
==================

The proof in ``formal/`` checks properties P1 to P5 of the clock switch
handover (doc/plan.rst, Clock switch, Properties) on
``sinc_clock_switch`` together with ``sinc_registers``, the core reset
synchronizer and the register reset synchronizer. It was written from the
specification and not from the RTL. This record covers the token handover
of 73bae35 and release 1.1's switch (b3fc5b2). P5 is now proven unbounded by
k-induction, with a deadline of 24 cycles of each source. An earlier record
of the same proof on a39def1 is in the history of this file.

Running it
----------

``make proof`` runs every task of ``formal/switch.sby`` on the RTL folder in
``PROOF_RTL`` (default ``rtl``), ``PROOF_JOBS`` at a time (default 3), with
work folders in ``PROOF_BUILD`` (default ``build/proof``). ``make
proof-v1.1`` takes release 1.1's switch and select register from git,
copies ``sinc_edge_watch.sv`` and ``sinc_sync_set.sv`` from ``rtl/`` beside
them because the proof script reads both, and runs the same tasks.
``make proof-ci`` runs them without cover_calm and cover_late, with the CI
engines and depths below and a limit of 1,800 s per task. ``PROOF_DEPTH``
sets every bounded depth at once, but not the induction lengths of watch
and reach. A task that fails, stays undecided, times out or cannot start
makes sby, and so the target, exit nonzero. An induction that finds no
proof at its length counts as undecided. Each task has ``PROOF_TIMEOUT``
seconds (default 3,600). sby counts this limit from the start of the run,
so with ``PROOF_JOBS=1`` a task still in the queue can time out before it
starts, and proof-ci must end within its 1,800 s as a whole. The limit was
540 s until the registers' command gate around a core reset (5f06b9c): on
that RTL reach's induction and select's 84 steps ran past 540 s, and CI
failed on reach at 4dc6d86. With 1,800 s, proof-ci on the RTL of 5f06b9c passed every
task in 10 min 11 s at three jobs, beside a sign-off run. watch and reach
run their base case and their induction step as two solver processes, side
by side when a job slot is free. ``formal/trace_events.py`` prints a trace as a list of stops, restarts, writes, resets and gate
changes, with the rising edges of each clock counted.

.. list-table::
   :header-rows: 1

   * - Task
     - Properties
     - Engine
     - Depth (CI)
   * - gates
     - P1
     - abc pdr, unbounded
     - none (abc bmc3, 96 steps)
   * - edges
     - P2, edge rule
     - abc pdr, unbounded
     - none
   * - pulse
     - P2, short pulses
     - abc bmc3
     - 106 steps (96)
   * - hold
     - P3, hold rule
     - abc bmc3
     - 104 steps (96)
   * - silent
     - P3, STATUS.SILENT
     - abc pdr, unbounded
     - none
   * - select
     - P4
     - abc bmc3
     - 92 steps (84)
   * - watch
     - lemma of P5 (below)
     - smtbmc yices, k-induction of 60 steps, unbounded
     - same
   * - reach
     - P5, from a core reset
     - smtbmc yices, k-induction of 80 steps, unbounded
     - same
   * - cover_*
     - reachable cases
     - abc bmc3, expected to fail
     - 160 steps (cover_calm 220 and cover_late 200, not in CI)

A running source has phases of two or three steps, so a cycle takes four
to six steps, and clk_cfg takes 16 to 24. A depth of D steps is therefore
at least D/6 cycles of each running source and D/24 cycles of clk_cfg:

.. list-table::
   :header-rows: 1

   * - Depth
     - clk_bi and clk_sb cycles
     - clk_cfg cycles
   * - 106 steps
     - 17 to 26
     - 4 to 6
   * - 104 steps
     - 17 to 26
     - 4 to 6
   * - 96 steps
     - 16 to 24
     - 4 to 6
   * - 92 steps
     - 15 to 23
     - 3 to 5
   * - 84 steps
     - 14 to 21
     - 3 to 5
   * - 80 steps
     - 13 to 20
     - 3 to 5
   * - 60 steps
     - 10 to 15
     - 2 to 3

Beyond about 100 steps abc bmc3 takes minutes per step, because the first
holds become reachable there (cover_hold is hit at step 98). The bounded
depths were chosen so that each task ends in about ten minutes.

Changes since the a39def1 record
--------------------------------

- clk_cfg holds each phase for 8 to 12 steps instead of two or three.
- The proof model of ``sinc_sync_set`` was checked against the RTL module
  (ports ``clk``, ``set``, ``d`` and ``q``, both flops preset) and needed no
  change. The harness wires the new ``suspect`` net from the switch to the
  select register on the new RTL only.
- The hold task is split into the hold rule (hold) and STATUS.SILENT
  (silent), which PDR proves in a second.
- P5 starts from a core reset (see Precise forms). It is proven by
  k-induction with a deadline of 24 edges of each source, on the watch
  lemma (see P5 by k-induction).
- Cover tasks were added, and the depths and engines were chosen anew.
  cover_late shows a late settle of 15 edges.

Model
-----

- Global clock. The design is stepped on a global clock (sby multiclock).
  clk_bi and clk_sb hold each phase for at least two steps and may hold
  one for any time, high or low. A phase longer than three steps is a stop.
  clk_cfg holds each phase for 8 to 12 steps, four to six times the shortest
  source phase. The register port's clock is 4,000 ps against 833 ps for
  clk_bi (4.8 times) and 1,000 ps for clk_sb (4 times), so writes in the
  model come no closer than the port allows. Any two clocks may change in
  the same step. The pulse figure is two steps, so a clk_core phase of one
  step is a short pulse.
- Inputs. rst_core_n, rst_cfg_n, the register port, ``running`` and the
  other core inputs are free in every step, so CTRL.RATE and SWITCH come
  through the register port at any clk_cfg edge, and a register reset
  also clears CTRL.RATE.
- Synchronizers. ``sinc_sync``, ``sinc_sync_clear``, ``sinc_sync_set`` and
  ``sinc_reset_sync`` are replaced by models with the same ports. The first
  flop may take a change one edge late when the input changed in the two
  steps before the edge. A late flop stays one edge behind until its input
  holds still, so no value is lost. ``sinc_sync_set`` forces both flops and
  the model's record of the last sample to 1 while ``set`` is high, so the
  release of the preset is covered by the same late first flop. A reset
  synchronizer may release one edge late.
- Clear delay. The reset models take their clear one step after
  ``rst_n`` falls. The two holds close a loop through the sides' reset
  synchronizers, and a delay of zero would make it a combinational loop.
- Short pulses. Every flop of sinc_registers (the settle reset synchronizer
  included) and of the two reset synchronizers outside the switch takes any
  value at the end of a phase of its clock shorter than two steps
  (``formal/runt_map.v``).
- Scan. In test mode every clock port takes scan_clk, whose phases are
  free. test_mode falls only after rst_core_n has been asserted for two
  scan_clk cycles. The switch's own flops keep their functional behaviour.
- Start. The gate flops have no reset, so the properties apply once a core
  reset has seen three falling edges of each source.
- Release 1.1. Its switch sees ``core_rst_n`` where the new one sees
  ``core_ready`` and drives no ``suspect``. The proof script finds out which
  and wires the harness to match.

The edge watch (``sinc_edge_watch``) is read as RTL. Its slot flops are
clocked by the watched source and cleared from the watching side, and in
the model a slot flop always takes an edge that comes in the step in which
its clear ends.

Precise forms
-------------

P1 to P4 keep the forms of the earlier record:

- P1. Outside test mode, never ``gate_bi`` and ``gate_sb`` together.
- P2, edge rule. A gate flop changes only in a step in which its clock
  falls, or falls to 0 while its hold is high.
- P2, restart window. For a source X and the watching source Y, count the
  rising edges of Y since the latest of X's last rising edge, the release of
  Y's side reset synchronizer and the rise of Y's want. A rising edge of X
  at which this count is 14 to 21, with X's gate flop high at some step
  since X's last rising edge, is a restart in the window. Each such restart
  excuses one short clk_core pulse that ends at or before the ninth rising
  edge of Y after the restart. Any other short pulse fails, except within
  two steps of test_mode falling.
- P3, hold. When the hold on X rises, the count above must have reached 16
  at the current edge of Y or at one of the three before it.
- P3, status. From the third clk_cfg rising edge after either hold last
  changed, STATUS.SILENT equals the OR of the two holds, and it changes
  only to a value that the OR had within the last three clk_cfg cycles.
- P4, precondition. The select is known when core_ready rises, if
  CTRL.RATE did not change after the third-last rising edge of clk_core,
  clk_bi and clk_sb before that rise, nor from the rise up to the first
  rising edge of each source after it. A short clk_core pulse or test mode
  after the last assertion of rst_core_n leaves it unknown until core_ready
  rises again.
- P4, stays. With the select known, once the gate of CTRL.RATE's source
  has opened after the rise, the other gate stays shut until the core takes
  a SWITCH or rst_core_n is asserted.

P5 starts from a core reset:

- P5. The trace starts in a core reset from any state of the flops that the
  reset does not clear. Both sources run from then on, test mode stays
  off, rst_core_n stays high after its release, and once core_ready has
  risen there is no CTRL.RATE change, register reset or SWITCH. In the
  stretch from core_ready's rise, once 24 rising edges of each source have
  passed, the select register's gate is open and the other shut in every
  step, and from the third clk_cfg rising edge after that STATUS.CLOCK
  names it. A clk_cfg edge in the step of the deadline is not counted,
  because it samples the gate of the step before.

The plan's bound is 64 cycles of the slower source. The assertion holds in
every step from the 24th edge of each source on, so a pass at 24 gives the
bound of 64 as well, and it also covers the plan's rule that no sequence
leaves both gates shut while the selected source runs. The 24 edges take
96 to 144 steps after core_ready's rise, which is four to nine clk_cfg
cycles. The reset may last any time, and CTRL.RATE writes and
register resets before core_ready are free.

The earlier form, which let the stretch begin after any sequence without a
core reset, was undecided by PDR on a39def1. A bounded check of it cannot
reach the first stretch, because core_ready rises at step 60 or later and
64 cycles take up to 384 more steps.

P5 by k-induction
-----------------

Neither engine of the earlier record reached a decision on P5. abc bmc3 on
the negation of the reach assertion at 20 edges, in the environment of P5,
ran steps 1 to 143 in about two minutes, then took 320 s on step 144 and more
than seven minutes on step 145, where a stretch first reaches its deadline.
A bounded form whose deadline falls inside the depth at every clock ratio
would need more than 200 steps. PDR ran 20 minutes on the half of P5 that
keeps a settled gate settled without converging, and was stopped after 4
minutes at frame 51 on the claim that no stop count reaches a hold while
both sources run.

k-induction with smtbmc and yices closes P5 once two lemmas are added:

- watch. With both sources running from the core reset on, neither side's
  count of quiet cycles of the other source passes 8, and each edge watch's
  slot ring is one-hot, or all ones with the count at 0 as after a reset.
  The suspect needs 10 quiet cycles and the hold 15, so neither is raised.
  Without the ring clause the induction starts from a ring of 1010, which
  clears no slot.
- reach assumes the bound of watch, which is sound because watch is proven
  in the same environment. Beside P5 it asserts that no hold or suspect
  flop is set, and that each side, from the 11th rising edge of its own
  source in the stretch, sees core_ready, has counted its seven handover
  cycles and sees the select register's value (up to three cycles through
  the synchronizer and seven more). Without this clause the induction
  starts with the clk_sb side two cycles into its handover late in the
  stretch.

With a deadline of 20 edges the induction of 80 steps fails on a window
that starts with both sides owning the token, which no lemma excludes, and
the task stays undecided. At 24 edges it passes.

cover_late shows that the deadline cannot be much shorter. It holds clk_bi
at four and clk_sb at six steps a cycle. The select register loads 1 at
step 57, register resets at steps 54 and 58 clear CTRL.RATE (0 from step
63), and the clk_bi side follows the 0 and opens its gate at step 91. CTRL.RATE is written to 1 at
step 96, one step before core_ready rises. The clk_bi side sees the write
and shuts its gate at step 107, and the clk_sb side, which saw core_ready
first, holds 0 and wants clk_sb only after its handover at step 152. Both
gates are shut, and the clk_sb gate has not opened 15 edges of each source
into the stretch (step 183). Runs of the same cover outside ``make proof``
with both sources at four or six steps a cycle reached 14 or 15 edges, and
with clk_bi at four and clk_sb at six steps none was found at 16 edges
within 200 steps. The design therefore needs a deadline of at least 16
edges, and 24 is proven.

.. list-table::
   :header-rows: 1

   * - P5
     - 73bae35 record
     - Now
   * - Deadline
     - 64 edges of each source
     - 24 edges of each source
   * - Engine
     - abc pdr
     - smtbmc yices, k-induction of 80 steps, with the watch lemma
   * - Result
     - not decided in 74 min
     - pass, 194 s (watch 30 s)
   * - Deadline reached
     - cover_calm at 16 edges, step 129
     - cover_calm at 24 edges and three clk_cfg edges, step 195

Covers
------

Each cover is an assertion that the case never happens, in a task with
``expect fail``, so a case that the assumptions make unreachable within the
depth fails the target. A depth of 60 steps on cover_hold was seen to fail
the task. cover_calm and cover_late take the assumptions of reach, so that
the deadline of P5 is shown to be reached under them.

.. list-table::
   :header-rows: 1

   * - Task
     - Case
     - Hit at step
   * - cover_hold
     - a hold rises, outside test mode
     - 98
   * - cover_restart
     - a restart in the window
     - 83
   * - cover_switch
     - the core takes a SWITCH with the select known
     - 62
   * - cover_reset
     - rst_core_n asserted while a source is stopped
     - 9
   * - cover_select
     - the select is known and its gate has opened (P4 applies)
     - 64
   * - cover_test
     - test mode entered after the start and left again
     - 9
   * - cover_calm
     - the stretch of P5 reaches its deadline of 24 edges of each source and
       the third clk_cfg edge after it, with the watch lemma assumed
     - 195
   * - cover_late
     - the selected gate not settled 15 edges of each source into the
       stretch, with clk_bi at four and clk_sb at six steps a cycle
     - 183

Results
-------

.. list-table::
   :header-rows: 1

   * - Task
     - Release 1.1 (b3fc5b2)
     - 73bae35
   * - gates
     - not decided in 900 s
     - pass, 352 s
   * - edges
     - pass, under 1 s
     - pass, under 1 s
   * - pulse
     - fail, step 51, 7 s
     - pass to 106 steps, 280 s
   * - hold
     - fail, step 82, 3 s
     - pass to 104 steps, 528 s
   * - silent
     - pass, 1 s
     - pass, 1 s
   * - select
     - fail, step 87, 358 s
     - pass to 92 steps, 558 s
   * - watch
     - fail, step 58, 12 s
     - pass, 30 s
   * - reach
     - not decided, 107 s
     - pass, 194 s
   * - covers
     - all hit (steps 9 to 181)
     - all hit (steps 9 to 195)

The times are the engine's own, or sby's elapsed time for the bounded
passes, and for watch and reach the base case and the induction step
together. ``make proof PROOF_JOBS=2
PROOF_TIMEOUT=2400`` with every task ended in 28 min 23 s with exit 0 on
73bae35. It waited on gates, whose PDR run took 1,692 s beside the other
tasks on a loaded machine (352 s alone). A separate PDR run of gates with
three tasks beside it took 602 s. ``make proof-v1.1 PROOF_JOBS=2
PROOF_TIMEOUT=1500`` failed pulse, hold, select and watch and passed edges
and silent within 6 min. After watch failed, sby started no further task
beside gates, and the run was stopped after 14 min with gates still in
PDR (900 s without a decision in the earlier record). reach and the covers
were then run on release 1.1 by sby alone, in 112 s. ``make proof-ci
PROOF_JOBS=2`` ended in 4 min 36 s with exit 0
on 73bae35, with every cover hit at the same step as in the full run. reach
took 179 s there and watch 24 s, and the earlier CI run without them took
4 min 12 s.

The proof reads sinc_registers, so release 1.4's register changes (the
toggle copies and status fields in a core reset, the command gate after
it) are in its model. On that RTL (5f06b9c) ``make proof PROOF_JOBS=3`` at
37aa28e ended in 45 min 38 s with exit 0, beside a sign-off run and an ECO
stage: every property task passed and every cover was hit. sby's elapsed
times from its start were 16 s for edges, 24 to 35 min for pulse, watch,
silent, gates and reach, and 45 min for select and hold, which waited in
the queue. ``make proof-ci`` passed every task in 10 min 11 s beside a
sign-off run, and in about 10.5 min in a local run of .ci/run at a0f65b0.

Release 1.1 still fails as before. The pulse failure is counterexample 1 of
the earlier record, now with CTRL.RATE written at clk_cfg's pace: CTRL.RATE
goes to 1 at step 13 and back to 0 through a register reset at step 30,
the sides follow at different times, and both gate flops are high at step
49 (clk_bi edge 11), which gives a short clk_core pulse at step 51. The hold
failure is counterexample 3 of the earlier record (hold at step 82, five
clk_sb cycles after the want), and the select failure is counterexample 5
(core_ready at step 60 with the select loaded from a stale active source,
clk_core back on clk_bi at step 87).

P5 was not seen failing on release 1.1, and the earlier form was never run
there. watch fails on release 1.1 at step 58 in a trace of its base case:
the clk_sb side counts nine quiet cycles of a running clk_bi, because
release 1.1's edge toggle can show no change between two samples, the fault
that the four-slot watch replaced. reach, which assumes that lemma, is
undecided there (its induction fails on p5_reach), so ``make
proof-v1.1`` fails on watch, not on P5. A bounded search for the negation
of P5 at 24 edges on release 1.1, without the watch lemma and with clk_bi
at four and clk_sb at six steps a cycle, found no failure within 240 steps.
P5 names the source of the select register, and release 1.1's fault is
which source its select register names (counterexample 5, P4), which P5
does not see.

reach was seen failing on a copy of the RTL in which neither side hands
over to the select register (``want_bi`` and ``want_sb`` follow only the
CTRL.RATE value that the side saw last, in a build folder). Its
induction fails on p5_reach and the task exits undecided after 195 s. The
same bounded search as above finds a real trace there, with the selected
gate still shut 24 edges of each source into the stretch (step 210).

On 73bae35 no property failed. A bounded run of P5 with 16 in place of 64
edges (``REACH_CYCLES=16``, before the lemmas) fails at step 129, which
shows why the bound is needed rather than a fault. CTRL.RATE is written to 1 at step 59, five
steps before core_ready rises with the select register at 0. The clk_bi side
saw the write before it saw core_ready and holds 1, the clk_sb side holds 0,
so neither wants its source and both gates are shut from step 70. The
clk_bi side wants clk_bi again at step 100, when it hands over to the
select register seven cycles after it saw core_ready, and its gate has not
opened by step 129, 16 cycles into the stretch. clk_core stops for that
time, which the plan allows for a write inside the interval of P4.

What failed or went unchecked
-----------------------------

- P5 is proven with a deadline of 24 edges of each source. The latest
  settle found is 15 edges, and only with fixed clock periods. The full
  clock model was not searched for a later one, because abc bmc3 takes
  minutes per step beyond step 144. The earlier, more general form of P5
  was not rerun.
- reach rests on the watch lemma, which is proven only in the environment
  of P5, with both sources running from the core reset on.
- P1 and the edge rule are proven unbounded, and so is STATUS.SILENT. The
  hold rule, the pulse rule and P4 are bounded at 104, 106 and 92 steps,
  which is 15 to 26 cycles of each running source and three to six clk_cfg
  cycles. The first hold is reachable at step 98, so the hold and pulse
  rules see only the earliest holds and restarts in the window, and P4 sees
  stretches of about five source cycles after core_ready. PDR ran 22
  minutes on the hold rule and 10 on P4 without deciding either.
- cover_calm shows the deadline of 24 edges reached at step 195. The
  stretch of 64 edges that the plan names was not hit within 320 steps in
  the earlier record, but the unbounded proof covers it.
- P5 is checked only for stretches that start at a core reset with both
  sources running from the reset on. Stretches that follow a stop, hold or
  restart without a core reset are not covered.
- In CI, cover_calm and cover_late are left out, and gates is a bounded
  check.
- P5 was not seen failing on release 1.1 (see Results), and ``make
  proof-v1.1`` stalled after watch failed, so its reach and covers were run
  by sby alone.
- The edge watch's slot flops always take an edge in the step in which
  their clear ends. In silicon such an edge can be lost to the clear's
  recovery time. Each edge also lands in the slot that recorded the cycle
  before, which is not cleared then, but the model does not show this.
  watch, and so P5, rest on this model of the watch.
- The one-step clear delay lets a flop act on its input in the step in
  which rst_core_n falls.
- The bench replay of the traces above was not run, cover_late's trace
  included.
