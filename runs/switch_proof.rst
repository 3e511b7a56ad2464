Clock switch proof
==================

The proof in ``formal/`` checks properties P1 to P5 of the clock switch
handover (doc/plan.rst, Clock switch, Properties) on
``sinc_clock_switch`` together with ``sinc_registers``, the core reset
synchronizer and the register reset synchronizer. It was run on release
1.1's switch (b3fc5b2) and on the handover RTL of a39def1, and it fails
on both.

Running it
----------

``make proof`` runs every task of ``formal/switch.sby`` on the RTL folder in
``PROOF_RTL`` (default ``rtl``), three at a time, with work folders in
``build/proof``. ``make proof-v1.1`` takes release 1.1's two files from
git and runs the same tasks on them. ``make proof-ci`` runs the same tasks
with the shallower depths and a 280 s limit per task, which ended in 281 s
on a39def1. ``make proof`` gives each task 7,200 s (``PROOF_TIMEOUT``). A
task that fails, stays undecided, times out or cannot start makes sby, and
so the target, exit nonzero. ``formal/trace_events.py`` prints a counterexample trace as
a list of stops, restarts, writes, resets and gate changes, with the rising
edges of each clock counted, which is the form used below.

.. list-table::
   :header-rows: 1

   * - Task
     - Properties
     - Engine
     - Depth
   * - gates
     - P1
     - abc pdr, unbounded
     - none
   * - edges
     - P2, edge rule
     - abc pdr, unbounded
     - none
   * - pulse
     - P2, short pulses
     - abc bmc3
     - 200 steps (120 in CI)
   * - hold
     - P3
     - abc bmc3
     - 200 steps (120 in CI)
   * - select
     - P4
     - abc bmc3
     - 200 steps (120 in CI)
   * - reach
     - P5
     - abc pdr, unbounded
     - none

A running source has 4 to 6 steps per cycle, so 200 steps are at least 33
cycles of each running source and of clk_cfg, and 120 steps at least 20.
P5 is a bounded response, but a bounded check of it needs 64 cycles of the
slower source after the reset, about 450 steps, and abc bmc3 took ten
minutes for step 302 alone. It is therefore proven with PDR like P1.

Model
-----

- Global clock. The design is stepped on a global clock (sby multiclock).
  Each source holds a phase for at least two steps. clk_bi and clk_sb may
  hold one for any time, high or low, and a phase longer than three steps
  is a stop. clk_cfg holds each phase for two or three steps. Any two
  clocks may change in the same step. The pulse figure is two steps, so a
  clk_core phase of one step is a short pulse.
- Inputs. rst_core_n, rst_cfg_n, the register port, ``running`` and the
  other core inputs are free in every step, so CTRL.RATE and SWITCH come
  through the register port at any clk_cfg edge, and a register reset
  also clears CTRL.RATE.
- Synchronizers. ``sinc_sync``, ``sinc_sync_clear`` and ``sinc_reset_sync``
  are replaced by models with the same ports. The first flop may take a
  change one edge late when the input changed in the two steps before the
  edge. A late flop stays one edge behind until its input holds still, so
  no value is lost. A reset synchronizer may release one edge late.
- Clear delay. The reset models take their clear one step after
  ``rst_n`` falls. The two holds close a loop through the sides' reset
  synchronizers (through the bypass in test mode), and a delay of zero
  would make it a combinational loop.
- Short pulses. Every flop of sinc_registers and of the two reset
  synchronizers outside the switch takes any value at the end of a phase of
  its clock shorter than two steps (``formal/runt_map.v``). Only clk_core,
  and clk_cfg around test mode, can have such phases.
- Scan. In test mode every clock port takes scan_clk, whose phases are
  free, so a shift leaves the scan flops at any value. test_mode falls only
  after rst_core_n has been asserted for two scan_clk cycles. The switch's
  own flops keep their functional behaviour.
- Start. The gate flops have no reset, so the properties apply once a core
  reset has seen three falling edges of each source.
- Release 1.1. Its switch sees ``core_rst_n`` where a39def1's sees
  ``core_ready``. The proof script finds out which and wires the harness
  to match, and the properties use core_rst_n as core_ready for it.

The properties read these design nets: the gate flops, the two holds, the
two wants, the two sides' reset synchronizer outputs, STATUS.SILENT and
STATUS.CLOCK after the status synchronizer, and the core's SWITCH take.

Precise forms
-------------

- P1. Outside test mode, never ``gate_bi`` and ``gate_sb`` together.
- P2, edge rule. A gate flop changes only in a step in which its clock
  falls, or falls to 0 while its hold is high.
- P2, restart window. For a source X and the watching source Y, count the
  rising edges of Y since the latest of X's last rising edge, the release of
  Y's side reset synchronizer and the rise of Y's want. A rising edge of X
  at which this count is 14 to 21, with X's gate flop high at some step
  since X's last rising edge, is a restart in the window. Each such
  restart excuses one short clk_core pulse that ends at or before the ninth
  rising edge of Y after the restart. Any other short pulse fails, except
  within two steps of test_mode falling.
- P3, hold. When the hold on X rises, the count above must have reached 16
  at the current edge of Y or at one of the three before it. The three
  edges allow for a restart of X that is still in the synchronizer when
  the hold is decided.
- P3, status. From the third clk_cfg rising edge after either hold last
  changed, STATUS.SILENT equals the OR of the two holds, and it changes
  only to a value that the OR had within the last three clk_cfg cycles.
- P4, precondition. The select is known when core_ready rises, if
  CTRL.RATE did not change after the third-last rising edge of clk_core,
  clk_bi and clk_sb before that rise, nor from the rise up to the first
  rising edge of each source after it (the later of the sides' last samples
  of core_ready low). A short clk_core pulse or test mode after the last
  assertion of rst_core_n leaves it unknown until core_ready rises again.
- P4, stays. With the select known, once the gate of CTRL.RATE's source
  has opened after the rise, the other gate stays shut until the core takes
  a SWITCH or rst_core_n is asserted.
- P5. In a stretch after a core reset as in P4, with core_ready high, both
  sources running (no phase over three steps), CTRL.RATE and the select
  register unchanged and no SWITCH taken, once 64 rising edges of each
  source have passed the select register's gate is open and the other shut,
  and three clk_cfg edges later STATUS.CLOCK names it. The select
  register's value is the target, because the plan lets clk_core settle on
  it after a write inside the interval of P4.

Results
-------

.. list-table::
   :header-rows: 1

   * - Task
     - Release 1.1 (b3fc5b2)
     - a39def1
   * - gates
     - fail at step 99 after 648 s; not found in 1,800 s in a second run
     - not found in 34 min (the bounded check of counterexample 1 fails at
       step 46 in seconds)
   * - edges
     - pass, 1 s
     - pass, 2 s
   * - pulse
     - fail, step 50, 5 s
     - fail, step 50, 5 s
   * - hold
     - fail, step 82, 4 s
     - fail, step 82, 4 s
   * - select
     - fail, step 86, 492 s
     - fail, step 69, 15 s
   * - reach
     - undecided
     - undecided after 34 min

``make proof-v1.1 PROOF_TIMEOUT=1800`` exits 2 after 1,802 s, with gates
and reach timed out, pulse, hold and select failed and edges passed, and
``make proof-ci`` exits 2 on a39def1 the same way. ``make proof`` with a
``PROOF_RTL`` that does not exist stops at once with exit 2.

The times are the engine's own. A failing bounded task writes its trace
after the engine stops, and sby waits for one of its three slots to do so,
which added up to five minutes of wall time.

Counterexamples
---------------

Steps are global steps, about a quarter of a clk_bi period, and the edge
counts are those of trace_events.py. All of them start from a core reset
of three source cycles, released at step 8 with both sources running.

1. Both gates open after close writes (P1, both RTLs; also the pulse
   and select failures of a39def1). With the core held in reset because
   clk_core has not started, CTRL.RATE changes four times in 17 steps
   (release 1.1: at clk_bi edges 5, 6, 8 and 9, to 1, 0, 1, 0, by writes
   and register resets), clk_sb holds one low phase a step longer, and at
   clk_bi edge 12 both gate flops are high (step 46). Each side withdraws
   its request before the other side's acknowledge arrives, raises it again
   when CTRL.RATE flips back, and takes the acknowledge of the old request
   as the answer to the new one. The same happens on a39def1 (step 46).
   The core reset in the last steps of both traces plays no part.
2. Both gates open after one write with clk_sb slow (P1, both RTLs, with
   CTRL.RATE changes held 48 steps apart). CTRL.RATE is 1 at the release
   and clk_sb runs with phases of 5 to 8 steps. On a39def1 the clk_bi side
   asks at step 20 and withdraws at step 28, the clk_sb side asks at step
   32, CTRL.RATE is written to 0 at step 48 (clk_bi edge 10), and both gates
   open at step 67 (clk_bi edge 15, clk_sb edge 11), each on the other's
   acknowledge of a request already withdrawn. Release 1.1 fails the same
   way at step 67, with CTRL.RATE cleared by a register reset. This is
   switch_restart_both_open without a full stop, and the re-arm of
   a39def1 does not reach it, since it needs 12 quiet cycles.
3. Hold soon after the want (P3, release 1.1, the fault of review row H2).
   clk_bi stops low after its 4th edge while the core is in reset,
   CTRL.RATE is written to 1 at step 57 (clk_sb edge 14), the clk_sb side
   wants its source from step 62, and it holds clk_bi at step 82, five
   clk_sb cycles after the start of the want, in the step in which clk_bi
   starts again.
4. Hold on a source that ran (P3, a39def1). After the release clk_sb gives
   rising edges at steps 17 and 23 and then stops low for 49 steps (12
   clk_bi cycles). It restarts at step 74 and the clk_sb side is held at
   step 82. The first rising edges of a source after a core reset release
   the reset synchronizer of its edge toggle and do not toggle it, so the
   watching side counted its 16 quiet cycles from its own release and never
   saw clk_sb's edges at steps 17 and 23.
5. Select back to the old source (P4, release 1.1,
   switch_select_after_reset). CTRL.RATE is written to 1 at step 38 while
   clk_core is stopped, clk_bi's gate opens at step 45, the core leaves
   reset on the clk_sb gate (core_rst_n at step 59) with the select
   register loaded from the active source as 0, and clk_core goes back to
   clk_bi at step 86 once the sides follow the select register.

Replayed in the bench, the steps of each list become times at release
1.1's clocks with one step for about 200 ps. The two-step phases of the
model are shorter than the sources' own, so a replay takes the order of
edges from the trace rather than its times.

What failed or went unchecked
-----------------------------

- P1 on a39def1 was not decided by PDR in 34 minutes, although a bounded
  check finds its failure at step 46. PDR found release 1.1's once in 11
  minutes and not in a second run of 30 minutes.
- P5 was not decided on either RTL. Its bounded form was stopped at step
  302 of 450.
- Counterexamples 1 and 2 came from bounded runs of the gates task,
  counterexample 2 with CTRL.RATE changes held 48 steps apart
  (``PROOF_DEFINES=RATE_GAP=48`` in the environment). Neither is part of
  ``make proof``.
- No cover runs were made, so a property that an assumption empties would
  pass unseen. The failing traces show gates, holds, resets and test mode
  all reached.
- clk_cfg runs as fast as the sources in the model, while the register
  port's clock is about four times slower. Writes closer together than the
  port allows make failure 1, and failure 2 needs only one write.
- The one-step clear delay lets a flop act on its input in the step in
  which rst_core_n falls. No counterexample above depends on it.
- Only the register port's own refusal limits writes. The START checks and
  the status path stay in the model (687 state bits after the multiclock
  conversion).
