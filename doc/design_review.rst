karaka_sinc design review
=========================

The plan was reviewed against the requirements before design work, by
reviews that had no part in it: ordinary operation (R), limits, errors and
mode changes (E), and the budgets (B). A second review of the plan added
the cases C1 to C5. Each row gives the failing case, its severity, the fix
and the test or run that covers it. A row whose cover is not in place says
so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A word read once into a prefetch register served two shift
       intervals, so points left 18 to 31 cycles after their read at L = 2
       and about 390 at L = 32, against the limit of 12.
     - high
     - The banks holding the next group's words are read every cycle, both
       banks across a seam. A point enters the core-side stage at most ten
       cycles after its oldest read.
     - The tap age assertion in ``sinc_window`` (limit 12 cycles) in every
       bench run, among them ``test=seams`` (factor2, L = 2) and
       ``test=long`` (factor32, L = 32), which cross seams.
   * - R2
     - The last groups waited for a prefetch word in a bank that no
       segment would fill, so POINTS was never reached.
     - high
     - No prefetch gates issue. Issue waits only for the banks that hold the
       group's taps, and taps past the record read as zero.
     - Bench runs ``test=long`` (factor10) and ``test=seams`` (factor3,
       taps past the end with no following segment; past_end, a following
       segment offered and never taken); each finishes and matches the
       model.
   * - R3
     - With START = 0 the first group read word 255 of bank 3, which was
       free or being written.
     - medium
     - Taps before sample 0 read as zero and no bank is read for them. A
       bank is freed only when the next group's lowest tap has passed it.
     - Bench run ``test=seams`` (start0 and start1 against the model, with
       the writer filling the banks behind).
   * - R4
     - At L = 2 with START = 0.5 a group held points from two segments but
       carried one tag.
     - medium
     - out_tag is the tag of point 0's segment, so a straddling group
       carries the earlier tag (doc/interface.rst, doc/plan.rst).
     - Bench run ``test=seams`` (factor2: START 0 + 1/2, a tag per
       segment).
   * - R5
     - A 16-bit step for L = 10 drifted 1 to 1.5 samples over 163,840
       points.
     - medium
     - L is an integer from 2 to 32, and positions advance by an exact
       fraction plus a remainder modulo L.
     - The model's accumulator checked against the rational positions for
       every L (model/test_model.py); bench runs ``test=seams`` (factor3)
       and ``test=long`` (factor10 and factor32, 40,960 groups each) against
       the model.
   * - E1
     - rst_cfg_n alone in single-band mode reset CTRL.RATE, which switched
       clk_core under live ingest.
     - high
     - The switch's select lives in clk_core and only a SWITCH taken while
       stopped changes it.
     - Bench run ``test=single_band``: two rst_cfg_n pulses in mid-traffic
       on clk_sb; the output matches the model and STATUS.CLOCK stays 1.
   * - E2
     - The switch had no reset in its source clocks; after scan both gates
       could be open, and a silent source stopped clk_core for good.
     - high
     - Reset synchronizers on clk_bi and clk_sb inside the switch, both
       enables cleared asynchronously, SILENT after 64 cycles, recovery by
       rst_core_n on the source that CTRL.RATE names (see C1).
     - Bench run ``test=switch``: switches in both directions, eight core
       resets alternating CTRL.RATE, clk_bi stopped at 15 points around a
       SWITCH; runs ``test=switch_rewrite``, ``test=switch_release`` and
       ``test=cfg_reset_stopped_clock`` for the faults that later sweeps
       found (doc/plan.rst, Verification). On the routed netlist of run
       t15 with extracted delays (make switch-sim) every switch completes,
       the output matches the model after each, and register clock pins
       see low pulses of 404 ps at SS and 411 ps at FF. Two faults with a
       stopped source clock stay open in signoff/pending.
   * - E3
     - Taps outside the window stalled issue at the end and read a free bank
       at the start.
     - high
     - As R2 and R3.
     - As R2 and R3.
   * - E4
     - A reset of one side of a toggle handshake created an event.
     - medium
     - A receiver loads its toggle copy from the synchronized input while
       its reset is held, and the core also while the register reset is
       seen in clk_core (see C3).
     - Bench runs ``test=resets`` and ``test=single_band``: each reset
       alone while running, after an odd number of kernel writes, with the
       output checked against the model.
   * - E5
     - in_ready, out_valid and reg_ack came from synchronously reset flops,
       so a transfer completed on the edge where reset took hold.
     - medium
     - in_ready and reg_ack are gated by the asynchronously asserted output
       of their domain's reset synchronizer, and out_valid by that of the
       rasterizer reset, so that another domain's reset never changes
       out_valid between clk_ras edges.
     - Port checks in every bench run: in_ready low from the assertion of
       rst_core_n, out_valid low during rst_ras_n, no reg_ack during
       rst_cfg_n, and an access in the first cycle after each reset.
   * - B1
     - Eight products summed in one stage needed about 620 ps in LVT at SS,
       against about 530 ps of library delay a stage.
     - high
     - Carry-save reduction over two stages, then a separate carry-propagate
       and saturation stage.
     - Placed timing at SS at TAPS = 10: func_bi +1.8 ps, func_sb
       +167 ps (runs/t10_placement.rst). signoff on the routed t15
       database: setup +35.6 ps at worst, func_bi at SS
       (runs/t15_route.rst).
   * - B2
     - The test mux, ICG and OR take 110 to 150 ps, so the clk_core
       insertion came to 470 to 510 ps against 420 ps.
     - high
     - 110 ps before the tree and 290 ps for trunk and tree, clock cells
       LVT or SLVT, clk_ras's pin and root next to the output buffer.
     - scripts/check_clock_tree.tcl (make check-clocks). On the routed
       database of run t15 clk_core reaches its latest sink at 400.2 ps
       at SS in func_bi (399.2 ps in func_sb) with 60.8 ps of skew,
       and clk_ras at 184.3 ps with 13.0 ps, so both targets are met
       (runs/t15_route.rst). t13 had 399.8 ps, t11b 404.1 ps, t10_route
       434.7 ps, the first tree 465 to 567 ps. Release 1.4's block, built
       anew on t27, reached 431.0 ps at 22 kernel word registers behind
       buffers of their own, and the ECO stage's clock session took it
       to 418.9 ps in func_bi and 415.0 ps in func_sb with 64.7 ps of
       skew (runs/t27_r14.rst); the grade's t28 has 414.9 ps.
   * - B3
     - With no power corner, static IR would be judged at TT.
     - medium
     - The limits fix the SS corner and func_bi.
     - ``signoff ir`` on the routed database of run t10_route: 0.49% on
       VDD and 0.79% on VSS at SS in func_bi, at 84 mW, against 3%.
   * - B4
     - As R1, from the budgets.
     - medium
     - As R1.
     - As R1.
   * - B5
     - cells = 100,000 lets a 150,000-cell netlist pass; 40% of 833 ps is
       333.2 ps, not 333 ps.
     - low
     - The size is held by TAPS and the placed instance count. The SDC
       computes each percentage from its period.
     - Cell counts at synthesis and placement in runs/; ``signoff --early``
       (sdc).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the core on a silent clk_bi, a SWITCH can never be taken and
       rst_core_n restarted on clk_bi again, so the core stayed dead. The
       same held at power-up in single-band mode.
     - high
     - On rst_core_n the switch takes its source from CTRL.RATE,
       synchronized into each source clock. The rule that reset always
       opens clk_bi is gone.
     - Bench run ``test=switch``: clk_bi stopped, RATE = 1, SWITCH left
       BUSY, rst_core_n pulse, then the single_band case on clk_sb against
       the model.
   * - C2
     - After rst_core_n the FIFO's read side left reset before clk_core had
       cleared the write pointer, so stale points went out and the
       pointers lost step.
     - high
     - The read side is held in reset from the core reset synchronizer's
       output synchronized into clk_ras.
     - Bench run ``test=resets``: rst_core_n in mid-traffic, and again
       with the FIFO full and its write pointer at 5 mod 16, which the
       bench sets by holding out_ready low once the groups taken since the
       FIFO was last emptied reach 5 mod 16. No group leaves from the
       second clk_ras edge of the reset on, and a fresh run then matches
       the model with no stale group before it.
   * - C3
     - rst_cfg_n alone returned a command toggle to 0 while the core's copy
       was 1, which the core took as a command.
     - high
     - The register reset is synchronized into clk_core; while it is seen
       the core takes no command and reloads its copies.
     - Bench run ``test=single_band``: start, stop, start, then rst_cfg_n
       in mid-run; the run completes and matches the model.
   * - C4
     - A run that ended or was stopped in mid-segment left the window
       selector holding a beat, which the next run took as beat 0.
     - high
     - A new input in_first marks each segment's first beat. After a START
       the writer discards beats up to the next in_first.
     - Bench run ``test=seams``: a workload run stopped after 100 groups,
       with the writer in mid-segment, then factor2, whose stream starts
       with 17 beats left of a segment before in_first; ``test=scan`` (short,
       255 such beats).
   * - C5
     - clk_core is made inside the block, so the window selector could only
       guess its source and sampled in_ready on the wrong clock after a
       switch.
     - high
     - A new output in_clk forwards clk_core to the window selector.
     - The bench drives ingest from in_clk in every run, across rate
       switches. in_clk is a generated clock on the port in every mode and
       leaves through a clock buffer of its own. scripts/check_forwarded_clock.tcl
       checks that buffer and its arrival against the mean clk_core register
       arrival at SS (within 30 ps) on the routed database.

Release 1.1 review
------------------

The plan for fixing the two open faults of the clock switch by an ECO on
the released layout was reviewed once against the requirements, the
released switch and its flow. Its findings are S1 to S5. The new switch
was then read by a reviewer who had no part in it, against the stopped
source cases and the running-clock switch of release 1.0 (V rows).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronous clear of a gate whose source still runs cuts its
       high phase. A core reset, or the other side's request, asserted
       while the source is high gave a runt of 0 to 416 ps on clk_core, the
       SRAMs and in_clk.
     - high
     - A running source closes only through its own falling edge, reset
       included: the core reset drops the request, and the gate flop
       follows one rising and one falling edge later. A gate is forced shut
       only by the hold, raised after 16 cycles of the other source with no
       change of an edge toggle. The remaining restart window is stated in
       ns (doc/plan.rst, Stopped sources).
     - Bench runs ``test=switch`` and ``test=switch_release`` with core
       resets asserted in the high phase and restart times swept over a
       full period; the routed switch simulation with a reset in the high
       phase (runs/t16_route.rst, and on release 1.1's run of record
       runs/t18_release_1_1.rst).
   * - S2
     - After a forced clear the stopped side kept its want, its full wait
       count and its synchronizers, so on restart its gate flop opened
       beside the other gate. A clear released with D = 1 at a random phase
       could go metastable into the clock gate.
     - high
     - The hold clears the whole side (gate flop, the flop ahead of it, and
       through the side's reset synchronizer every other flop and
       synchronizer), stays while the holding side asks or its gate is
       open, and ends while the gate flop's input is 0. The side opens again
       only after a new request and acknowledge. The gates are NAND2 and
       inverter cells.
     - restart_after_wanting and stopped_high cases in the run list, each
       error tagged by its pending row, failing alone on the RTL of
       release 1.0 and passing on the fix (runs/t16_stopped_bench.rst).
   * - S3
     - Replacing the gate at the clk_core root as a synthesized patch broke
       names that the SDCs, the crossing list, the switch simulation and a
       release fault use, undid the root's hand edits, and could lose the
       4 ps of low-pulse margin. The filled rows had no free sites.
     - high
     - Every user of the old names changed in the same commit. The gate
       cells are placed by hand on the ICGs' sites and the new flops hang on
       the switch's clock buffers. Fill comes out only in the ECO window and
       the frozen check's exceptions list what changed. Edge trace and
       clock tree check before routing, against the budget of release 1.0.
     - ``make patch-check`` before routing; the routed switch simulation at
       SS and FF; frozen and equiv in the run of record; the release fault
       switch_both_open on the ECO database (runs/t16_route.rst, and the
       run of record runs/t18_release_1_1.rst).
   * - S4
     - Building the released layout in the new tree would resynthesize and
       re-place the whole block, and one build folder would serve both the
       frozen start and the new synthesis.
     - high
     - ``make v1.0`` builds release 1.0 from a worktree of its commit, with
       that commit's Makefile and ten threads, into build/v1.0, and checks
       its final DEF, netlist and GDS against eco/v1.0.sha256. The new
       synthesis lives in build/flow.
     - The run of record's base matches the committed sums
       (runs/t16_route.rst, runs/t17_clean_clone.rst and
       runs/t18_release_1_1.rst).
   * - S5
     - The tests would not reliably catch either fault. Restart time was
       not swept (one fault showed in 918 of 8,000 passes), two faults in
       one run hid each other, and the routed cases missed both faults'
       main paths.
     - medium
     - Restart time is swept in steps of 50 ps or less, each error is
       tagged with its pending row, and the routed simulation has cases for
       stopped_high by SWITCH and by reset, restart_after_wanting, and a
       reset in the high phase.
     - runs/t16_stopped_bench.rst and runs/t16_route.rst, per row.
   * - V1
     - A source that stopped with its gate open and started again 17.7 to
       18.9 ns (clk_bi) or 14.5 to 15.8 ns (clk_sb) after a release of
       rst_core_n gave clk_core pulses of 54 and 190 ps, although it had
       been stopped for over 75 ns. The watching side starts its count
       afresh at its reset release, and the documents counted the window
       only from the stop.
     - high
     - No switch can close the window. It is stated from the later of the
       last rising edge and the release of rst_core_n in doc/plan.rst and
       doc/integration.rst, and the rst_core_n row of doc/interface.rst
       says that a stopped source's gate shuts only by the hold.
     - The bench's core reset passes count the window from the release
       (runs/t16_stopped_bench.rst). The reviewer's sweep was on the RTL of
       34a9cea and was not run again on the final RTL.
   * - V2
     - The hold came 18.0 to 20.0 ns after a stopped clk_bi's last edge, and
       a restart 15.17 ns after it gave a 367 ps pulse, outside the stated
       hold time and window. A clk_bi toggle can fall between two clk_sb
       samples.
     - low
     - The hold is stated as the 19th to 21st edge of the watching source
       and the window as 14 to 21 cycles, in doc/plan.rst, with
       doc/integration.rst giving the same figures.
     - Bench runs ``test=switch`` and ``test=switch_release``, whose window
       starts at 14 cycles (runs/t16_stopped_bench.rst).
   * - V3
     - The gate flops are cleared only by a hold. Shifting leaves them at
       random values, and in 3 of 4 seeds both gates were open for a cycle
       after test_mode fell, before any rst_core_n pulse. At power-up with
       clk_sb held high the clk_sb gate flop, clk_core and STATUS.CLOCK are
       unknown until the hold.
     - low
     - rst_core_n must be asserted for two scan_clk cycles before test_mode
       falls, which shuts both gates on their own edges (doc/integration.rst,
       Test). The unknown gate flop at power-up with a stopped source is
       stated in doc/plan.rst; the hold clears it about 20 cycles after the
       release. The RTL is unchanged for this finding.
     - Reviewer's scan-exit simulation; the project's four-state run drives
       both clocks during reset and does not cover a stopped source.

Release 1.2 review
------------------

The plan for the speed grade g133 (doc/plan.rst, Speed grade g133) was
reviewed once against the requirements, release 1.1's constraints, its
bench and its own checks. Its findings are G1 to G6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A first draft scaled the output budgets with clk_ras (337.5 ps for
       ``out_*`` and 300 ps for ``out_ready``), 37.5 and 33 ps less than
       the requirements' absolute 375 and 333 ps, and sign-off would have
       passed it.
     - high
     - The grade's limits and SDCs keep 375 ps on ``out_*`` and 333 ps on
       ``out_ready``, which leave 350 ps from clk_ras to an output pin and
       392 ps from ``out_ready`` through its load enables.
     - ``make sdc-as-read`` prints both budgets as read in every mode
       (runs/g133_constraints.rst). Sign-off's slack, 84 of 84 with +21.0 ps
       of setup, on the grade's run of record t20 (runs/t20_g133.rst).
   * - G2
     - Sign-off passes ``+period_ns`` with clk_bi's period, and the locked
       bench applies it to clk_bi alone. Throughput read 3.60 points per
       cycle, and power, IR and the gate-level runs never saw the grade's
       clk_ras.
     - high
     - A grade bench top (tb/karaka_sinc_g133_tb.sv) instantiates the
       locked bench and sets its clk_ras period from the same plusarg at
       time zero, and design_g133.json names it with clk_bi and clk_ras at
       0.750 ns.
     - ``signoff run signoff/karaka_sinc_g133.toml --only design,bench``
       prints both clocks at 0.750 ns in every run and gives 4.0000 points
       per cycle (runs/g133_bench.rst).
   * - G3
     - The requirements' 400 ps pulse is 48% of 833 ps, and no switch can
       keep it with 375 ps source phases. Release 1.1's 12.7 to 17.1 ps of
       duty distortion would leave 357.9 to 362.3 ps, and the switch
       simulation was written for 833 ps.
     - high
     - The grade holds every clk_core pulse to 360 ps, 48% of the shorter
       source period, and release 1.1 keeps 400 ps. The merge's inverter
       is an INVx3 on the grade, which brought the edge trace at the tree
       from 14.2 to 11.0 ps. The switch simulation, edge trace and
       four-state run take the source periods and the pulse minimum as
       settings, with release 1.1's as defaults.
     - ``make edge-trace``, 11.5 and 11.7 ps on the tree stage, and the
       routed switch simulation on t20, 361.0 ps at SS and 366.0 ps at FF
       (runs/t20_g133.rst). The defaults reproduce t18's figures
       (runs/g133_constraints.rst).
   * - G4
     - Release 1.1's SDCs held 833 as a literal in seven places. Kept, the
       grade's scan_shift would break the 750 ps bound and clk_ras would
       stay at 833 ps. Edited in place, release 1.1's constraints would
       change.
     - medium
     - Each literal is a variable whose default is release 1.1's value, and
       the grade's SDCs in constraints/g133 set them to 750.
     - ``make sdc-as-read`` writes release 1.1's constraints as read from
       b3fc5b2 and from the tree, equal in every mode, and fails on a
       changed default (runs/g133_constraints.rst). Sign-off's sdc,
       constrained and exceptions pass on the grade (t20, 36, 26 and 3 items).
   * - G5
     - [frozen] needs a start, and release 1.1's databases are not in a
       clean clone. Pointed at the grade's own floorplan, it would pass with
       a moved pin.
     - medium
     - The start is floorplan/karaka_sinc_slot.def, release 1.1's die,
       rows, tracks, pins and SRAMs written by scripts/slot_def.tcl from its
       final database and committed with its sum. ``make slot-check``
       checks the sum and writes it again from ``make v1.1``'s database.
     - The grade's [frozen] passes 3 of 3 on t20 (runs/t20_g133.rst). On
       the grade's placement with reg_ack moved by 0.096 um
       (tests/faults/frozen_pin_moved.tcl) it fails with "pins: 1 changes:
       reg_ack".
   * - G6
     - On release 1.1's RTL the locked bench at the grade's clocks failed
       seams, resets and switch_release, and with clk_ras at 833 ps the
       switch run reported a stopped_high case.
     - high
     - seams and resets: a status snapshot taken in the cycle where a run
       ends showed it neither done nor free. The snapshot now takes DONE
       and the bank state from their next values (sinc_registers).
       switch_release: a bench assumption, listed in signoff/pending. The
       switch run's case is a fault of the switch's reset handover at both
       clock sets, listed in signoff/pending with a second fault found at
       750 ps, both open.
     - The grade's bench, 18 of 19 with switch_release pending, and
       release 1.1's 19 of 19 on the fixed RTL (runs/g133_bench.rst).

Release 1.3 review
------------------

The plan for removing the two clock switch faults of release 1.1 and the
grade (doc/plan.rst, Clock switch) was reviewed once against the
requirements, the released switch RTL and specification, the integration
notes, the grade's bench record and the ECO flow. Its findings are H1 to H5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The select register, its settle count and the synchronizer of
       active_sb sit in sinc_registers, outside the switch cone that the
       ECO patched, and the patch stage started from release 1.0's
       database.
     - high
     - The ECO starts from release 1.1's final database (``make v1.1``,
       checked by hash). The cone script finds the switch and select
       register boundary, with the settle count and its new reset
       synchronizer, against release 1.1's netlist, keeps the select and
       settle flops' instances and chain positions, and stops on any
       register change outside it. The chain list and [frozen] start from
       release 1.1.
     - The ECO's run of record from a clean clone (t26,
       runs/t26_r13_eco.rst) starts from ``make v1.1`` matching its sums
       and ends SIGNOFF OPEN with only the rtl tool item, with frozen (6
       of 6), equiv (6 of 6), structure, gatesim and crossings passing.
   * - H2
     - Counting the restart window from the stopped source's last edge
       only misses a window that starts at the watching side's reset
       release or at a want that a CTRL.RATE write started while
       ``clk_core`` was stopped.
     - high
     - The hold needs 15 quiet cycles after the stop watch's latency and
       18 cycles of want, so it comes 19 or 20 cycles after the latest of
       the three points. The integration notes give the restart limit
       after such a write.
     - The proof's P3 hold rule passes on the token RTL to 104 steps and
       fails on release 1.1 (runs/switch_proof.rst). The bench's
       switch_select_after_reset, switch_restart_both_open and
       restart_after_wanting pass at 750 and 833 ps.
   * - H3
     - STATUS.SILENT was reported set after a restart in time, and the
       report was not analysed.
     - medium
     - The report was traced. The bench stamped the CTRL.RATE write one
       ``clk_cfg`` cycle late, and by the true edge the restart was not in
       time. The stamp is mended with the trace as its reason.
     - The trace in runs/switch_faults_bench.rst. The proof's P3 status
       rule, with the STATUS synchronizer in the model, is proven
       unbounded on the token RTL (runs/switch_proof.rst).
   * - H4
     - The bench's ``clk_core`` monitor credited a pulse to every source
       that rose in its time step and excused a cut only strictly after
       the restart.
     - medium
     - A pulse is credited to the gate that passed it, and the one allowed
       cut is excused also on the restart's first edge in the same time
       step. A source that stopped low is credited with an open gate when
       ``clk_core`` rises on its first new edge, since a shut gate opens
       only on a falling edge; the trace of a gate that opened on the last
       falling edge before the stop is the reason. No bound of the
       monitor changed.
     - switch_release at 750 ps and 833 ps (runs/switch_faults_bench.rst).
       The routed switch simulation's case with a restart within 3 ps of
       the other source's edge is written; its run on a release 1.3
       database is listed in the run records.
   * - H5
     - A restart cut in the window gives a runt that some ``clk_core``
       registers take and others miss, and the select register can then
       return ``clk_core`` to the wrong source.
     - medium
     - The proof lets every ``clk_core`` register take any value on a
       pulse shorter than the figure. P1 and P2 must still hold, and P4
       and P5 hold again from the next core reset, which the integration
       notes ask for after such a restart. A suspect of a stopped source
       before ``core_ready`` restarts the settle cycles, so that a write
       made while ``clk_core`` is stopped in them reaches the select
       register.
     - P1 and the edge rule proven unbounded with the runt model, P2
       pulses and P4 bounded at 106 and 92 steps (runs/switch_proof.rst).
       P5 proven unbounded by k-induction, to a deadline of 24 edges of
       each source after core_ready. The bench's stopped_high pass with a
       source stopped 8 edges after a core reset release found the stale
       select before the settle restart was added.
