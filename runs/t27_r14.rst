Release 1.4 from synthesis (t27)
================================

Run t27 builds release 1.4 in a clean clone with build/ empty, at eight
threads. The clone was made at 5f06b9c, which holds every layout input of
the release, and ran ``make layout build/flow/scan_chains.txt THREADS=8``
from 20:40. During detailed routing it was brought to da95e89, which adds
a bench run, documents and the sign-off bench list and changes no layout
input, and at f53603a, which changes no layout input, it ran the sign-off command
of ``make signoff`` by hand as soon as the final database was written,
with the flow's reports still running, and the own checks after the layout
was complete.

Cause and fix
-------------

Release 1.3's RTL had five faults at the register port and the output
buffer, each reproduced at the ports on TAPS 10 and 6 (doc/plan.rst,
Verification, gives the bench run of each):

- After a SWITCH to a stopped source, BUSY never cleared, so the CTRL.RATE
  write of the documented way out was refused. The toggle copies that BUSY
  compares now follow the toggles while the core reset is seen in
  ``clk_cfg``.
- The first STATUS read after a short core reset could show the aborted
  run. The status fields from the core are now cleared asynchronously by
  that reset.
- ``rst_ras_n`` alone restarted the FIFO's read side against a write
  pointer that had not been cleared, and groups left out of order. The
  read side now asks the write side for a flush by a handshake and leaves
  reset only after it.
- Reset synchronizer outputs asserted asynchronously gated flops that they
  did not clear, so a reset during traffic could split them. Each such
  reset now reaches that logic through a synchronizer of its own domain,
  and ``make reset-fanout`` checks every reset synchronizer output. It
  failed on 68 flops of release 1.3's RTL.
- ``rst_core_n`` took ``out_valid`` low between ``clk_ras`` edges.
  ``out_valid`` now comes from a flop that ``rst_ras_n`` clears
  asynchronously and the core reset clears on ``clk_ras`` edges.

A port check of the documents against the mended RTL then found that a
command written after ``rst_core_n`` rose, but before the release reached
``clk_cfg``, could be taken by the core while BUSY read 0. Such commands no
longer toggle (5f06b9c), and the bench run command_after_core_reset fails
on the RTL before that change (66 errors) and passes after it.

The changes touch three modules and their crossings, so the block was
implemented anew from synthesis in release 1.1's slot, as the grade is,
rather than patched into release 1.3's database. [frozen] holds pins, pin
order and outline.

Earlier tries
-------------

An earlier run of the same flow on the mend without the command gate
passed the route gate at +8.9 ps (func_bi) and +10.1 ps (func_sb) and
routed in 39 minutes, and was cut off in its ECO stage when its machine
was replaced. No figure of it is used here. The first start of t27 at
cafd073 was stopped in repair when the command gate was added.

Route
-----

::

   global route overflow 0
   build/flow/6_4_global_route_func_bi_ss.rpt: setup slack 9.7 ps
   build/flow/6_4_global_route_func_sb_ss.rpt: setup slack 10.2 ps
   build/flow/6_4_global_route_scan_shift_ss.rpt: setup slack 313.1 ps
   route gate passed

Detailed routing took 73 minutes, beside the grade's run on the other
seven threads, and ended with 0 violations after seven iterations (290,464
um of wire, 449,359 vias). The router's rule check
(30.3 GB) was killed once for memory when it started together with the
grade's, and ran again alone; it found 511 markers.

The ECO stage repaired hold at FF in three sessions:

::

   ECO func_bi at ff before: hold -7.2 ps
   ECO func_bi at ff after: hold -4.3 ps, 201 cells added, 401 nets to route
   ECO func_sb at ff before: hold 4.0 ps
   ECO func_sb at ff after: hold 8.0 ps, 5 cells added, 10 nets to route
   ECO scan_shift at ff before: hold -3.9 ps
   ECO scan_shift at ff after: hold 8.0 ps, 4 cells added, 8 nets to route
   ECO route: 0 violations
   6_6_eco_check_after.rpt: 511 markers
   ECO rule check: 0 new markers, 0 new of a known class, 0 markers gone

The func_bi figure after repair counts the new nets without wire. On the
same database with the routed extraction the worst hold at FF was +4.0 ps
(bank_tag[23], scan input), and the func_sb session that followed read
+4.0 ps before its own repair. The heavy sessions of both runs (router
checks and ECO routes) were run one at a time by hand, with the others
stopped, so the stage times include waits.

Sign-off
--------

``signoff run signoff/karaka_sinc.toml -D flow=build/flow -D final=6_final
--out build/signoff/karaka_sinc -j 10 --record``, beside t28's, gave:

::

   FAIL  crossings    17 of 18 items passed, 208 s
     fail reset/u_cfg_reset.stage[1]: u_ras_reset.stage[1]: matches no crossing that an earlier entry has not taken
   PASS  bench        19 of 19 items passed, 889 s
   PASS  slack        84 of 84 items passed, 1091 s
   PASS  gatesim      24 of 24 items passed, 1782 s
   PASS  drc          3 of 3 items passed, 2051 s
   OPEN  rtl          5 of 6 items passed, 2061 s
     fail registers: 224 of 6782 registers' next states differ from the RTL
   PASS  mutants      2 of 2 items passed, 2110 s
   PASS  ir           2 of 2 items passed, 2210 s

clocks, sdc, constrained, exceptions and goals had not reported when the
session ended, so the run has no verdict line.

The crossing list still named the rasterizer reset as a reset that crosses
to other domains. Since the flush handshake it reaches the write side only
as a flush request, so 535167d drops that name, and ``signoff run ...
--only crossings --out build/signoff/crossings`` at 535167d (a worktree on
the same build) passed 18 of 18. The full run was not repeated.

The own clock tree check fails:

::

   func_bi clk_core sinks  6207 (8 SRAM)  leaf nets  657 (657 buffered), widest   23  insertion   431.0 ps  skew   76.7 ps
   FAIL clk_core insertion 431.0 ps is over 420 ps in func_bi
   FAIL clk_core insertion 427.1 ps is over 420 ps in func_sb

Release 1.3's ECO kept release 1.0's tree (397.1 ps on t26). t27 builds
the tree anew with the block's tree settings, and the grade's tree with its
INVx3 root gives 414.9 ps on t28. The cause was not diagnosed in this
session, and the miss is listed in signoff/pending (clock_tree).

.. list-table::
   :header-rows: 1

   * - Figure
     - t26 (release 1.3)
     - t27
   * - setup slack, worst (SS, flow report)
     - +28.1 ps
     - +28.8 ps
   * - hold slack, worst (FF, flow report)
     - +4.9 ps
     - +5.9 ps
   * - clk_core insertion, func_bi and func_sb; skew
     - 397.1 and 395.7 ps; 60.8 ps
     - 431.0 and 427.1 ps; 76.7 ps
   * - clk_ras insertion and skew
     - 184.0 and 12.1 ps
     - 187.1 and 14.2 ps
   * - scan chains
     - release 1.1's
     - 16 chains, 6,536 flops, longest 442
   * - rtl (tool item)
     - 224 of 6,768
     - 224 of 6,782

The picture of the routed layout is runs/t27_routed.png.

Not checked
-----------

- Own checks of ``make signoff``, run one by one with the same commands:
  four-state, SLVT share, scan chains and the scan shift simulation
  passed, and the clock tree check failed as above. The shift exception check passed; the switch simulation had started and not
finished, and the floorplan and forwarded clock checks were not reached.
- The hand-off set (``make handoff``) and a release run were not made.
- The placed instance count and utilization were not read.
- The full sign-off run was not repeated after the crossing list was
  corrected.
- eco/v1.4.sha256 has matched only t27's own build.
