Clock switch faults in the testbench
====================================

The two clock switch faults of release 1.1 (``switch_select_after_reset``
and ``switch_restart_both_open`` on the pending list) now have bench runs of
their own, ``+test=switch_select_after_reset`` and
``+test=switch_restart_both_open``. Both fail on release 1.1's RTL at
release 1.1's clocks and at the grade's, and tag every error with their
row. Two faults of the bench itself were mended on the way: the stopped
passes stamped a CTRL.RATE write one ``clk_cfg`` cycle late, and the
``clk_core`` monitor blamed a cut on the wrong source. The sections up to
Results were run on the committed RTL of e4384bf (release 1.1's switch),
and the later ones on 73bae35 (release 1.3's switch), with Verilator 5.046
in the bench's own build, ``tb/karaka_sinc_g133_tb.sv`` at 750 ps and
``tb/karaka_sinc_tb.sv`` at 833 ps.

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

Release 1.3 switch
------------------

On 73bae35 (handover by a token, four-slot stop watch, suspect preset) the
bench passed every run at both clock sets except ``switch_release``, with
one cut each::

   833 ps: ERROR at 62759.768 ns [restart_after_wanting]: clk_core fell 157 ps into a high phase of a running clk_bi
   750 ps: ERROR at 60959.800 ns [restart_after_wanting]: clk_core fell 200 ps into a high phase of a running clk_bi

Both come from the pass "clk_bi stopped low 6 edges after a core reset
release, restart at 48.600 ns". The stand-alone ``restart_after_wanting``
run failed on the same pass (126 ps at 833 ps, 200 ps at 750 ps). A scratch copy of the bench wrote a VCD of
the switch (833 ps)::

   62706.700  rst_core_n released
   62711.011  clk_bi's last rising edge, the sixth after the release, sets open_bi
   62711.428  gate_bi set on the falling edge, then clk_bi stops low
   62739.100  CTRL.RATE = 1 reaches the switch
   62740.768  the clk_sb side wants clk_sb
   62753.768  suspect_bi raised, suspected_bi preset
   62759.611  clk_bi's first new rising edge passes the open gate, 18.84 clk_sb cycles after the want
   62759.768  hold_bi clears gate_bi, and clk_core falls after 157 ps

At 750 ps the same pass restarts 18.80 cycles after the want and loses
200 ps. The gate was open at the stop, but ``clk_core`` never rose through
it, because the source stopped before its next rising edge. The restart
came inside the window, counted here from the start of the want, so this
is the one allowed cut of P2 (doc/plan.rst, section Properties). The bench
credited an open gate only from a ``clk_core`` rise on the stopped source's
last edge, so it did not excuse the cut. This is a bench fault.

The bench cannot read the gate flop, so the credit is taken at the ports.
A shut gate opens only on its source's falling edge, so when ``clk_core``
rises with the first rising edge of a source that stopped low, that gate
was open at the stop. The monitor now opens the window pass in that case
too, under the same conditions as before (inside the window, and for a
SWITCH pass only once the core could take the SWITCH). A source stopped
high is not credited this way, since its restart begins with a falling
edge that can open a shut gate. The figures, the window and the one cut
per restart are unchanged. After the change ``switch_release`` passes::

   833 ps: stopped low: 621 passes, 484 with the gate open at the stop (7 seen at the restart), 111 holds, 237 restarts in the stated window, 22 pulses cut there
   750 ps: stopped low: 601 passes, 473 with the gate open at the stop (9 seen at the restart), 97 holds, 232 restarts in the stated window, 31 pulses cut there

The mended run still fails on a scratch RTL whose ``gate_bi`` takes its
enable on the rising edge (439 running high phases cut at 833 ps), and on
release 1.1's RTL at 750 ps (``both gates open`` and the select error of
``restart_after_wanting``, and 51 errors of ``switch_restart_both_open``).

Mutants
-------

Sign-off's draw of 50 mutants on 73bae35 with the mended bench left four
survivors at both clock sets. Two are in the switch, 90 and 95, both
``'!bi_seen' inverted`` in the logic of ``u_switch.suspect_bi``. With
them the ``clk_sb`` side raises the suspect of ``clk_bi`` only when
``clk_bi`` is seen again, not while it is quiet. The select sweep stopped
only ``clk_sb``, and a scratch RTL whose suspects are never raised passed
every listed run, failing only ``switch_select_after_reset`` (36 errors at
833 ps, ``clk_core fell 499 ps into a high phase of a running clk_sb``).

The select sweep now stops each source in turn. The ``clk_bi`` sweep runs
to 48 ``clk_sb`` cycles after the stop (48 ns), so that it reaches the
hold of the ``clk_sb`` side, and the run's time limit goes from 400 to
700 us. ``clk_core`` first rises on ``clk_bi`` edge 7 after an aligned
release, so the lower bound of that count is 3 edges for ``clk_bi``. The
``clk_sb`` sweep and its bound of 8 edges are unchanged. ``switch`` runs
the sweep after its own passes and now catches both mutants at both clock
sets::

   ERROR at 368659.400 ns [switch_select_after_reset]: clk_core fell 319 ps into a high phase of a running clk_bi

The other two survivors are outside the switch and the select register:
25 (``u_position.running`` stuck at 1 in ``u_registers.run_stop``) and
103 (a reset constant of ``u_writer.segment``). None of the eleven drawn
mutants in the switch, its synchronizers and stop watches, and the select
register's settle reset (2, 5, 9, 12, 14, 19, 90, 95, 100, 102 and 109)
survives.

Routed switch simulation
------------------------

``scripts/switch_sim/switch_sim_tb.sv`` gains three cases, each with the
same pulse bound as before (400 ps, or 360 ps with the grade's clock
settings) and the check that the two gate outputs are never high together:

- ``switch_select_after_reset``: both sources stop low in a core reset and
  start at fixed times after a ``clk_cfg`` edge, ``clk_sb`` stops high on
  the edge before its gate output would first rise, CTRL.RATE = 0 is
  written and ``clk_sb`` restarts 24 to 28.6 ns and 32 to 40 ns (every
  0.25 ns) after the stop. ``clk_core`` must then run at the ``clk_bi``
  period and STATUS must read CLOCK = 0 and BUSY = 0 twice.
- ``switch_restart_both_open``: ``clk_sb`` stops low four and three edges
  before that edge, CTRL.RATE = 0 is written, and ``clk_sb`` restarts from
  1 ns before to 7.5 ns after the edge that takes the write. ``clk_core``
  must end on ``clk_bi`` with SILENT low.
- ``restart_on_other_edge``: the SWITCH and restart-after-wanting passes
  before the window and after the hold, with each first new rising edge
  moved to 3 ps before, onto, and 3 ps after a rising edge of the other
  source at the pins.

The run's time limit goes from 40 to 60 us (41 us simulated). The testbench
was run on 73bae35's RTL with Verilator, with the gate outputs and the
merge output as the only probes: it passes at both clock sets, and fails
in ``switch_select_after_reset`` when the suspects are never raised (6
errors at 833 ps, 12 at 750 ps, down to 249 ps and 100 ps). A dry run on
release 1.1's routed database (8_final, SS) compiled and ran to the end,
and failed on release 1.1's select fault (``clk_core high pulse of
301.0 ps at merge gate``). Its figures do not stand for release 1.3.

Results on 73bae35
------------------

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
   * - switch (with the select sweep)
     - pass
     - pass (both sources)
     - pass
     - pass (both sources)
   * - switch_release (with the both-open sweep), restart_after_wanting
     - 1 cut
     - pass
     - 1 cut
     - pass
   * - stopped_high, switch_reset_high, restart_after_reset_edge, switch_select_after_reset, switch_restart_both_open
     - pass
     - pass
     - pass
     - pass

``signoff run --only bench`` gives 19 of 19 on both configurations (15.2 s
and 14.1 s of simulation). ``--only coverage,mutants`` gives the same
figures on both:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - coverage, lines
     - not run
     - 911 of 913 (99.8%)
   * - coverage, branches
     - not run
     - 345 of 348 (99.1%)
   * - mutants, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - mutants, control
     - 17 of 20 (85%)
     - 19 of 20 (95%)

The "before" mutant figures are from the mended monitor with the
``clk_sb`` select sweep only. The sweeps of ``switch_select_after_reset``
and ``switch_restart_both_open`` run inside ``switch`` and
``switch_release``, so sign-off's list now covers both faults.

Not checked
-----------

- The new runs are not in the sign-off list, which already holds twelve
  runs, the most that sign-off's bench rules allow.
- The bench sees two gate flops high together only through ``clk_core``,
  which missed 5 and 7 of 36 overlaps.
- Each new run uses one phase of the sources at the release. Other phases
  and other stop edges for the select run were not swept.
- No gate-level bench run was made. The routed switch simulation was not
  run on a release 1.3 database, since the ECO's 8_final is not built
  yet, and its release 1.1 dry run and the RTL runs do not replace it.
- An open gate at a low stop is still inferred from ``clk_core``. A gate
  that opened at the restart without a falling edge would be credited as
  open at the stop, so that case rests on P2's edge rule and its proof.
- The stop points and release phases of the select and both-open sweeps
  are those of release 1.1's switch, and were not tuned to the token
  handover.
