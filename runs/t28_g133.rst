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
build/signoff/g133_crossings`` at 535167d then passed 18 of 18. The full
run was not repeated.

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

Not checked
-----------

- The own checks of ``make GRADE=g133 signoff`` were run one by one with
  the same commands. Four-state, SLVT share, clock tree, scan chains, scan
  shift through 16 chains and the shift exceptions passed. The routed switch simulation passed at SS (364.0 ps low against 360 ps) and had not finished at FF when the session ended, and the edge trace, floorplan and forwarded clock checks were not reached.
- The hand-off set (``make GRADE=g133 handoff``) and a release run were not
  made.
- The full sign-off run was not repeated after the crossing list was
  corrected.
