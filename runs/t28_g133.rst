Grade g133 of release 1.4 (t28)
===============================

Run t28 builds the grade g133 of release 1.4 in a clean clone with build/
empty, at six threads beside t27 on eight. The clone was made at 5f06b9c,
which holds every layout input of the release, and ran ``make GRADE=g133
layout build/g133/scan_chains.txt THREADS=6`` from 20:40. It was brought
to da95e89 during detailed routing, which changes no layout input, and at
f53603a, which changes no layout input, it ran the sign-off command of
``make GRADE=g133 signoff`` by hand as soon as the final database was
written, with the flow's reports still running, and the own checks after
the layout was complete. The RTL changes are those of release 1.4
(runs/t27_r14.rst).

Route
-----

::

   global route overflow 0
   build/g133/6_4_global_route_func_bi_ss.rpt: setup slack 3.2 ps
   build/g133/6_4_global_route_func_sb_ss.rpt: setup slack 3.2 ps
   build/g133/6_4_global_route_scan_shift_ss.rpt: setup slack 377.3 ps
   route gate passed

Detailed routing took 90 minutes beside t27 and ended with 0 violations
after seven iterations (293,575 um of wire, 450,538 vias). The router's
rule check found 546 markers and took 30.2 GB. The ECO stage
repaired hold at FF:

::

   ECO func_bi at ff before: hold -4.2 ps
   ECO func_bi at ff after: hold 8.1 ps, 91 cells added, 182 nets to route
   ECO scan_shift at ff before: hold -1.7 ps
   ECO scan_shift at ff after: hold 8.1 ps, 1 cells added, 2 nets to route

::

   ECO route: 0 violations
   6_6_eco_check_after.rpt: 551 markers
   ECO rule check: 0 new markers, 5 new of a known class, 0 markers gone

The flow's final reports give setup slack +18.3 ps at SS in both rate
modes and hold slack +8.1 ps at FF.

Sign-off
--------

``signoff run signoff/karaka_sinc_g133.toml -D flow=build/g133 -D
final=6_final --out build/signoff/karaka_sinc_g133 -j 6 --record`` (54
minutes, beside t27) ended:

::

   FAIL  crossings    17 of 18 items passed
     fail reset/u_cfg_reset.stage[1]: u_ras_reset.stage[1]: matches no crossing that an earlier entry has not taken
   OPEN  rtl          5 of 6 items passed
     fail registers: 224 of 6782 registers' next states differ from the RTL
   SIGNOFF FAIL karaka_sinc_g133 (not signed off): 26 passed; failed: crossings; open: rtl;
     not applicable: lock, antenna, rebuilt, levels, faults, record

The crossing list still named the rasterizer reset as a reset that crosses
to other domains. Since the flush handshake it reaches the write side only
as a flush request, which has its own entry, so 535167d drops that name
from the entry. ``signoff run ... --only crossings --out
build/signoff/g133_crossings`` at 535167d then passed 18 of 18.

The full run was then repeated on the same build at 4dc6d86, which changes
no layout input, with the same command (53 minutes, beside t27's ECO stage
and the switch proof). It is the sign-off run of record of t28:

::

   PASS  crossings    18 of 18 items passed, 754 s
   OPEN  rtl          5 of 6 items passed, 2899 s
   PASS  drc          3 of 3 items passed, 3100 s
   PASS  mutants      2 of 2 items passed, 3164 s
   SIGNOFF OPEN karaka_sinc_g133 (not signed off): 27 passed; open: rtl;
     not applicable: lock, antenna, rebuilt, levels, faults, record

Its 17 recorded figures are those of the first run, so runs/signoff.csv is
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - t25 (release 1.3)
     - t28
   * - setup slack, worst (SS)
     - +21.7 ps
     - +18.3 ps
   * - hold slack, worst (FF)
     - +8.0 ps
     - +8.1 ps
   * - clock slew, worst
     - 39.2 ps
     - 40.9 ps
   * - static IR drop, power
     - 1.12% at 88.0 mW
     - 1.18% (7.5 mV) at 88.2 mW
   * - placed cells, utilization
     - not read
     - 48,431, 53.0%
   * - coverage lines and branches, mutants all and control
     - passed
     - 99.8%, 98.9%, 96.7%, 90.0%
   * - bench, gatesim, drc, lvs
     - pass
     - 19 of 19, 24 of 24, pass, pass
   * - rtl (tool item)
     - 224 of 6,768
     - 224 of 6,782

The picture of the routed layout is runs/t28_routed.png.

Own checks and hand-off
-----------------------

Four-state, SLVT share, clock tree, scan chains, scan shift through 16
chains and the shift exceptions had passed earlier on this database,
with the commands of ``make GRADE=g133 signoff`` run one by one,
and the routed switch simulation at SS. At 4dc6d86 ``make GRADE=g133
handoff -j 3`` built and checked the hand-off set, with the switch
simulation at both corners, and the remaining own checks followed:

::

   switch ss: PASS, 16 switches, 8 cases with 0 mismatches, shortest clk_core pulse at a clock pin 364.0 ps
   switch ff: PASS, 16 switches, 8 cases with 0 mismatches, shortest clk_core pulse at a clock pin 369.0 ps
   views: 16 files consistent
   edge_trace mode func_bi pins 6207 worst 10.6 ps at bank_tag[10]$_DFF_P_/CLK mean 5.3 ps latest rise 465.3 ps low pulse 364.4 ps
   edge_trace mode func_sb pins 6207 worst 10.9 ps at bank_tag[8]$_DFF_P_/CLK mean 5.6 ps latest rise 463.4 ps low pulse 489.1 ps
   FAIL utilization 0.530 outside 0.43 to 0.53
   FLOORPLAN CHECK FAILED: 1
   FORWARDED CLOCK PASS func_bi: in_clk leaves -10.9 ps from the mean clk_core register arrival (701.7 ps, 6207 registers) at SS, limit 30 ps
   FORWARDED CLOCK PASS func_sb: in_clk leaves -10.9 ps from the mean clk_core register arrival (671.0 ps, 6207 registers) at SS, limit 30 ps

The floorplan check fails on utilization alone: the final database holds
53.04% of the core (48,431 cells) against the starting 53%, which the
check holds as a ceiling. Placement (build/g133/5_place.odb) reads 51.4%.
Every other item of the check passes. The miss is listed in
signoff/pending (utilization).

Release run
-----------

``signoff run signoff/karaka_sinc_g133.toml --release -D flow=build/g133
-D final=6_final --out build/signoff/karaka_sinc_g133_release -j 4`` at
4dc6d86 (98 minutes, beside t27's ECO, sign-off and release runs and a
local CI run) ended:

::

   FAIL  rtl          5 of 6 items passed, 3596 s
   ERROR faults       9 of 11 items passed, 1664 s
     error floorplan_pins_swapped: the command fails without the fault: FLOORPLAN CHECK FAILED: 1
     error switch_gates_open_together: the command fails without the fault: SWITCH_SIM FAIL 6_final ff: simulation timed out
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL karaka_sinc_g133 (not signed off): 28 passed; failed: rtl, faults;
     not applicable: lock, antenna, rebuilt, levels

Every other check passed as in the run of record, and the figures are
within the record's tolerance of runs/signoff.csv. A release does not
excuse the rtl tool item. Two faults could not be judged, because their
own check fails on the clean copy:

- floorplan_pins_swapped: the floorplan check fails on the utilization
  miss above, with or without the fault.
- switch_gates_open_together: the clean switch simulation at FF timed out
  at the 1,200 s that the fault's command gave it. Beside the other runs
  the same simulation took about 35 minutes in ``make handoff``. e2be3f3
  gives the fault's run the simulation's own limit of 3,600 s.

The same release run at e2be3f3, on the same build with ``--out
build/signoff/karaka_sinc_g133_release2 -j 6`` (82 minutes, beside t27's),
judged the switch fault, and only the floorplan fault stays unjudged:

::

   FAIL  rtl          5 of 6 items passed, 2651 s
   ERROR faults       10 of 11 items passed, 1838 s
     error floorplan_pins_swapped: the command fails without the fault: FLOORPLAN CHECK FAILED: 1
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL karaka_sinc_g133 (not signed off): 28 passed; failed: rtl, faults;
     not applicable: lock, antenna, rebuilt, levels

Not checked
-----------

- No second build of the grade has been compared with
  eco/v1.4_g133.sha256. t28 was built before the ECO stage had its clock
  session, which leaves a tree within the insertion limit unchanged; a
  build at the release commit runs that session and had not been made.
  t29 has since made it and matched the sums (runs/t29_r14_rebuild.rst).
- The fault floorplan_pins_swapped cannot be judged while the floorplan
  check fails on utilization.
