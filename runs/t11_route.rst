Second routed pass at TAPS = 10
===============================

This pass took the frozen RTL (443a664) through synthesis to a routed
database twice. The first layout (t11a, build/flow) was built at commit
3c2160b. The second (t11b, build/flow2) started from t11a's stitched
database with the clock tree stage of 07d5ff7 and is the one that signoff
judged. Stage figures come from report sessions that load one corner
(flow/6_report.tcl).

Changes from t10_route
----------------------

- Synthesis keeps every register of the RTL (a keep attribute on each
  flip-flop after the processes are elaborated): 6,630 flip-flops against
  6,478. signoff's rtl check passed on the synthesized netlist
  (``-D final=2_floorplan``, no point left open).
- Placement puts a BUFx2 on every switching port except the clocks and
  in_clk (188 inputs, 95 outputs).
- in_clk leaves through a clock buffer of its own beside its pin, so that
  no register shares the port's net.
- The scan_shift sessions of the flow read the SDC with scan_en and
  test_mode free, so that port budgets count from the mean over every
  register as signoff's do. Read with both held, the reference was a
  clk_cfg register at 171 ps instead of a core register at 338 ps, and the
  flow did not see the 84 ps output hold miss on out_data.
- Report, repair and global-route sessions load parasitics before the SDC.
- Global-route repair runs repair_design, and hold keeps 15 ps of margin
  there and 12 ps in the func_sb and scan_shift repairs (5 ps before).
- t11b only: buffers whose only load is a clock gate are removed after the
  tree is built, and the trim takes out one delay buffer per timing update.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t10_route
     - t11a
     - t11b
   * - clk_core at SS on global routes, min to max (skew)
     - 428 to 508 ps (79.5)
     - 417 to 478 ps (61.3)
     - 391 to 460 ps (68.6)
   * - clk_core at SS routed, min to max (skew)
     - 372 to 435 ps (63.1)
     - 361 to 422 ps (61.4)
     - 336 to 404 ps (68.1)
   * - func_bi setup WNS at SS, global routes / routed
     - +10.1 / +28.1 ps
     - +8.3 / +32.4 ps
     - +7.9 / +30.1 ps
   * - func_bi hold WNS at FF, global routes / routed
     - +5.0 / -14.1 ps
     - +12.7 / -7.1 ps
     - +15.0 / +4.0 ps
   * - scan_shift hold WNS at FF, routed (flow)
     - -4.6 ps
     - -7.1 ps
     - -2.1 ps
   * - Detailed routing, passes to zero
     - 5 in 68 min (12 threads)
     - 8 in 68 min (10 threads)
     - 7 in 76 min (10 threads)

t11a's hold misses at FF were on bank_write_data into the SRAM write data
pins (-7.1 ps), whose clock arrives 50 ps after the launching flops. t11b
met hold at FF in the functional modes on the flow's own reports.

signoff judged t11b in all three modes at SS, TT and FF (runs/signoff.csv).
Setup is +30.1 ps at worst (func_bi at SS), functional hold +4.0 ps (FF),
IR drop 1.09% (6.9 mV) at 84.3 mW, and drc, routing, lvs, crossings,
clocks, sdc, constrained, exceptions, equiv, gatesim, bench, coverage and
mutants pass. The project's checks on the same database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scripts/check_clock_tree.tcl
     - pass: clk_core 404.1 ps (func_bi) and 395.5 ps (func_sb) at SS,
       skew 68.1 ps; clk_ras 178.8 ps, 6.0 ps
   * - scripts/check_forwarded_clock.tcl
     - pass: in_clk leaves 7.9 ps before the mean clk_core arrival at SS
       (fails with a 5 ps limit)
   * - scan chains, shift exceptions, SLVT share, four-state
     - pass
   * - scripts/check_floorplan.tcl
     - fail: utilization 53.6% without fill, over 53%
   * - make switch-sim
     - fail at SS: low pulses of 382 ps (404 ps at FF passes); the model
       matched in both runs
   * - hand-off views (flow/7_views.tcl, scripts/check_views.py)
     - 12 files, consistent

These were run by hand on build/flow2, with the commands of the Makefile's
signoff and views targets, because make would have rebuilt the layout from
placement after flow/5_place.tcl changed. Open on t11b:

- electrical: 43 pins over the 320 ps slew limit, all on the one tie-high
  net of the block (the clock switch's set pins, 0.78 ns at FF), and
  scan_clk meets the clock muxes without a buffer. Placement now runs
  repair_tie_fanout and buffers scan_clk (5ba26e3); a trial placement had
  57 tie-high and 25 tie-low cells. This has not been routed.
- slack: output hold in scan_shift at FF, -5.4 ps on reg_ack and four more
  outputs of the register port.
- rtl: the comparison still fails on the final netlist (20 registers
  differ, 204 unmatched). It passes on the synthesized, scanned (4_scan)
  and placed (5_place) databases and fails from the stitched one
  (6_1_stitch) on, so the earlier reading that merged registers caused it
  was wrong; stitching is where to look.
- utilization and the switch pulses, as in the table.

Notes
-----

- ``make gds`` on build/flow, run after flow/6_2_cts.tcl had changed, went
  back to the tree stage, because every later stamp hashes the stage before
  it. It was stopped in the global-route reports, with t11a's routed and
  final databases untouched, and the GDS was streamed by hand. build/flow's
  stamps no longer match its routed database.
- ``make signoff`` on build/flow2 did the same from placement once
  flow/5_place.tcl had changed (5ba26e3), after the signoff command had
  run. It was stopped before it wrote a database, and the own checks ran
  by hand.
- The Makefile left the previous GDS in place after a new final stage: the
  DEF and netlist had a rule without a recipe, so make never looked at
  their dates again (fixed in 5394fbc).
- flow/6_6_eco.tcl is still not in the chain. It was reworked on a copy
  of t10_route's routed database: wires are copied before extraction,
  which rewrites them and drops the router's patches, and every net that
  keeps its wire is held as a special net while the router runs, because
  the router's first pass otherwise redraws every net that has a guide.
  It also gives every tied pin a tie cell and runs repair_design before
  setup and hold. Its first whole trial (444 nets to route, 46,846 held)
  stood at 20 violations at 70% of the first pass after five minutes when
  this record was written; its result is not known.
