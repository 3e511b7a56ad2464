Run of record t15: clean build of the fixed switch, ECO in the chain
===================================================================

t15 is the run of record. It was built from an empty build folder in a
fresh clone at ten threads. Synthesis to detailed routing ran at commit
35e9dbd (``make route``). The clone was then brought to 757fd34, which
changes no input of those stages (their stamps hash the content of every
input, and make reran only the global route reports, whose script gained
the test mux exception below), and ``make signoff SIGNOFF_ARGS=--record``
ran the rule check of the routed database, the ECO stage, the final
stage, the GDS, the reports, ``signoff run`` in all three modes and every
own check.

Changes since t13
-----------------

- The test clock muxes are two NAND2 levels and the merge a NOR2x2 with an
  INVx5 (runs/t14_duty_switch.rst), so the falling edge of clk_core leaves
  the switch about 5 ps early instead of 12 ps late.
- Four RTL fixes of the clock switch and the command receiver, each with a
  bench run in the list (doc/plan.rst, Verification): each side holds the
  CTRL.RATE it saw when the core left reset (05f651f), the clk_bi side goes
  first when both sides want their gate (5daecc3), the clk_sb side waits
  for its synchronizers after a reset, and the core holds commands two
  cycles past a register reset (35e9dbd).
- The outline is frozen at t13's die (edf9b25).
- The ECO stage is the last stage before the final database, by the
  router's incremental path, and fails on any new marker of the router's
  rule check (runs/t14_eco.rst).
- The flow's scan_shift report and ECO sessions leave out the clock gating
  checks that the timer infers on the test muxes' NAND2 cells when
  test_mode is free (1c3ceac). The repair stage of t15 did not have that
  yet and left a chain of about 30 hold buffers on test_mode, which
  sign-off, with test_mode held, does not need.

A clean clone of edf9b25 (t13's flow with the frozen outline, RTL 443a664)
rebuilt t13's databases at ten threads identically to the byte, through
the routed database (build of that clone, stopped after routing).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t13
     - t15
   * - Placed cells, cell area without SRAMs (signoff)
     - 47,758, 6,836 um2
     - 47,328, 6,808 um2
   * - Hold buffers: tree stage, func_sb, scan_shift, global route
     - 2,694, 710, 579, 585 (4,568)
     - 2,331, 764, 582, 528 (4,205)
   * - Edge trace on the tree database, func_bi: worst pin, low pulse
     - 29.7 ps, 386.8 ps
     - 10.9 ps, 405.6 ps
   * - clk_core at SS on global routes, min to max (skew)
     - 386.8 to 461.0 ps (74.3)
     - 391.9 to 454.3 ps (62.5)
   * - func_bi setup WNS at SS on global routes
     - +8.6 ps
     - +7.9 ps
   * - Detailed routing: violations after each pass
     - 8,723, 745, 349, 2, 0 in 38 min (22.8 GB)
     - 8,438, 698, 311, 18, 1, 1, 0 in 24 min (22.6 GB)
   * - ECO: hold at FF before and after, cells added
     - not in the chain
     - func_bi 2.7 to 8.0 ps (66), scan_shift 4.9 to 8.0 ps (3)
   * - ECO: nets routed again, rule check markers before and after
     - not in the chain
     - 138 nets, 654 and 654 (0 new), 26 min, 29.6 GB peak
   * - signoff: setup, hold (worst of three modes, SS, TT, FF)
     - +29.8 ps, +1.7 ps
     - +35.6 ps, +7.7 ps
   * - signoff: power, IR drop (func_bi, SS)
     - 83.7 mW, 0.86% (5.4 mV)
     - 83.6 mW, 1.00% (6.3 mV on VSS)
   * - clk_core insertion at SS routed, func_bi / func_sb (skew)
     - 399.8 / 397.2 ps (68.3)
     - 400.2 / 399.2 ps (60.8)
   * - clk_ras, clk_cfg insertion (skew)
     - 176.2 (10.1), 197.1 (15.8) ps
     - 184.3 (13.0), 194.0 (25.8) ps
   * - in_clk against the mean clk_core arrival at SS
     - -18.4 ps
     - -17.6 ps
   * - Switch simulation: shortest clk_core low pulse at a clock pin, SS / FF
     - 388 / 403 ps
     - 404 / 411 ps (high pulses 415 ps or more at a clock pin)
   * - signoff verdict
     - OPEN, 27 passed, open rtl
     - OPEN, 27 passed, open rtl

The sign-off run (SIGNOFF OPEN) ended with::

  OPEN  rtl          5 of 6 items passed, 560 s
  figures: ... die_area_um2=36186 core_area_um2=34518 cell_area_um2=6808
    power_mw=83.582 setup_slack_ns=0.035587 hold_slack_ns=0.007714
  SIGNOFF OPEN karaka_sinc (not signed off): 27 passed; open: rtl

Every own check passed on the final database: four-state (RTL, synthesized
netlist, final database), SLVT share (0%), clock trees in func_bi and
func_sb, scan chains (16 chains, 6,555 flops, longest 441), scan shift
simulation, shift exceptions, forwarded clock in both modes, the switch
simulation at SS and FF (every switch completed, both cases matched the
model) and the floorplan check (utilization 52.8%, densest pin channel
40%). ``make rtl-looped`` passes 6 of 6 items on t15's final netlist.
``make handoff`` then built the hand-off set in build/flow/handoff and
checked it::

  switch ss: PASS, 16 switches, 2 cases with 0 mismatches, shortest clk_core pulse at a clock pin 404.0 ps
  switch ff: PASS, 16 switches, 2 cases with 0 mismatches, shortest clk_core pulse at a clock pin 411.0 ps
  views: 16 files consistent

The three attempts on the clk_core pulse width are recorded in
runs/t12_duty_trials.rst (BUFx12f tree, taken in t13),
runs/t14_duty_tree.rst (loaded stages, and inverter pairs in the tree) and
runs/t14_duty_switch.rst (the switch's own cells). Only the third was
routed. It reached 404 ps in t15's switch simulation at SS, so the
switch_routed row left signoff/pending.

Not run or not checked
----------------------

- The ECO's detailed route does not keep every untouched wire. On t14 it
  rerouted 175 untouched nets, clock nets among them (runs/t14_eco.rst),
  and t15 was not compared net by net. signoff's routing and drc checks
  pass on t15.
- The test mux exception of 1c3ceac came after t15's repair stage, so about
  30 hold buffers sit on test_mode. The global route reports of 35e9dbd
  read -4,300.8 ps of hold at FF in scan_shift, and +8.6 ps once they
  were made again with the exception.
- Two faults of the switch with a stopped source clock stay open
  (signoff/pending, stopped_high and restart_after_wanting).
- The edge trace ran on placement estimates. The routed figure is the
  switch simulation's.
