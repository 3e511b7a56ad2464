Scan chains, clock trees and routing at TAPS = 10
=================================================

This run took the TAPS = 10 placement of t10_scan_resets.rst (build/flow,
5_place.odb of 18:58) through scan stitching, the clock trees, repair in
the three modes, global and detailed routing. The netlist is the synthesis
of commit 2c4b9b4, and the RTL did not change up to aef4fd8. While the run
went on, flow/1_synth.tcl was edited in the checkout for another build, and
make then synthesized again from the stamps, so the stages after placement
were run with ``-o`` for the finished ones, and detailed routing with the
Makefile's own command. Two such make calls were stopped in synthesis,
before yosys wrote anything, and build/flow/1_synth.tree was written back
to 2c4b9b4. Stage figures come from report sessions that load one corner
(flow/6_report.tcl).

Scan chains
-----------

``make stitch`` shared the 16 chains as 14 for clk_core (429 or 430 flops),
one for clk_cfg (303) and one for clk_ras (80), left 75 flops off and moved
the clock switch with its private logic (124 cells) next to the clock
muxes. repair_design then buffered the long chain nets::

    [INFO RSZ-0038] Inserted 18 buffers in 8 nets.
    max displacement            8.7 u

The chain list passed scripts/check_scan_chains.tcl on 6_1_stitch.odb
(``6401 flops in 16 chains, 6401 scan flops in the database``).

Clock trees
-----------

The first tree missed the insertion delay by far. Read from the paths, the
tree builder had moved the merge gate to the middle of the band, so both
gated clocks ran 100 um from the switch, and the ICGx1 gates and the OR2x2
were slow on their loads::

    80.7   29.0   73.8 ^ u_switch.u_gate_bi.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    75.4   85.6  159.4 ^ u_switch.u_merge/Y (OR2x2_ASAP7_75t_L)

The variants below were built on copies of 6_1_stitch.odb and read at SS
with the slow corner alone (late arrivals at the registers and SRAMs). Our
own trunk buffer from the switch towards the middle of the band made things
worse, because the tree builder then balanced the gated branches with twice
the delay buffers (a two-buffer trunk took 77, and its earliest sink sat at
581 ps). Without a trunk, an OR2x6 merge gate and ICGx3 clock gates took
about 90 ps off every sink. The SRAMs were then the latest sinks, hung on a
long wire from a leaf buffer, until each got its own buffer beside its pin.

.. list-table::
   :header-rows: 1

   * - clk_core at SS, placement estimates
     - Earliest sink
     - Latest sink
     - Delay buffers
   * - Switch held, one trunk buffer, ICGx3 gates
     - 542 ps
     - 664 ps (SRAM B3)
     - 58
   * - Switch held, no trunk, OR2x6 merge, ICGx3 gates
     - 456 ps
     - 570 ps (SRAM B3)
     - 29
   * - As above, SRAM buffers at the pins (this run, after repair)
     - 447 ps
     - 526 ps
     - 29

Both corners in one session
---------------------------

With both corners loaded, the early arrival of clk_core at SS came out at
65 ps at the merge gate against 114 ps with the slow corner alone: the
generated clock's source latency takes the fast Liberty for early paths.
Paths between clk_core registers are unaffected, because the shared part
cancels, so repair runs with both corners and every figure here comes from
a session with one corner. A hold path that the two-corner session had
repaired to +5 ps read -2.0 ps at FF alone (``kernel_read_address[10]`` to
``kernel_data[107]/SI``), and it met after the func_sb and scan_shift
rounds.

Repair in scan_shift
--------------------

The first scan_shift round repaired hold on every path and inserted 4,288
buffers for 637 endpoints. Most were crossings between the domains and the
asynchronous resets, which share scan_clk only in test, where clk_core's
tree is 170 ps later than clk_ras's at FF::

    Startpoint: u_ras_reset.stage[1]$_DFF_PN0_
    Endpoint: u_output.u_ras_reset_core.stage[0]$_DFF_PN0_
       -163.2   slack (VIOLATED)

Some of those buffers landed on the core reset tree, and func_bi lost 96 ps
of setup::

    Startpoint: u_core_reset.stage[1]$_DFF_PN0_
    Endpoint: cfg_points[19]$_SDFFE_PN0P_
      40.2 1153.8 v hold11397/Y (BUFx2_ASAP7_75t_R)
       -93.1   slack (VIOLATED)

The round was run again from the func_sb database with hold cut to the D
pins and the asynchronous resets, which capture nothing in shift. It then
found 177 endpoints on the chains and the scan ports and inserted 223
buffers.

.. list-table::
   :header-rows: 1

   * - After scan_shift repair, SS
     - Hold on every path
     - Hold on chains and ports
   * - Hold buffers inserted
     - 4,288
     - 223
   * - func_bi setup WNS
     - -93.1 ps
     - +2.8 ps
   * - func_sb setup WNS
     - -22.4 ps
     - +134.1 ps

Global route
------------

The first global route had no SDC loaded and found no clock net
(``[INFO GRT-0019] Found 0 clock nets``), so the tree was routed as signals
from M2. With the constraints read it found 909 clock nets, kept them on M4
to M7, and ended without overflow::

    Total          3795507        539432           14.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 392448 um

On the global routes func_bi missed setup by 42.2 ps, outside the 20 ps that
detailed routing may start from. clk_core's skew had grown from 78 to
102 ps, and the worst paths run from the core reset synchronizer, clocked
503 ps late, to registers clocked at 413 ps.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Placement estimates
     - Global routes
   * - func_bi setup WNS, TNS
     - +2.8 ps, 0
     - -42.2 ps, -514.8 ps
   * - func_sb setup WNS
     - +134.1 ps
     - +103.0 ps
   * - func_bi hold WNS at FF
     - +5.0 ps
     - not timed
   * - clk_core insertion, earliest to latest sink
     - 447 to 526 ps
     - 465 to 567 ps
   * - clk_core skew
     - 78.2 ps
     - 101.8 ps
   * - clk_ras insertion, skew
     - 220 ps, 3.9 ps
     - 235 ps, 4.6 ps
   * - clk_cfg insertion, skew
     - 293 ps, 22.3 ps
     - 300 ps, 21.7 ps

Repair on the global routes
---------------------------

The flow now repairs setup and hold once more in func_bi on the global
routes, keeping every buffer, and updates the routes incrementally. From the
global-route stage's log::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -42.152 |    -4821.6 |     -514.8 |     67 | cfg_segments\[3\]$_SDFFE_PN0P_/D
    final |       0 |      25 |       49 |      2 |    16 |    +0.0% |  -10.042 |    -4612.4 |      -24.5 |      6 | group_data\[2\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 477 hold buffers.

No overflow was left (the router wrote no congestion report), and
scripts/route_gate.py passed the database::

    global route overflow 0
    build/flow/6_4_global_route_func_bi_ss.rpt: setup slack -12.2 ps
    build/flow/6_4_global_route_func_sb_ss.rpt: setup slack 103.0 ps
    build/flow/6_4_global_route_scan_shift_ss.rpt: setup slack 1206.4 ps
    route gate passed

The gate was seen to fail on the first global route (``setup slack -42.2 ps,
below -20 ps``), on a copy of the log with overflow, on a congestion report
that exists and on a report without its slack line.

.. list-table::
   :header-rows: 1

   * - Figure (global routes)
     - Before this repair
     - After
   * - func_bi setup WNS, TNS (SS)
     - -42.2 ps, -514.8 ps
     - -12.2 ps, -33.2 ps
   * - func_bi hold WNS (SS, FF)
     - +1.1 ps, not timed
     - +8.3 ps, +0.4 ps
   * - func_sb setup WNS (SS)
     - +103.0 ps
     - +103.0 ps
   * - clk_core insertion at SS, skew
     - 465 to 567 ps, 101.8 ps
     - 465 to 567 ps, 101.8 ps
   * - clk_core insertion at FF, skew
     - not timed
     - 285 to 369 ps, 84.1 ps
   * - Instances, design area
     - 53,126, 18,256 um2
     - 53,654, 18,295 um2

Clock trees on the global routes
--------------------------------

Insertion is the late arrival at the sinks (register and SRAM clock pins),
measured from the source port that the mode selects, and skew is the spread
of those arrivals. In func_sb clk_core counts from clk_sb.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Insertion at SS (target)
     - Skew at SS, FF (target 80 ps)
   * - clk_core
     - func_bi
     - 465 to 567 ps (420)
     - 101.8 ps, 84.1 ps
   * - clk_core
     - func_sb
     - 465 to 567 ps (420)
     - 101.8 ps, 84.1 ps
   * - clk_ras
     - func_bi, func_sb
     - 230 to 235 ps (350)
     - 4.6 ps, 5.5 ps
   * - clk_cfg
     - func_bi, func_sb
     - 279 to 300 ps
     - 21.7 ps, 17.5 ps

clk_core misses both targets. Its latency is spent in the cells ahead of
the tree (mux, switch gate and merge gate, with the 100 um wire to the
tree's first buffer), for which the plan allows 110 ps, and in a tree that
the builder balances against its deepest clock gate branch with 29 delay
buffers. The split was not measured on this database.
The latest sink is the SRAM K0 clock pin, whose buffer hangs on a level-4
net 44 um away. In scan_shift the three domains share scan_clk, so its
spread (493 ps at SS) is the difference between the trees and no target.

Detailed route
--------------

Detailed routing started at 20:08 on eight threads. Its first pass took
35 minutes and left violations mostly on M2 and M3::

    [INFO DRT-0199]   Number of violations = 19305.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      152    270      0   1097      0    172      0     84      0     66      0      6
    Short                0   1102     27   4896      0    122     10     35      0     36     26     38
    eolKeepOut           0   3084      0    359      0    175      0     41      0      2      0      0

The second pass stood at 60% after 29 minutes, with 11,344 violations, so
routing could not end by the time set for the hand-off, and the run was
not finished. The next attempt starts again from 6_4_global_route.odb, after
a look at where the M2 and M3 shorts and end-of-line faults sit (the SRAM
pin channels are the first suspects).

Not checked
-----------

- Setup and hold on extracted wires, the final DRC count, fill, the GDS and
  the via check on it: they wait for the detailed route.
- signoff was not run on any of these databases.
- scan_shift hold on the global routes is -218.6 ps at FF (TNS -55.4 ns),
  all on domain crossings and asynchronous resets that the flow's shift
  repair leaves out. scan_shift.sdc does not yet say how they are timed.
- check_setup reports scan_in and scan_out (16 ports and the 16 first SI
  pins) as unconstrained in func_bi and func_sb, because the functional SDCs
  do not name the stitched ports. flow/6_report.tcl times them itself.
- The CTS stage ran with an earlier flow/6_clocks.tcl, whose report
  procedure it did not call, so make will rebuild from 6_2_cts on its next
  call.
