Release 1.4 from synthesis (t27)
================================

Run t27 builds release 1.4 in a clean clone with build/ empty, at eight
threads. The clone was made at 5f06b9c, which holds every layout input of
the release, and ran ``make layout build/flow/scan_chains.txt THREADS=8``
from 20:40 on 2026-12-24. During detailed routing it was brought to
da95e89, which adds a bench run, documents and the sign-off bench list and
changes no layout input. Its first ECO stage and sign-off run (below)
missed the clk_core insertion limit. The clone was then brought to
4ecbdcd, which adds the ECO stage's clock session, and the same ``make
layout`` ran the ECO stage again from the routed database on (2026-12-25,
02:22 to 03:33), followed by the sign-off run and own checks of record.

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

First ECO stage and sign-off run
--------------------------------

The first ECO stage, at da95e89, repaired hold at FF in three sessions:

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

The func_bi figure after repair counts the new nets without wire. The
heavy sessions of t27 and t28 (router checks and ECO routes) were run one
at a time by hand, with the others stopped, so its stage times include
waits. The flow's final reports gave setup +28.8 ps (func_bi, SS) and hold
+5.9 ps (FF).

``signoff run signoff/karaka_sinc.toml -D flow=build/flow -D final=6_final
--out build/signoff/karaka_sinc -j 10 --record`` at f53603a, beside t28's,
was stopped before it ended, after 21 checks had passed. It
failed crossings on a stale entry of the list, which still named the
rasterizer reset as a reset that crosses to other domains. Since the flush
handshake that reset reaches the write side only as a flush request, so
535167d drops the name, and ``signoff run ... --only crossings --out
build/signoff/crossings`` at 535167d (a worktree on the same build)
passed 18 of 18.

The own clock tree check failed on that database:

::

   func_bi clk_core sinks  6207 (8 SRAM)  leaf nets  657 (657 buffered), widest   23  insertion   431.0 ps  skew   76.7 ps
       latest   431.0 ps at kernel_data[126]$_DFF_P_/CLK
   FAIL clk_core insertion 431.0 ps is over 420 ps in func_bi
   FAIL clk_core insertion 427.1 ps is over 420 ps in func_sb

Clock tree
----------

The clock path of the latest sink, read on the final database with the
same extraction and SS libraries as the check, ends:

::

   clkbuf_0__37001_/Y (BUFx12f)                  fanout  8,  22.4 fF          320.0 ps
   clkbuf_3_2_0__37001_/Y (BUFx12f)              fanout 24,  62.1 fF, slew 78.2 ps   362.0 ps
   clkbuf_far_21/A                               slew 117.5 ps, wire 31.6 ps  393.6 ps
   clkbuf_far_21/Y (BUFx12f)                                                  427.4 ps
   kernel_data[126]$_DFF_P_/CLK                                               431.0 ps

Every sink later than 420 ps was a kernel word register (kernel_data,
behind the kernel write clock gate) placed at x 4 to 8 um, y 121 to
138 um, beside lane 0's kernel SRAM. These and a few more kernel word
registers were each more than 40 um from their leaf buffer, so the tree
stage had given each a BUFx12f of its own, and 22 such buffers hung on the
one net of clkbuf_3_2_0__37001_ at (28.3, 100.6), 24 loads in all. Every other sink came by 418.9 ps. Sizing that buffer up to
BUFx16f or BUFx24 in the timer took the latest sink only to 428.6 and
429.3 ps, since the delay lies in the net's load and wire.

4ecbdcd adds a session to the ECO stage (flow/6_6_clock.tcl, doc/plan.rst,
Routing). When the latest clk_core register misses 420 ps on the routed
database, the registers later than 412 ps that sit behind such a buffer
move to one new buffer per group, grouped by the net that fed their
buffers and by place within 20 um, at the group's mean place and fed from
that net, and their own buffers go. A tree within the limit passes
unchanged. Trials of the session on t27's routed database, with the
estimated change added to the extracted arrivals, expected 343.2 to
418.8 ps with the new buffers fed from the level above (skew 75.6 ps), and
354.0 to 418.8 ps fed from the same net, which the session does.

Second ECO stage
----------------

``make layout`` at 4ecbdcd restarted from the ECO stage, since its scripts
had changed:

::

   ECO clock before: clk_core register sinks 354.0 to 430.9 ps at SS in func_bi
   ECO clock: 20 registers from clkbuf_far_10 ... clkbuf_far_9 on clknet_3_2_0__37001_ move to clkbuf_late_0, fed from clknet_3_2_0__37001_
   ECO clock: 2 registers from clkbuf_far_2 clkbuf_far_3 on clknet_3_2_0__37001_ move to clkbuf_late_1, fed from clknet_3_2_0__37001_
   ECO clock after: 2 buffers added, clk_core register sinks expected at 354.0 to 418.8 ps
   ECO func_bi at ff before: hold -26.8 ps
   ECO func_bi at ff after: hold 8.0 ps, 279 cells added, 553 nets to route
   ECO func_sb at ff before: hold 8.0 ps
   ECO scan_shift at ff before: hold -4.1 ps
   ECO scan_shift at ff after: hold 8.0 ps, 4 cells added, 8 nets to route
   route_1 1890.59 s 20939816 kB
   ECO route: 564 nets without wire
   ECO route: 0 violations
   6_6_eco_check_after.rpt: 519 markers
   ECO rule check: 0 new markers, 16 new of a known class, 8 markers gone

The larger hold repair in func_bi (-26.8 ps before it, against -7.2 ps
in the first ECO) was not traced path by path. The moved kernel word
registers now clock earlier into the kernel SRAMs' write data, and the
new clock nets had no wire in the repair sessions; both lower hold there. The 16
markers of a known class are M2 and M3 end-of-line and spacing markers of
single nets (kernel_data[121] and _00944_ among them), left to sign-off's
drc. The flow's final reports give setup +28.8 ps (func_bi, SS) and
+33.7 ps (func_sb, SS), and hold +5.9 ps (scan_shift, FF) and +8.0 ps
(functional modes, FF).

The clock tree check on the new final database passes:

::

   func_bi clk_core sinks  6207 (8 SRAM)  leaf nets  637 (637 buffered), widest   23  insertion   418.9 ps  skew   64.7 ps
       latest   418.9 ps at u_lane0.u_kernel.u_ram/clk
   CLOCK TREE PASS func_bi
   func_sb clk_core sinks  6207 (8 SRAM)  leaf nets  637 (637 buffered), widest   23  insertion   415.0 ps  skew   64.7 ps
   CLOCK TREE PASS func_sb

The margin is 1.1 ps, at lane 0's kernel SRAM, which the session does not
move. The tree stage's rule itself is unchanged, so a new build of the
block from synthesis meets the same tree and runs the same session; no
second build has been compared with t27's.

Sign-off of record
------------------

``signoff run signoff/karaka_sinc.toml -D flow=build/flow -D final=6_final
--out build/signoff/karaka_sinc -j 8 --record`` at 4ecbdcd (43 minutes,
beside the grade's release run and a local CI run) ended:

::

   PASS  crossings    18 of 18 items passed, 305 s
   PASS  slack        84 of 84 items passed, 1379 s
   PASS  ir           2 of 2 items passed, 1981 s
   PASS  gatesim      24 of 24 items passed, 2057 s
   OPEN  rtl          5 of 6 items passed, 2302 s
     fail registers: 224 of 6782 registers' next states differ from the RTL
   PASS  drc          3 of 3 items passed, 2330 s
   PASS  mutants      2 of 2 items passed, 2410 s
   PASS  clocks       27 of 27 items passed, 2544 s
   SIGNOFF OPEN karaka_sinc (not signed off): 27 passed; open: rtl;
     not applicable: lock, antenna, rebuilt, levels, faults, record

Its 17 recorded figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - t26 (release 1.3)
     - t27, first ECO
     - t27, second ECO (of record)
   * - setup slack, worst (SS)
     - +28.1 ps
     - +28.8 ps (flow report)
     - +28.8 ps
   * - hold slack, worst (FF)
     - +4.9 ps
     - +5.9 ps (flow report)
     - +8.0 ps
   * - clk_core insertion, func_bi and func_sb; skew
     - 397.1 and 395.7 ps; 60.8 ps
     - 431.0 and 427.1 ps; 76.7 ps
     - 418.9 and 415.0 ps; 64.7 ps
   * - clk_ras insertion and skew
     - 184.0 and 12.1 ps
     - 187.1 and 14.2 ps
     - 187.1 and 14.2 ps
   * - clock slew, worst
     - 30.5 ps
     - not reported
     - 37.3 ps
   * - static IR drop, power
     - not read here
     - passed
     - 1.06% (6.67 mV, VSS) at 83.8 mW
   * - placed cells, utilization
     - not read
     - not read
     - 48,393, 53.1%
   * - scan chains
     - release 1.1's
     - 16 chains, 6,536 flops, longest 442
     - the same
   * - rtl (tool item)
     - 224 of 6,768
     - 224 of 6,782
     - 224 of 6,782

The picture of the routed layout is runs/t27_routed.png, from the GDS of
the second ECO.

Own checks and hand-off
-----------------------

The own checks of ``make signoff`` ran one by one with the same commands
on build/flow/6_final.odb, with ``make handoff -j 3`` in place of ``make
switch-sim``, since the hand-off set runs the same switch simulation at
both corners:

::

   switch ss: PASS, 16 switches, 8 cases with 0 mismatches, shortest clk_core pulse at a clock pin 402.0 ps
   switch ff: PASS, 16 switches, 8 cases with 0 mismatches, shortest clk_core pulse at a clock pin 407.0 ps
   views: 16 files consistent
   fourstate 6_final: 2 passed, 0 failed
   VT SHARE PASS (SLVT 0 of 48,393 cells)
   CLOCK TREE PASS func_bi
   CLOCK TREE PASS func_sb
   SCAN CHAINS PASS (6536 flops in 16 chains)
   SCAN SHIFT PASS 16 chains, 698 edges
   SHIFT EXCEPTIONS PASS
   FAIL utilization 0.531 outside 0.43 to 0.53
   FLOORPLAN CHECK FAILED: 1
   FORWARDED CLOCK PASS func_bi: in_clk leaves -4.0 ps from the mean clk_core register arrival (637.1 ps, 6207 registers) at SS, limit 30 ps
   FORWARDED CLOCK PASS func_sb: in_clk leaves -4.0 ps from the mean clk_core register arrival (630.6 ps, 6207 registers) at SS, limit 30 ps

``make fourstate`` (RTL and synthesized netlist) passed as well. The
shortest clk_core pulse at a clock pin is 402.0 ps at SS, 2 ps above the
400 ps limit (t26: 405.0 ps). The floorplan check fails on utilization
alone: the final database holds 53.1% of the core against the starting
53%, which the check holds as a ceiling. Placement reads 51.4% and the
routed database before the ECO 53.1%, so the tree and repair stages, not
the ECO, bring it there. The miss is listed in signoff/pending
(utilization).

Release run
-----------

``signoff run signoff/karaka_sinc.toml --release -D flow=build/flow -D
final=6_final --out build/signoff/karaka_sinc_release -j 6`` at 4ecbdcd
(73 minutes, beside t28's release run and a local CI run) ended:

::

   FAIL  rtl          5 of 6 items passed, 2442 s
   ERROR faults       9 of 11 items passed, 1606 s
     error floorplan_pins_swapped: the command fails without the fault: FLOORPLAN CHECK FAILED: 1
     error switch_gates_open_together: the command fails without the fault: SWITCH_SIM FAIL 6_final ff: simulation timed out
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL karaka_sinc (not signed off): 28 passed; failed: rtl, faults;
     not applicable: lock, antenna, rebuilt, levels

As on t28 (runs/t28_g133.rst), the floorplan check fails on the clean copy
because of the utilization miss, and the clean switch simulation at FF
timed out at the fault's 1,200 s. e2be3f3 gives that run 3,600 s.

The same release run at e2be3f3, on the same build with ``--out
build/signoff/karaka_sinc_release2`` (77 minutes, beside t28's), judged the
switch fault:

::

   FAIL  rtl          5 of 6 items passed, 2596 s
   ERROR faults       10 of 11 items passed, 1825 s
     error floorplan_pins_swapped: the command fails without the fault: FLOORPLAN CHECK FAILED: 1
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL karaka_sinc (not signed off): 28 passed; failed: rtl, faults;
     not applicable: lock, antenna, rebuilt, levels

Not checked
-----------

- No second build of release 1.4 had been compared with eco/v1.4.sha256.
  t29 has since matched it (runs/t29_r14_rebuild.rst).
- The fault floorplan_pins_swapped cannot be judged while the floorplan
  check fails on utilization.
