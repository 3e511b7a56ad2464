Release 1.5 from synthesis (t30, t31)
=====================================

Runs t30 and t31 build release 1.5, the block and its grade g133, each in a
clean clone with build/ empty: ``make layout build/flow/scan_chains.txt
THREADS=8`` for the block and ``make GRADE=g133 layout
build/g133/scan_chains.txt THREADS=6`` for the grade, both at 3b3ffbf, from
14:58 on 2026-12-25, side by side. The clones were brought to 476d6b6 and
40a7c8c at about 15:31 and 15:50, during routing, which add two bench runs
and change no layout input. The sign-off runs of record and the own checks
followed on each final database.

Cause and fix
-------------

Release 1.4 gave 31 functional flops an asynchronous clear: the STATUS
fields from the core with snapshot_ack and copies_fresh (30, clk_cfg) and
out_valid's flop (clk_ras). No ASAP7 scan flop has one, so stitching left
them off the chains and the scan was not full (t27 and t28: 6,536 flops on
the chains, 173 off).

The first mend (0880a82) cleared them on clock edges and masked their
outputs with the asynchronously asserted reset synchronizer outputs. It
passed the five reset runs, but ``make reset-fanout`` failed on it:

::

   reset_fanout ras_rst_n: u_output.taken_binary held
   reset_fanout ras_rst_n: u_output.taken_gray held
   reset_fanout u_registers.core_seen_n: u_registers.rdata_held follows u_registers.status_copies
   RESET FANOUT FAIL (3 flops)

The mask reached the read data register and the taken pointer through
logic, so a reset asserted just before an edge could split them. 3b3ffbf
takes each decision in one flop instead. A read that sees the core reset
sets one flop for STATUS or DROPPED, which masks the fields from the core
in the read data, and a take is held in one flop before the taken pointer
counts it a cycle later. The reset fanout check passes, the workload still
gives 4 points a cycle (14,286 cycles, as before), and the five reset runs
pass 20 of 20.

Four faulty copies of the mend were run against the reset runs. Without
the STATUS flop status_after_pulse failed, and without the mask on
out_valid ras_reset_order failed. Without the DROPPED flop, or with a take
counted from the flag alone, no run failed: no run read DROPPED after a short core reset,
and ras_reset_order always held out_ready low across rst_ras_n. Two runs
were added (40a7c8c), dropped_after_pulse and ras_reset_taken. Each fails
on its faulty copy (15 and 20 errors) and on release 1.3's RTL, and the
seven reset runs pass 28 of 28 at TAPS 10 and 6 and at 833 and 750 ps.

The floorplan check counted only the DFFHQN flops outside the scan
exclusions, so the asynchronous ones went unseen. It now counts every
plain flop, with core_ready and the three switch flops named after top
nets added to the exclusions. On t27's placed database it fails:

::

   FAIL 31 functional flops off the chains, outside the scan exclusions
   FLOORPLAN CHECK FAILED: 1

Layout
------

Both placed databases pass the new check with none off the chains:
6,570 scan flops in 16 chains (14 of 441 or 442 in clk_core, 307 in
clk_cfg, 85 in clk_ras), and 142 flops off them (102 in the clock switch,
15 in the other reset synchronizers and core_ready, and 25 synchronizer
first stages). The three flops over the 31 are the two read flops and the
take flop.

::

   t30: global route overflow 0
   build/flow/6_4_global_route_func_bi_ss.rpt: setup slack 6.0 ps
   build/flow/6_4_global_route_func_sb_ss.rpt: setup slack 10.4 ps
   t31: global route overflow 0
   build/g133/6_4_global_route_func_bi_ss.rpt: setup slack 0.2 ps
   build/g133/6_4_global_route_func_sb_ss.rpt: setup slack 0.2 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - t30 (8 threads)
     - t31 (6 threads)
   * - Detailed routing
     - 54 min, 21.0 GB, 0 violations
     - 72 min, 20.7 GB, 0 violations
   * - Router check of the routed database
     - 631 markers
     - 547 markers
   * - ECO clock session
     - 407.1 ps, within 420 ps, nothing changed
     - 413.8 ps, nothing changed
   * - ECO hold repair at FF
     - func_bi -2.9 ps before, 152 cells; func_sb 5.7 to 8.0 ps; scan_shift
       0.7 to 8.0 ps
     - func_bi -5.7 ps before, 68 cells; func_sb 7.3 to 8.1 ps; scan_shift
       -9.1 to 8.1 ps
   * - ECO route
     - one session, 32 min, 0 violations
     - two sessions (the first stopped on DRT-1231 at a scan flop's SE
       pin, and the flow freed the nets around it), 15 and 34 min, 0
       violations
   * - ECO rule check
     - 0 new markers of 626, 5 gone
     - 0 new markers of 539, 8 gone

The block's first router check was killed by the kernel for want of
memory at 16:58, when the grade's check started beside it. ``make layout``
was started again at 40a7c8c (no layout input changed) and repeated only
that check.

Sign-off and own checks
-----------------------

``signoff run signoff/karaka_sinc.toml -D flow=build/flow -D final=6_final
--out build/signoff/karaka_sinc -j 8 --record`` and the grade's run (``-j
6``) ran at 40a7c8c, side by side with the own checks of ``make signoff``
and ``make handoff`` (post scripts outside the tree, the same commands as
the Makefile's). Both end:

::

   SIGNOFF OPEN karaka_sinc (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN karaka_sinc_g133 (not signed off): 27 passed; open: rtl; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - t27 (1.4)
     - t30 (1.5)
     - t28 (1.4 grade)
     - t31 (1.5 grade)
   * - Placed cells
     - 48,393
     - 48,579
     - 48,431
     - 48,571
   * - Setup at SS, hold at FF
     - +28.8 ps, +8.0 ps
     - +24.0 ps, +8.0 ps
     - +18.3 ps, +8.1 ps
     - +20.3 ps, +7.0 ps
   * - clk_core insertion (func_bi), skew
     - 418.9 ps, 64.7 ps
     - 407.2 ps, 71.0 ps
     - 414.9 ps, 63.4 ps
     - 413.9 ps, 61.0 ps
   * - Shortest clk_core pulse at a clock pin, SS and FF
     - 402.0, 407.0 ps
     - 401.0, 408.0 ps
     - 364.0, 369.0 ps
     - 361.0, 369.0 ps
   * - Static IR drop (worst rail), power
     - 1.06%, 83.8 mW
     - 0.94%, 83.8 mW
     - 1.18%, 88.2 mW
     - 1.28%, 88.2 mW
   * - Flops on the chains, off them
     - 6,536, 173
     - 6,570, 142
     - 6,536, 173
     - 6,570, 142
   * - Final utilization
     - 53.1%
     - 53.1%
     - 53.0%
     - 53.1%
   * - rtl (tool item)
     - 224 of 6,782
     - 224 of 6,785
     - 224 of 6,782
     - 224 of 6,785

Every own check passed on both final databases but the floorplan check,
which fails on utilization (0.531 on both) as on release 1.4, and passes
on both placed databases with no functional flop off the chains. The
switch simulation passes at SS with 1 ps over the limit on both levels.
The final DEF, netlist and GDS sums are in eco/v1.5.sha256 and
eco/v1.5_g133.sha256.

Not checked
-----------

- No release run (``--release``) was made on t30 or t31, so the planted
  faults were not judged on release 1.5. floorplan_pins_swapped would stay
  unjudged while the floorplan check fails on utilization.
- Neither level was built a second time to repeat the sums.
- The switch proof (``make proof``) was run at CI depth only, in the local
  CI run at 3b3ffbf.
- ``duplicates`` still lists the drivers of status_after_pulse and
  dropped_after_pulse as a pair of the same shape.


