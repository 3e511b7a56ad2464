# karaka-sinc

karaka_sinc is the sin(x)/x display reconstructor of one channel of an
oscilloscope acquisition ASIC. It stores the display window that the window
selector hands over in four record banks and interpolates it by an integer
factor from 2 to 32 with a 64-phase, 10-tap kernel in four lanes, so that
four points leave for the waveform rasterizer in every core cycle. It is one
flat block in ASAP7 with eight 256x128 SRAMs, clocked at 1.2 GHz from the
band-interleaved synthesizer or 1.0 GHz from the single-band one, through a
glitch-free switch inside the block.

![Routed layout of run t30 (release 1.5), M2 to M7](runs/t30_routed.png)

The block is **not signed off**. The latest release is 1.5, which puts
back on the scan chains the 31 functional flops that release 1.4's reset
mends had given an asynchronous clear, so the block again has full scan.
Both levels were implemented anew from synthesis in release 1.1's slot,
by runs t30 and t31 (grade g133). Both sign-off runs end SIGNOFF OPEN
on the rtl tool item alone. Every own check passes but the floorplan
check on the final databases, whose utilization is 53.1% on both against
the starting utilization of 53%, and this miss is listed in
signoff/pending.
Release 1.5 below gives the figures, and Status what is open.

Earlier releases are listed under Releases. Each was open only on the
same tool item at its release, apart from release 1.2, which also left
open a bench assumption and two clock switch faults that release 1.3
removed.

## Releases

| Release | Commit | Run of record | What changed |
|---|---|---|---|
| 1.0 | 56bcd51 | t15 | first release; two faults of the clock switch with stopped sources left as operating limits |
| 1.1 | b3fc5b2 | t18 | clock switch with request and acknowledge, stop detection and a hold of a stopped side, patched into 1.0's database by `make patch` and two ECO rounds; stopped_high and restart_after_wanting no longer limits; one restart window stated in doc/integration.rst |
| 1.2 (grade g133) | a3d62be | t20 | clk_bi and clk_ras at 750 ps in release 1.1's slot, implemented anew from synthesis on with SLVT for repair, scan flop sizing and an INVx3 clock root; see Speed grade g133 |
| 1.3 | d3ab8cf | t26 (ECO), t25 (grade) | clock switch handover by a token, a four-slot stop watch and a suspect preset, which remove switch_select_after_reset and switch_restart_both_open; patched into release 1.1's database by `make eco-layout`, and the grade g133 rebuilt from synthesis with the same RTL |
| 1.5 | 40a7c8c | t30, t31 (grade) | the 31 functional flops with an asynchronous clear (STATUS fields from the core, snapshot_ack, copies_fresh, out_valid's flop) cleared on clock edges and put back on the chains, with one flop for each reset decision that a multi-bit register reads; two bench runs added; both levels implemented anew from synthesis in release 1.1's slot |
| 1.4 | 096d5bc | t27, t28 (grade) | five faults of the resets and the output buffer mended (BUSY and STATUS in a core reset, a flush handshake for rst_ras_n, resets from another domain through a synchronizer of their own, out_valid from a flop) and commands held off just after a core reset; both levels implemented anew from synthesis in release 1.1's slot, and the block's late kernel word clocks regrouped by the ECO stage |

Release 1.0 is rebuilt with `make v1.0`: a worktree of 56bcd51 in
build/v1.0/src, built with that commit's own Makefile at ten threads into
build/v1.0/flow, and held to the sums of eco/v1.0.sha256 (final DEF,
netlist, and GDS with its dates cleared). The base builds of t16, t17 and
t18 matched t15's sums to the byte. Release 1.1 is rebuilt with
`make v1.1`: a worktree of b3fc5b2 in build/v1.1/src, built with that
commit's own Makefile at ten threads into build/v1.1/flow on `make v1.0`'s
folder, and held to the sums of eco/v1.1.sha256, taken from t18's build.
The grade changed inputs of release 1.1's build in this tree (the SDC
variables, the status snapshot fix, the flow's grade settings), so release
1.1 is no longer built from the tree. `make v1.1` matched all three sums
on 2026-12-23 (on the hash-checked release 1.0 folder of t18).

Release 1.2 is rebuilt with `make v1.2`: a worktree of a3d62be in
build/v1.2/src, built with that commit's own Makefile (`make GRADE=g133
gds`) at eight threads into build/v1.2/flow, and held to the sums of
eco/v1.2.sha256, taken from t20's build. It matched all three sums on
2026-12-23, in about two hours. In a clean clone of a3d62be, `make GRADE=g133
signoff` and `make GRADE=g133 handoff` build the same layout in build/g133,
which `make v1.2-check` compares with the same sums. The tree's RTL has
since moved to release 1.3, so the grade built from the tree is no longer
release 1.2.

Release 1.3 is rebuilt by `make signoff` in a clean clone of d3ab8cf. Its
ECO rules, which build releases 1.0 and 1.1 and patch the token switch into
release 1.1's database, are kept outside the build and CI in
eco/release_1_3.mk; they run as part of the Makefile at 399d5f3, and
`v1.3-check` there compares the build with eco/v1.3.sha256.

Release 1.5 is built from the tree: `make signoff` in a clean clone of its
commit at eight threads builds the block into build/flow, and `make
GRADE=g133 signoff` at six threads the grade into build/g133, as t30 and
t31 did. `make v1.5-check` compares both builds with the sums in
eco/v1.5.sha256 and eco/v1.5_g133.sha256, taken from t30 and t31.

Release 1.4 is rebuilt the same way in a clean clone of 096d5bc, where
`make v1.4-check` compares both builds with the sums in eco/v1.4.sha256
and eco/v1.4_g133.sha256, taken from t27 and t28. t27
built the stages up to detailed routing at 5f06b9c and the ECO stage on
at 4ecbdcd, which adds the ECO's clock session; the earlier stages' inputs
are the same at both. t28 was built at 5f06b9c, before that session
existed; the session leaves a tree within the insertion limit unchanged,
as t28's is. Run t29 built both levels again from clean clones of 096d5bc
at those thread counts, and every sum matched (runs/t29_r14_rebuild.rst).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the plan review with the test that covers each
finding is doc/design_review.rst, and the hand-off set, pin order, clocks,
resets, test and power for the chip team are in doc/integration.rst.

## Run of record

| Run | Build | RTL | Flow | Sign-off run | Verdict |
|---|---|---|---|---|---|
| t30 (release 1.5) | build/flow of a clean clone, eight threads | 3b3ffbf | `make layout` started at 3b3ffbf, the tree brought to 40a7c8c (no layout input changed) during routing and the layout started again there from the router check; 40a7c8c for the sign-off run and the own checks | build/signoff/karaka_sinc, `--record` | SIGNOFF OPEN, 27 checks passed, open rtl (tool item) |
| t31 (grade g133, release 1.5) | build/g133 of a clean clone, six threads | 3b3ffbf | `make GRADE=g133 layout` started at 3b3ffbf, the tree brought to 40a7c8c (no layout input changed) before detailed routing; 40a7c8c for the sign-off run and the own checks | build/signoff/karaka_sinc_g133, `--record` | SIGNOFF OPEN, 27 checks passed, open rtl (tool item) |
| t27 (release 1.4) | build/flow of a clean clone, eight threads | 5f06b9c | 5f06b9c up to detailed routing, 4ecbdcd from the ECO stage on (`make layout`); 4ecbdcd for the sign-off run, the own checks of `make signoff`, `make handoff` and the first release run; e2be3f3 (fault limits only) for the second release run | build/signoff/karaka_sinc, `--record`; build/signoff/karaka_sinc_release2 | SIGNOFF OPEN, 27 checks passed, open rtl (tool item); release run SIGNOFF FAIL on rtl and faults (floorplan fault not judged) |
| t28 (grade g133, release 1.4) | build/g133 of a clean clone, six threads | 5f06b9c | 5f06b9c for `make GRADE=g133 layout`; 4dc6d86 (no layout input changed) for the sign-off run, `make GRADE=g133 handoff`, the own checks and the first release run; e2be3f3 for the second release run | build/signoff/karaka_sinc_g133, `--record`; build/signoff/karaka_sinc_g133_release2 | SIGNOFF OPEN, 27 checks passed, open rtl (tool item); release run SIGNOFF FAIL on rtl and faults (floorplan fault not judged) |
| t26 (release 1.3 ECO) | build/flow of a clean clone, eight threads, on `make v1.1`'s hash-checked base (ten threads) | 73bae35 | 294aae2 for the patch, d09f276 for `make eco-layout`; 8af24e9 (no layout input changed) for the sign-off run and own checks | build/signoff/karaka_sinc, `--record` | SIGNOFF OPEN, 27 checks passed, open rtl (tool item) |
| t25 (grade g133, release 1.3 RTL) | build/g133 of a clean clone, eight threads | 73bae35 | cda46a0 for the layout; 86c8153 (no layout input changed) for `make GRADE=g133 signoff`; 3c4306f for `make GRADE=g133 handoff` and the release run | build/signoff/karaka_sinc_g133, `--record`; build/signoff/karaka_sinc_g133_release | SIGNOFF OPEN, 27 checks passed, open rtl (tool item); release run SIGNOFF FAIL on rtl alone |
| t24 (grade g133, release 1.3 RTL) | build/g133 of a clean clone, eight threads | 73bae35 | 73bae35 for `make GRADE=g133 layout`; 190195b (no layout input changed) for `make GRADE=g133 signoff` | build/signoff/karaka_sinc_g133, `--record` | SIGNOFF FAIL, 26 checks passed, failed clocks (switch flop slew 68.2 ps), open rtl |
| t15 | build/flow of a clean clone, ten threads | 35e9dbd | 35e9dbd up to detailed routing, 757fd34 from the ECO stage on | build/signoff/karaka_sinc, `--record` | SIGNOFF OPEN, 27 checks passed, open rtl |
| t20 (grade g133, release 1.2) | build/g133 of a clean clone, eight threads | 232fe81 | dbb90b4 for `make GRADE=g133 signoff`; a3d62be (pending list only) for the sign-off run of record, `make handoff` and the release run | build/signoff/karaka_sinc_g133_record, `--record`; build/signoff/karaka_sinc_g133_release | SIGNOFF OPEN, 24 checks passed, open bench, coverage, mutants, gatesim, rtl (all listed) |
| t19 (grade g133) | build/g133 of a clean clone, eight threads | 232fe81 | 48376aa, cd61e41 from the ECO stage on | stopped at the ECO stage; t19s: build/signoff/g133_side, no `--record` | t19s SIGNOFF FAIL, 23 checks passed, failed clocks and record |
| t18 (release 1.1) | build/flow of a clean clone, ten threads, on the hash-checked release 1.0 base in build/v1.0 | e70c86e | b77966a for `make signoff`, 54142a7 for `make handoff` and the release run | build/signoff/karaka_sinc, `--record`; build/signoff/release | SIGNOFF OPEN, 28 checks passed, open rtl |

t18 built release 1.0's base at c93b4b5, was brought to b77966a (no
input of the base changes) with build/flow emptied, and ran
`make signoff BUILD=build/flow THREADS=10 SIGNOFF_ARGS=--record` (127
minutes), then `make handoff` and the `--release` run at 54142a7, which
changes only the hand-off views' rules. runs/t18_release_1_1.rst is its
record, and runs/signoff.csv holds its recorded figures.

t15 was built by `make route` in an empty build folder, and the clone was
then brought to 757fd34, which changes no input of those stages, for
`make signoff THREADS=10 SIGNOFF_ARGS=--record` (ECO, final database, GDS,
reports, sign-off and every own check). runs/t15_route.rst is its record,
runs/signoff.csv holds its recorded figures (commit e6296fe), and the
release run on the same build is in runs/t15_release.rst.

## Release 1.5

Release 1.5's RTL (0880a82, 3b3ffbf) puts back on the chains the 31
functional flops that release 1.4's reset mends had given an
asynchronous clear, which no ASAP7 scan flop has:

- The STATUS fields from the core, with snapshot_ack and copies_fresh,
  clear on clk_cfg edges while the core reset is seen in clk_cfg. An
  access that sees that reset reads the fields as zero through one flop
  for each register (STATUS and DROPPED), which masks the read data.
- out_valid is the output flag masked by the rasterizer reset
  synchronizer's output, and the flag clears on the next clk_ras edge. A
  take is held in one flop, and the taken pointer counts it a cycle later,
  so no multi-bit register reads a reset asserted between edges.

The floorplan check (`make place-check`, in CI) now counts every plain
flop outside the scan exclusions. It failed on t27's placed database with
31 and passes on t30 and t31 with none. Release 1.4's five reset runs
pass, and two new ones (dropped_after_pulse and ras_reset_taken) each
fail on a copy of the mend without the flop that they test.
Both levels were implemented anew from synthesis in release 1.1's slot,
by runs t30 (eight threads) and t31 (grade g133, six threads), as
runs/t30_r15.rst records.

Figures are from the sign-off runs of record of t30 and t31 (40a7c8c),
build/signoff/karaka_sinc and build/signoff/karaka_sinc_g133 of each clean
clone with `--record`, and from the project's own checks of `make signoff`
and `make handoff` on the same final databases.

| Target | Specification | Release 1.5 (t30) | Grade g133 (t31) | Source | State |
|---|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle | 4.00 | 4.00 at 750 ps | signoff bench | met |
| Setup, all modes | slack >= 0 at SS, TT and FF with 5% OCV, routed | +24.0 ps (SS); slack 84 of 84 | +20.3 ps (SS); 84 of 84 | signoff slack | met |
| Hold, all modes | slack >= 0 at every corner | +8.0 ps (FF) | +7.0 ps (FF) | signoff slack | met |
| Electrical, clock slew | Liberty and SDC limits, clock slew 60 ps | 19 of 19; clock slew 36.7 ps | 19 of 19; clock slew 39.6 ps | signoff electrical, clocks | met |
| DRC, LVS, routing | no violation | 0 violations, LVS and routing pass | 0 violations, LVS and routing pass | signoff drc, lvs, routing | met |
| ECO rule check | no router marker that the routed database lacks, apart from a listed known class | 0 new of 626, none of a known class | 0 new of 539, none of a known class | flow/6_6_eco.tcl | met |
| Frozen slot | release 1.1's pins, pin order and outline | 3 of 3 | 3 of 3 | signoff frozen | met |
| Equivalence | final netlist equal to the synthesis | 6 of 6 | 6 of 6 | signoff equiv | met |
| Crossings | every crossing listed with its scheme | 18 of 18 | 18 of 18 | signoff crossings | met |
| Bench, coverage, mutants, gate-level runs | 19 of 19, 90%, 85% and 70%, every run | 19 of 19; 99.8% lines, 98.9% branches, 96.7% and 90.0% of mutants; 24 of 24 | 19 of 19; 24 of 24 | signoff bench, coverage, mutants, gatesim | met |
| Insertion, skew | 420 ps clk_core, 350 ps clk_ras, 80 ps skew | 407.2 ps (func_bi), 405.8 ps (func_sb), skew 71.0 ps; clk_ras 187.7 ps, 16.3 ps | 413.9 ps (func_bi), 410.0 ps (func_sb), skew 61.0 ps; clk_ras 191.1 ps, 16.5 ps | scripts/check_clock_tree.tcl | met |
| Switch pulses | no clk_core pulse under 400 ps (360 ps for the grade) at SS and FF | 401.0 ps at SS, 408.0 ps at FF, 16 switches each, 0 mismatches | 361.0 ps at SS, 369.0 ps at FF, 16 switches each, 0 mismatches | make handoff (scripts/switch_sim) | met |
| Static IR drop, power | 3% per rail at SS in func_bi | 0.94% (5.9 mV) at 83.8 mW | 1.28% (8.1 mV) at 88.2 mW | signoff ir, power | met |
| Scan | full scan; every chain shifts at 100 MHz | 16 chains, 6,570 flops, longest 442; no functional flop off the chains; shift simulation passed | 16 chains, 6,570 flops; no functional flop off the chains; shift simulation passed | scripts/check_floorplan.tcl, scan_shift_sim.sh, check_scan_chains.tcl | met |
| Utilization | 53% at the start | 51.4% placed, 53.1% final (48,579 cells) | 51.4% placed, 53.1% final (48,571 cells) | scripts/check_floorplan.tcl, signoff | missed at the final database on both (utilization in signoff/pending) |
| Hand-off set | routed database, GDS, views, SDC per mode, pin order, switch simulation | 16 files consistent, pins equal to doc/pin_order.rst | 16 files consistent, pins equal to doc/pin_order.rst | make handoff, scripts/check_views.py | met |
| RTL against the final netlist | every register equal | 224 of 6,785 registers differ | 224 of 6,785 registers differ | signoff rtl | open (tool item); equiv passes |

## Release 1.4

Release 1.4's RTL (512f526, 20675c9, 5f06b9c) changes sinc_registers, sinc_output_buffer and sinc_segment_writer:

- BUSY clears in a core reset, because the toggle copies follow the
  toggles while the core reset is seen in clk_cfg, so the way out of a
  switch to a stopped source (CTRL.RATE and rst_core_n) is taken.
- The STATUS fields from the core are cleared asynchronously by the core
  reset in clk_cfg, so the first access after a short pulse reads them
  reset.
- rst_ras_n asks the FIFO's write side for a flush by a handshake, and
  the read side leaves reset only after it, so it never restarts against
  a stale write pointer. DROPPED grows by exactly four points a lost group.
- A reset from another domain reaches logic that must stay in step
  through a synchronizer of that logic's domain, asserted and released on
  its clock. `make reset-fanout` checks every reset synchronizer output
  for this, and it failed on 68 flops of release 1.3's RTL.
- out_valid comes from a flop that rst_ras_n clears asynchronously and
  the core reset clears on clk_ras edges.
- Commands written while the core reset is seen in clk_cfg, and for two
  edges after, do not toggle, so the core never takes a command that BUSY
  no longer shows.

Each change has a bench run that fails before it (doc/plan.rst,
Verification). `make bench-new` runs them and release 1.5's two at TAPS
10 and 6 and at 833 and 750 ps, and sign-off runs them as an extra bench
of both levels.
The run records are runs/t27_r14.rst and runs/t28_g133.rst.

The block's tree stage gave 22 kernel word registers beside lane 0's
kernel SRAM a clock buffer each, all on one net, and they reached clk_core
at 431.0 ps against 420 ps. The ECO stage now regroups such registers when
a routed tree misses the limit (4ecbdcd, flow/6_6_clock.tcl), which took
t27 to 418.9 ps. The grade's tree (414.9 ps) passes the session unchanged.

Figures are from the sign-off runs of record of t27 (4ecbdcd) and t28
(4dc6d86), build/signoff/karaka_sinc and build/signoff/karaka_sinc_g133
of each clean clone with `--record`, and from the project's own checks of
`make signoff` and `make handoff` on the same final databases.

| Target | Specification | Release 1.4 (t27) | Grade g133 (t28) | Source | State |
|---|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle | 4.00 | 4.00 at 750 ps | signoff bench | met |
| Setup, all modes | slack >= 0 at SS, TT and FF with 5% OCV, routed | +28.8 ps (SS); slack 84 of 84 | +18.3 ps (SS); 84 of 84 | signoff slack | met |
| Hold, all modes | slack >= 0 at every corner | +8.0 ps (FF) | +8.1 ps (FF) | signoff slack | met |
| Electrical, clock slew | Liberty and SDC limits, clock slew 60 ps | 19 of 19; clock slew 37.3 ps | 19 of 19; clock slew 40.9 ps | signoff electrical, clocks | met |
| DRC, LVS, routing | no violation | 0 violations, LVS and routing pass | 0 violations, LVS and routing pass | signoff drc, lvs, routing | met |
| ECO rule check | no router marker that the routed database lacks, apart from a listed known class | 0 new of 519, 16 of a known class | 0 new of 551, 5 of a known class | flow/6_6_eco.tcl | met |
| Frozen slot | release 1.1's pins, pin order and outline | 3 of 3 | 3 of 3 | signoff frozen | met |
| Equivalence | final netlist equal to the synthesis | 6 of 6 | 6 of 6 | signoff equiv | met |
| Crossings | every crossing listed with its scheme | 18 of 18 | 18 of 18 | signoff crossings | met |
| Bench, coverage, mutants, gate-level runs | 19 of 19, 90%, 85% and 70%, every run | 19 of 19; 99.8% lines, 98.6% branches and 93.3% and 90.0% of mutants by the design's own bench alone; 24 of 24 | the same | signoff bench, coverage, mutants, gatesim | met |
| Insertion, skew | 420 ps clk_core, 350 ps clk_ras, 80 ps skew | 418.9 ps (func_bi), 415.0 ps (func_sb), skew 64.7 ps; clk_ras 187.1 ps, 14.2 ps | 414.9 ps (func_bi), 413.0 ps (func_sb), skew 63.4 ps; clk_ras 185.2 ps, 12.9 ps | scripts/check_clock_tree.tcl | met |
| Switch pulses | no clk_core pulse under 400 ps (360 ps for the grade) at SS and FF | 402.0 ps at SS, 407.0 ps at FF, 16 switches each, 0 mismatches | 364.0 ps at SS, 369.0 ps at FF, 16 switches each, 0 mismatches | make handoff (scripts/switch_sim) | met |
| Static IR drop, power | 3% per rail at SS in func_bi | 1.06% (6.7 mV) at 83.8 mW | 1.18% (7.5 mV) at 88.2 mW | signoff ir, power | met |
| Scan | full scan; every chain shifts at 100 MHz | 16 chains, 6,536 flops, longest 442; shift simulation passed; 31 functional flops off the chains (30 STATUS and snapshot flops in clk_cfg, out_valid's flop in clk_ras), which have an asynchronous clear | 16 chains, 6,536 flops; shift simulation passed; the same 31 functional flops off the chains | build/flow/scan_chains.txt, scripts/scan_shift_sim.sh, check_scan_chains.tcl | missed: scan is not full; the chains shift (restored in release 1.5) |
| Utilization | 53% at the start | 51.4% placed, 53.1% final (48,393 cells) | 51.4% placed, 53.0% final (48,431 cells) | scripts/check_floorplan.tcl, signoff | missed at the final database on both (utilization in signoff/pending) |
| Hand-off set | routed database, GDS, views, SDC per mode, pin order, switch simulation | 16 files consistent, pins equal to doc/pin_order.rst | 16 files consistent, pins equal to doc/pin_order.rst | make handoff, scripts/check_views.py | met |
| RTL against the final netlist | every register equal | 224 of 6,782 registers differ | 224 of 6,782 registers differ | signoff rtl | open (tool item); equiv passes |

## Release 1.3

Release 1.3 is commit d3ab8cf. Its RTL changes sinc_clock_switch and the
select register's settle count in sinc_registers (73bae35). `make signoff`
in a clean clone of it builds releases 1.0 and 1.1 from their own commits
(as `make v1.1` does, checked by hash), synthesizes the new RTL, patches
the switch and select register cone into release 1.1's final database
(flow/8_1_patch.tcl) and runs two ECO rounds (8_2_eco, 8_3_eco) that fail
on any new rule check marker. t26 ran the ECO at eight threads, and
eco/v1.3.sha256 holds the sums of its final DEF, netlist and GDS. No second
build has matched them yet. The grade built from the same commit
(`make GRADE=g133 signoff`, t25) is release 1.3's speed grade.

| Target | Specification | Release 1.3 (t26) | Source | State |
|---|---|---|---|---|
| Setup, all modes | slack >= 0 at SS, TT and FF | +28.1 ps (func_bi at SS) | signoff slack | met |
| Hold, all modes | slack >= 0 | +4.9 ps (FF) | signoff slack | met |
| Clock slew | 60 ps | 30.5 ps at TT | signoff clocks | met |
| DRC, LVS, routing | no violation | passed | signoff drc, lvs, routing | met |
| ECO rule check | no marker that release 1.1's database lacks, apart from a listed known class | 0 new in both rounds (6 of a known class after 8_2_eco, 0 after 8_3_eco) | flow/6_6_eco.tcl | met |
| Frozen layout | release 1.1's pins, pin order, outline, placement and clock tree, except the patch's list | 6 of 6 (197 names excepted) | signoff frozen | met |
| Equivalence | final netlist equal to the new synthesis | 6 of 6 | signoff equiv | met |
| Insertion, skew | 420 ps clk_core, 350 ps clk_ras, 80 ps skew | 397.1 ps (func_bi), 395.7 ps (func_sb), 184.0 ps, 60.8 ps | scripts/check_clock_tree.tcl | met |
| Switch pulses | no clk_core pulse under 400 ps at SS and FF, with the release 1.3 cases | 405.0 ps at SS, 409.0 ps at FF | scripts/switch_sim/run.sh | met |
| Bench, coverage, mutants, gate-level runs | 19 of 19, 90%, 85% and 70%, 24 of 24 | passed | signoff bench, coverage, mutants, gatesim | met |
| Crossings | every crossing listed | 18 of 18 | signoff crossings | met |
| Static IR drop | 3% | 1.01% (6.4 mV) at 83.7 mW | signoff ir | met |
| Forwarded clock | within 30 ps of the register mean | -16.1 ps | scripts/check_forwarded_clock.tcl | met |
| RTL against the final netlist | every register equal | 224 of 6,768 registers differ | signoff rtl | open (tool item); equiv passes |
| Hand-off set | as release 1.1 | 16 files consistent, pins equal to doc/pin_order.rst | make handoff | met |

## Release 1.1

Release 1.1 is commit b3fc5b2 (tag v1.1), which holds its run of record.
Its RTL changes only sinc_clock_switch (e70c86e). The flow builds release
1.0's final database from its own commit, checks it by hash, synthesizes
the new RTL, patches the switch's cone into that database with every other
cell keeping its name and place (flow/8_1_patch.tcl), and runs two ECO
rounds of repair and incremental routing (8_2_eco, 8_3_eco) that fail on
any rule check marker that release 1.0's database lacks. [frozen] in
signoff/karaka_sinc.toml holds pins, pin order, outline, placement and
clock tree to release 1.0's, except the changes that the patch lists.

## Release 1.0

Release 1.0 is the commit tagged v1.0. Its RTL, constraints, flow and
sign-off configuration are those that built t15 (RTL of 35e9dbd, flow
unchanged since 757fd34 apart from the fault script of 0c4b18a), so a
clean clone of it rebuilds t15 with `make signoff`. The release run on t15
(runs/t15_release.rst) ends SIGNOFF FAIL on the register comparison
alone, the tool item, which a release does not excuse.

## Speed grade g133

The grade runs clk_bi and clk_ras at 750 ps (1.333 GHz) with release 1.5's
RTL and release 1.1's ports, outline, pins and pin order.
`make GRADE=g133` builds it in build/g133 from synthesis on, and
signoff/karaka_sinc_g133.toml signs it off. Its clk_core pulse figure is
360 ps, 48% of the shorter source period, beside the requirements' 400 ps,
which is 48% of 833 ps and cannot be held with 375 ps source phases
(doc/plan.rst, Speed grade g133).

![Routed layout of t25 (grade g133 with the token switch), M2 to M7](runs/t25_routed.png)

Release 1.5's grade is run t31, whose figures are in the table under
Release 1.5. The figures below are from t25, the grade's run of record on
release 1.3's RTL
(runs/t25_g133_leaves.rst): sign-off's report
(build/signoff/karaka_sinc_g133 of a clean clone, `--record`) and the own
checks of the same `make GRADE=g133 signoff` on the final database.
Release 1.2's figures (t20) are in runs/t20_g133.rst.

| Target | Specification | Grade g133 (t25) | Source | State |
|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle at 750 ps on clk_bi and clk_ras | 4.00 | signoff bench | met |
| Setup | slack >= 0 at SS, TT and FF | +21.7 ps (output path at SS, both rate modes) | signoff slack | met |
| Hold | slack >= 0 | +8.0 ps (FF) | signoff slack | met |
| Clock slew | 60 ps | 39.2 ps at worst, at TT, at a switch flop | signoff clocks | met |
| DRC, LVS | no violation | passed | signoff drc, lvs | met |
| ECO rule check | no router marker that the routed database lacks, apart from a listed known class | 0 new of 635 (routed database 639) | flow/6_6_eco.tcl | met |
| Frozen slot | release 1.1's pins, pin order and outline | 3 of 3 | signoff frozen | met |
| Insertion, skew | 420 ps clk_core, 350 ps clk_ras, 80 ps skew | 390.7 ps (func_bi), 389.9 ps (func_sb), 186.6 ps, 63.0 ps | scripts/check_clock_tree.tcl | met |
| Duty distortion | 15 ps by the edge trace before routing | 10.7 ps (func_bi), 11.0 ps (func_sb) | make edge-trace | met |
| Switch pulses | 360 ps at SS and FF, with the release 1.3 cases | 363.0 ps at SS, 369.0 ps at FF | make switch-sim | met |
| SLVT share | at most 28% | 0.6% | scripts/check_vt_share.tcl | met |
| Static IR drop | 3% | 1.12% (7.1 mV) at 88.0 mW | signoff ir | met |
| Forwarded clock | within 30 ps of the register mean | -12.9 ps | scripts/check_forwarded_clock.tcl | met |
| Bench | 19 of 19 | 19 of 19 | signoff bench | met |
| Coverage, mutants | 90%, 85% and 70% | passed | signoff coverage, mutants | met |
| Gate-level runs | 24 of 24 | 24 of 24 | signoff gatesim | met |
| RTL against the final netlist | every register equal | 224 of 6,768 registers differ | signoff rtl | open (tool item); equiv passes |
| Hand-off set | as release 1.1 | 16 files consistent, switch simulation PASS at SS and FF | make handoff | met |

## Targets and results of releases 1.0 to 1.2

Figures of release 1.1 are from t18, those of the grade g133 (release
1.2) from t20, and those of release 1.0 from t15:
sign-off's report for the checks it makes, and the project's own scripts
on the same final database.
The State column is release 1.1's. The grade's states are in the table
under Speed grade g133.

| Target | Specification | Release 1.1 (t18) | Grade g133, release 1.2 (t20) | Release 1.0 (t15) | Source | State |
|---|---|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle | 4.00 | 4.00 at 750 ps | 4.00 | signoff bench, run workload | met |
| Setup, all modes | slack >= 0 at SS, TT and FF with 5% OCV, routed | +35.4 ps worst (func_bi at SS) | +21.0 ps worst (func_bi and func_sb at SS) | +35.6 ps | signoff slack | met |
| Hold, all modes | slack >= 0 at every corner | +7.2 ps worst (FF, every mode) | +7.4 ps worst (FF) | +7.7 ps | signoff slack | met |
| Electrical | Liberty and SDC slew, a buffer at each port | passes; clock slew 55.1 ps at worst, at a new switch flop (limit 60 ps) | passes; clock slew 37.5 ps at worst | passes; 36.8 ps | signoff electrical, clocks | met |
| DRC | no violation | 0 on the deck's 258 rules | 0 | 0 | signoff drc | met |
| Routing, LVS | no violation | clean, LVS passed | clean, LVS passed | clean | signoff routing, lvs | met |
| ECO rule check | no marker that release 1.0's database lacks | 0 new of 654, both rounds | 0 new of 637 (routed database 640) | not applicable | flow/6_6_eco.tcl | met |
| Frozen layout | release 1.0's pins, pin order, outline, placement and clock tree, except the patch's changes | 0 changes outside except; 232 cells added, 156 removed, 0 resized, 0 moved, 653 nets rerouted | release 1.1's pins, pin order and outline: 3 of 3 | not applicable | signoff frozen | met |
| Crossings | every crossing listed with its scheme | 1,278 crossings, all listed | 1,278 crossings, all listed | 1,267 | signoff crossings | met |
| RTL against the final netlist | every register equal | 224 of 6,727 registers differ | 224 of 6,727 registers differ | 224 of 6,716; passes with every SI looped back (make rtl-looped) | signoff rtl | open (tool item); equiv and gatesim pass |
| Placed instances | about 50,000, TAPS 6 to 10 | 47,404 | 48,031 | 47,328 | signoff placement | met |
| Die area | at most 36,187 um2 | 36,186 um2 (239.328 by 151.200 um) | the same | the same | signoff placement, goals | met |
| Utilization | 53% at the start | 52.9% routed, without fill | 52.9% routed, without fill | 52.8% | scripts/check_floorplan.tcl, signoff | met |
| Clock skew | 80 ps per domain, both rate modes | clk_core 60.8 ps in both, clk_ras 12.1 ps, clk_cfg 25.7 ps | clk_core 66.6 ps in both, clk_ras 11.3 ps, clk_cfg 24.2 ps | 60.8, 13.0, 25.8 ps | scripts/check_clock_tree.tcl | met |
| Insertion delay | 420 ps clk_core, 350 ps clk_ras | clk_core 398.5 ps (func_bi), 396.4 ps (func_sb), clk_ras 183.8 ps at SS | clk_core 416.2 ps (func_bi), 413.8 ps (func_sb), clk_ras 184.6 ps at SS | 400.2, 399.2, 184.3 ps | scripts/check_clock_tree.tcl | met |
| Forwarded clock | in_clk from its own buffer, near the register mean | -17.0 ps from the mean clk_core arrival at SS, both rate modes | -15.8 ps, both rate modes | -17.6 ps | scripts/check_forwarded_clock.tcl | met |
| SLVT share | at most 28% | 0% | 0.81% | 0% | scripts/check_vt_share.tcl | met |
| Static IR drop | 3% per rail at SS, func_bi | 1.00% on VSS (6.3 mV), 0.58% on VDD, at 83.6 mW | 1.27% (8.0 mV) at 88.0 mW | the same | signoff ir, power | met |
| Switch pulses | no clk_core pulse under 400 ps, output matches the model | 404 ps low at SS and 410 ps at FF, high 416 ps or more; model matched | 361.0 ps low at SS and 366.0 ps at FF, against the grade's 360 ps | 404 and 411 ps | make switch-sim | met |
| Stopped sources | no short pulse when a source stops high or low and restarts | stopped_high by SWITCH and by reset, restart_after_wanting and a reset in the high phase pass at SS and FF (404 and 410 ps); bench list 19 of 19 | the same cases pass at SS and FF (361.0 and 366.0 ps); switch_release a listed bench assumption at 750 ps | operating limits | make switch-sim, signoff bench | met, one restart window stated in doc/integration.rst |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | not measured, blocked by switch_release | 99.8%, 98.7% | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | not drawn, blocked by switch_release | 93% and 100% | signoff mutants | met |
| Gate-level runs | every bench run from random starts | 24 of 24 on the synthesized and final netlists | 22 of 24, switch_release on both netlists | 24 of 24 | signoff gatesim | met |
| Scan | every chain shifts at 100 MHz | 16 chains, 6,555 flops, longest 441; the 47 new switch flops are off the chains | 16 chains, 6,555 flops, longest 441 | the same chains | scripts/scan_shift_sim.sh, check_scan_chains.tcl | met |
| Hand-off set | routed database, GDS, views, SDC per mode, south-edge pin order, switch simulation | 16 files consistent on t18, pins equal to doc/pin_order.rst, switch simulation PASS at SS and FF | 16 files consistent on t20, pins equal to doc/pin_order.rst, switch simulation PASS at SS and FF | 16 files on t15 | make handoff, scripts/check_views.py | met |

## Status

Release 1.5 is not signed off. The sign-off runs of record of t30 and
t31 end SIGNOFF OPEN with 27 checks passed and only the rtl tool item
open. No release run (`--release`, with the planted faults) was made on
t30 or t31. The last ones, on t27 and t28 at e2be3f3, ended SIGNOFF FAIL
on rtl and on the floorplan fault, which could not be judged while the
floorplan check fails on utilization. Every own check passes
on both levels but the floorplan check on the final database, which
fails on utilization, as on release 1.4.

Open for release 1.5:

- karaka_sinc:rtl and karaka_sinc_g133:rtl, the tool item in
  signoff/pending: the register comparison reads the SI pins with scan_en
  at 0 and fails on every routed netlist since release 1.0 (224 of 6,785
  registers differ on t30 and on t31).
  In its place equiv proves the final netlist equal to the synthesized
  one, and scripts/check_scan_chains.tcl holds every SE to scan_en.
- utilization in signoff/pending: the final databases hold 53.1% of the
  core on t30 and t31 against the starting utilization of 53%, which
  scripts/check_floorplan.tcl holds as a ceiling. Placement is at 51.4%
  on both, and the tree and repair stages bring them to that figure. The outline
  is release 1.1's frozen slot.
- Release fault floorplan_pins_swapped cannot be judged while the
  floorplan check fails on utilization.
- flow/6_6_clock.tcl repeats the grouping by place of flow/clock_leaves.tcl
  (`duplicates`). Moving it into a shared procedure changes an input of
  the tree stage of both builds, so it waits for the next layout.
- One restart window of the clock switch remains a limit of use, which no
  switch can close (doc/integration.rst, Switching the core clock).
- Mutants: three survive in the sign-off runs of record of both levels
  (96.7% of all and 90.0% of control mutants killed with the extra
  benches, 93.3% and 90.0% by the locked bench alone): the STOP pulse's
  running gate and the segment reset bit, argued in doc/plan.rst, Verification, and the lost_held load
  condition inverted in sinc_output_buffer, argued there as equal in a
  zero-delay simulation. No test kills them.
- in_ready is still gated by the core reset's synchronizer output
  (doc/plan.rst, design review E5), as documented.
- `make bench-released-taps6` cannot pass: the twelve runs of the locked
  bench carry TAPS-10 cases.
- The RTL clears out_valid on the first clk_ras edge after rst_core_n in
  a zero-delay simulation, where the documents allow the second.
- The router's own rule check marks 500 to 650 places on the routed
  databases (626 on t30, 539 on t31), which sign-off's drc deck passes, so
  the ECO holds only to "no new marker" (doc/plan.rst, Implementation).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `karaka_sinc` |
| tb/ | self-checking top-level testbench (twelve runs in the list, and the runs of the open faults outside it), the grade's bench top, and the scan enable bench |
| model/ | bit-exact reference model, its self-test and the case generator |
| tests/cases/ | generated test cases (record, kernel, configuration, expected groups) |
| constraints/ | one SDC per mode (func_bi, func_sb, scan_shift) and the shared parts; constraints/g133 holds the speed grade's SDCs, which set the shared parts' periods and bounds |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| floorplan/ | south-edge and west-edge pin order, and release 1.1's slot (die, rows, tracks, pins and SRAMs) as a generated DEF with its sum, the grade's [frozen] start |
| scripts/ | own checks: floorplan, scan chains and shift, clock trees, SLVT share, four-state, switch simulation, views |
| signoff/ | sign-off configurations of release 1.1 (karaka_sinc) and the grade (karaka_sinc_g133), locked limits, open items (pending) |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, review, integration notes and the generated pin table |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the ECO stage's marker gate test (`make eco-markers-test`), the
reset fanout check and its test (`make reset-fanout-test`, `make
reset-fanout`), the clock switch proof at CI depth (`make proof-ci`, which
leaves out the P5 covers), then
`signoff run signoff/karaka_sinc.toml --only lock,design,bench,coverage,mutants`
(coverage and mutants include the extra benches, among them the seven reset
runs) and the grade's `--only lock,design,bench`, then for both levels the
flow through placement (`make place`, which stops on an
unconstrained endpoint, an SDC command that matches nothing, an illegal
macro or an unconnected supply), `signoff run --early` on the placed
database, and the floorplan and scan rule check (`make place-check`),
which fails on any plain flop outside the scan exclusions.
On a clean clone of 3b3ffbf with an empty HOME, .ci/run passed in 38
minutes, the proof included, beside the layouts of two other clones.

Every flow target builds the block in build/flow from synthesis on, or
with `GRADE=g133` (or the prefix `g133-`, as in `make g133-layout`) the
grade in build/g133: synthesis at 750 ps, the SDCs of constraints/g133,
SLVT for repair, scan flop sizing and the INVx3 root. Both are held to
release 1.1's slot (pins, pin order and outline) by [frozen]. Other
targets:

| Target | Result |
|---|---|
| `make synth` | build/flow/1_synth.v and a cell report |
| `make place` | build/flow/5_place.odb and a timing report per mode |
| `make place-check` | floorplan, pin and scan rules on the placed database, among them no functional flop off the chains |
| `make picture` | PNG of the placed layout |
| `make global-route` | scan stitching, clock trees, repair in the three modes, global route |
| `make route` | detailed route, after the route gate (no overflow, setup within 20 ps) |
| `make eco` | on the extracted routed database: late distant registers regrouped if clk_core misses its insertion limit, then hold, setup and electrical misses repaired in every mode, changed nets routed again, rule check against the routed database's |
| `make layout` | final database with fill, GDS with its via check, reports per mode and corner |
| `make picture-routed` | PNG of the routed layers from the GDS |
| `make signoff` | the layout, `signoff run` and every own check on the final database |
| `make views` | GDS, LEF, netlists, SPEF, Liberty per mode and corner, SDC per mode, and their cross-check |
| `make switch-sim` | clock switch simulation on a database with its delays, at SS and FF |
| `make handoff` | build/<run>/handoff: the routed database, the views, the pin table and the switch simulation's logs, checked as one set |
| `make pin-order` | doc/pin_order.rst from the final database |
| `make v1.0` | release 1.0 from a worktree of its commit, checked against eco/v1.0.sha256 |
| `make v1.1` | release 1.1 from a worktree of its commit, on `make v1.0`'s folder, checked against eco/v1.1.sha256 |
| `make v1.2` | release 1.2 (the grade) from a worktree of its commit at eight threads, checked against eco/v1.2.sha256 |
| `make bench-new` | the seven reset runs at TAPS 10 and 6 and at 833 and 750 ps, built with Verilator in build/tb |
| `make reset-fanout`, `make reset-fanout-test` | the structural check that every flop a reset synchronizer output reaches is cleared by it, and its bad and good cases |
| `make proof`, `make proof-ci`, `make proof-v1.1` | the clock switch proof on rtl/ at full and CI depth, and on release 1.1's switch (fails, as it must); P5 is proven by k-induction to a deadline of 24 source edges (runs/switch_proof.rst) |
| `make slot-def`, `make slot-check` | the grade's [frozen] start from `make v1.1`'s final database, and its check against the committed sum |
| `make sdc-as-read` | release 1.1's constraints as read from its commit and from this tree, equal in every mode, and the grade's periods and bounds (release 1.3 removed the clk_sb to clk_core crossing, so the comparison with release 1.1 now differs there and has not been run again) |
| `make check-shift` | proof of the scan_shift timing exceptions against the chains |
| `make cases` | regenerates tests/cases from the model |
| `make model-test` | the model's self-test |

A full build from a clean checkout took 49 minutes on ten threads up to
the routed database on t15, 24 of them in detailed routing. The ECO stage
took 26 minutes (19 in its detailed route), and its rule checks need up to
30 GB. `make signoff` then took another 35 minutes for the final database,
GDS, reports, `signoff run` (11 minutes) and the own checks.

Each stage saves its database and reruns only when the content of its
inputs changes. `build/` is not committed; it can be a link to a cache
folder.

## Tools

- `signoff` (the installed sign-off command, version 1.6d), which judges
  every check; only SIGNOFF PASS is signed off
- Yosys 0.69 with read_slang, OpenROAD, OpenSTA
- Verilator 5.046 and Icarus Verilog 13
- SymbiYosys with Yosys's abc (the clock switch proof)
- KLayout 0.30 (GDS streaming and pictures)
- Python 3.11 (model and case generator; standard library only)
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`,
  used where it lies
