Clock switch faults in the testbench
====================================

The two clock switch faults of release 1.1 (``switch_select_after_reset``
and ``switch_restart_both_open`` on the pending list) now have bench runs of
their own, ``+test=switch_select_after_reset`` and
``+test=switch_restart_both_open``. Both fail on release 1.1's RTL at
release 1.1's clocks and at the grade's, and tag every error with their
row. Two faults of the bench itself were mended on the way: the stopped
passes stamped a CTRL.RATE write one ``clk_cfg`` cycle late, and the
``clk_core`` monitor blamed a cut on the wrong source. Everything below
was run on the committed RTL of e4384bf (release 1.1's switch) with Verilator 5.046, in the bench's own
build, ``tb/karaka_sinc_g133_tb.sv`` at 750 ps and ``tb/karaka_sinc_tb.sv``
at 833 ps.

Timing the stops
----------------

The bench does not read the switch's flops, because sign-off's bench rules
forbid a reference into the design and the gate-level runs have no such
names. The stops are timed from the ports instead. Each pass starts with a
core reset in which both sources are stopped low and started again at fixed
times after a ``clk_cfg`` edge. The release then falls 0.1 ns before a
``clk_sb`` edge and 0.7 ns before a ``clk_bi`` edge, so every pass of a
sweep sees the same edges. A first pass without a stop counts the
``clk_sb`` edges from the release to the first ``clk_core`` pulse (10 at
750 ps, 11 at 833 ps). The gate flop takes the open flop on the falling
edge before that pulse, so the open flop is set on the edge before it.
Probes bound into a scratch build (not committed) confirmed this, and that
the ``clk_sb`` side raises its request on the fifth edge after the release.

- ``switch_select_after_reset`` stops ``clk_sb`` high on the edge that sets
  ``open_sb``, writes CTRL.RATE = 0 on the first ``clk_cfg`` edge at least
  20 ns later and restarts ``clk_sb`` 24 to 40 ns after the stop in 50 ps steps
  (321 passes). About 100 ns after the restart, ``clk_core`` must run 23 to
  25 rising edges in 24 ``clk_bi`` periods, its last period must be
  ``clk_bi``'s, and STATUS must read CLOCK = 0 and BUSY = 0 twice, 30
  ``clk_cfg`` cycles apart. No SWITCH is written.
- ``switch_restart_both_open`` stops ``clk_sb`` low after the fifth edge,
  which raises its request, and in further passes after each later edge
  up to three before the opening edge, before that side sees the
  acknowledge. It writes CTRL.RATE = 0 on the first ``clk_cfg`` edge at
  least 20 ns later and restarts ``clk_sb`` from 1 ns before that edge to 8 ``clk_bi``
  cycles after it in 50 ps steps. The ``clk_bi`` side wants its source two
  or three cycles after the write, so the restarts cover its first four
  cycles of want. The monitor checks every pulse, and in this run also
  reports a pulse whose gate differs from the last pulse's and that
  follows it by less than one period of its own source, which no handover
  or hold can give.

The release phases were chosen from a trace. The ``clk_bi`` side leaves
reset with its CTRL.RATE synchronizer clear and asks for ``clk_bi`` for two
cycles. The overlap needs the ``clk_sb`` side to take that request into
its synchronizer on the same edge as it raises its own request. With the
first ``clk_sb`` edge 0.69 ns after the release, a sweep of the ``clk_bi``
phase over 15 settings found no overlap.

Failing lines on release 1.1's RTL
----------------------------------

::

   750 ps:
   ERROR at 9755.400 ns [switch_select_after_reset]: clk_sb stopped high on edge 9 after a core reset release, restart 24.00 ns after the stop: clk_core not on clk_bi, 18 rising edges in 24 of its periods, the last period 1000 ps
   ERROR at 9897.100 ns [switch_select_after_reset]: clk_sb stopped high on edge 9 after a core reset release, restart 24.00 ns after the stop: STATUS 0x00000004, then 0x00000004, with CTRL.RATE = 0 and no SWITCH
   ERROR at 14545.875 ns [switch_restart_both_open]: clk_core stayed high 125 ps past the falling edge of clk_sb (both gates open)
   833 ps:
   ERROR at 9758.392 ns [switch_select_after_reset]: clk_sb stopped high on edge 10 after a core reset release, restart 24.00 ns after the stop: clk_core not on clk_bi, 20 rising edges in 24 of its periods, the last period 1000 ps
   ERROR at 14430.071 ns [switch_restart_both_open]: clk_core stayed high 371 ps past the falling edge of clk_sb (both gates open)

The select run ends on ``clk_sb`` after restarts from 24.00 to 27.05 ns
(62 of 321) at 750 ps and from 24.00 to 26.55 ns (52 of 321) at 833 ps. In
20 more passes at each clock set (27.15 to 28.60 ns, and 26.80 to 28.25 ns),
the stale ``open_sb`` opens the ``clk_sb`` gate on the restart's first
falling edge and the hold then cuts its high phase (``clk_core fell 20 ps
into a high phase of a running clk_sb``, pulses down to 0 ps). That gate was
shut at the stop, so the allowed cut of the restart window does not cover
it. It has the same cause and stays under the same row.

The both-open run reports 51 errors at 750 ps and 35 at 833 ps, all with the
stop on the request's edge and the restart 1.15 to 2.95 ns after the write.
A probe of the two gate flops in a scratch build saw them high together in
36 passes at each clock set, for 425 to 1,000 ps. The bench reported 31 of
them at 750 ps and 29 at 833 ps. In the others one source's high phase lay
inside the other's, so ``clk_core`` looked like one clean pulse. No pass
was reported without an overlap.

SILENT after a restart in time
------------------------------

The report came from ``switch_release`` at 750 ps with ``clk_ras`` at
765 to 790 ps (``clk_sb stopped low 0 edges after a core reset release,
restart at 30.050 ns: SILENT set although the restart came in time``). The
same line appears in ``restart_after_wanting`` on the grade's top. Traced at
``clk_ras`` = 770 ps::

   91738.200  clk_sb's last rising edge, stopped low at the release, its side still in reset
   91767.100  clk_cfg edge that takes CTRL.RATE = 0
   91767.950  clk_bi side wants clk_bi, quiet count of clk_sb already at 16
   91768.250  clk_sb's first new rising edge
   91769.250  clk_sb side leaves reset, its edge toggle moves at 91770.250
   91771.100  bench stamps the write, one clk_cfg cycle after the edge that took it
   91771.700  clk_bi side raises the hold, one edge before the toggle reaches its compare

The bench judges a restart after a core reset release in time when it comes
three watching cycles before the write, and it took the write's time when
the host saw reg_ack. That is one ``clk_cfg`` cycle after the edge that
takes the write, in all 90 such passes of the run. By the edge, the restart
came 1.15 ns after the write, so it was not in time, and release 1.1's
specification allows the hold four cycles after the want starts
(doc/plan.rst, section Stopped sources). This is a bench fault. The bench
now stamps the ``clk_cfg`` edge on which ``reg_req`` is high and
``reg_ack`` still low, and uses it for both the in-time test and the latest
hold of these passes. With only the in-time test changed, the run at 765,
770 and 790 ps keeps every other error and loses the SILENT line.

Note that the release 1.3 property on holds (doc/plan.rst, section
Properties, P3) counts 16 quiet cycles from the start of the want. This
hold came five cycles after it, so the same pass breaks P3. The bench does
not check P3 yet.

Monitor
-------

``core_fell`` credited a pulse to every source that rose in its time step,
and when neither had fallen it kept the last, ``clk_sb``. It now credits a
pulse to the source it ended with, and a pulse that both sources started
and neither ended to the gate of the pulse before, because a gate opens only
after the other has shut. The one allowed cut per restart is now also
excused in the time step of the restart's first edge. The 400 ps and 360 ps
figures, the window and the one cut per restart are unchanged.

With the monitor change alone, ``switch_release`` at 750 ps passes with 62
accepted cuts, 50 as before and the 12 zero-width ones. Eight of those come
1.5 or 0.75 cycles after the restart and four on its first edge
(``clk_bi high phase cut after 0 ps, 0.00 cycles after the restart``).

Results
-------

Errors per run, before (e4384bf's bench) and after (monitor, write stamp
and the two new runs). The first three rows hold the twelve runs of the
sign-off list.

.. list-table::
   :header-rows: 1

   * - Run
     - 750 ps, before
     - 750 ps, after
     - 833 ps, before
     - 833 ps, after
   * - workload, long, seams, backpressure, single_band, resets, switch_rewrite, cfg_reset_stopped_clock, scan, errors
     - pass
     - pass
     - pass
     - pass
   * - switch
     - pass
     - pass
     - pass
     - pass
   * - switch_release
     - 24 (12 zero-width cuts)
     - 2 (both gates open, select)
     - pass
     - pass
   * - stopped_high, switch_reset_high, restart_after_reset_edge
     - pass
     - pass
     - pass
     - pass
   * - restart_after_wanting
     - 15 (6 zero-width cuts, SILENT, both gates open, select)
     - pass
     - pass
     - pass
   * - switch_select_after_reset
     - no such run
     - 160 (62 passes on clk_sb, 20 cut)
     - no such run
     - 140 (52 passes on clk_sb, 20 cut)
   * - switch_restart_both_open
     - no such run
     - 51
     - no such run
     - 35

The runs of the first row, ``switch_reset_high`` and
``restart_after_reset_edge`` print the same lines before and after. The write stamp moves the stopped passes after a core reset release
by 4 ns, so the switch runs' counts move slightly (at 833 ps,
``switch_release`` accepts 67 cuts in place of 66). At 750 ps that move
brings ``switch_release`` onto both RTL faults::

   ERROR at 95032.750 ns [restart_after_wanting]: clk_core stayed high 425 ps past the falling edge of clk_bi (both gates open)
   ERROR at 97395.100 ns [restart_after_wanting]: clk_sb stopped low 8 edges after a core reset release, restart at 30.550 ns: clk_core not on clk_bi, STATUS 0x00000004

``signoff run signoff/karaka_sinc.toml --only design,bench`` gives design
14 of 14 and bench 19 of 19. The grade's configuration gives design 14 of
14 and bench 18 of 19, with ``switch_release`` failing on the two lines
above. The twelve runs take 8.1 s and 7.5 s. The two new runs take 1.4 s
and 0.7 to 0.9 s more at each clock set.

Not checked
-----------

- The new runs are not in the sign-off list, which already holds twelve
  runs, the most that sign-off's bench rules allow.
- The bench sees two gate flops high together only through ``clk_core``,
  which missed 5 and 7 of 36 overlaps.
- Each new run uses one phase of the sources at the release. Other phases
  and other stop edges for the select run were not swept.
- No gate-level run, coverage or mutant draw was made with this bench, and
  no release 1.3 RTL was run.
