# karaka-sinc

karaka_sinc is the sin(x)/x display reconstructor of one channel of an
oscilloscope acquisition ASIC. It stores the display window that the window
selector hands over in four record banks and interpolates it by an integer
factor from 2 to 32 with a 64-phase, 10-tap kernel in four lanes, so that
four points leave for the waveform rasterizer in every core cycle. It is one
flat block in ASAP7 with eight 256x128 SRAMs, clocked at 1.2 GHz from the
band-interleaved synthesizer or 1.0 GHz from the single-band one, through a
glitch-free switch inside the block.

![Routed layout of run t15, M2 to M7](runs/routed.png)

The block is **not signed off**. Release 1.0 (commit 56bcd51, run t15)
ends SIGNOFF OPEN on the register comparison alone. Release 1.1, the
clock switch fixed for stopped source clocks and patched into release
1.0's layout by a functional ECO, is in progress and not released: its
first run (t16, runs/t16_route.rst) ends SIGNOFF FAIL on frozen and
electrical, both mended in the flow afterwards, and the clean-clone run
t17 (runs/t17_clean_clone.rst) stopped at the ECO's rule check on the
markers of switch_eco_markers. The layout picture is still t15's.

## Releases

| Release | Commit | Run of record | What changed |
|---|---|---|---|
| 1.0 | 56bcd51 | t15 | first release; two faults of the clock switch with stopped sources left as operating limits |
| 1.1 | not released | t16 (incomplete) | clock switch with request and acknowledge, stop detection and a hold of a stopped side, patched into 1.0's database by `make patch` and the ECO stages; one restart window stated in doc/integration.rst |

Release 1.0 is rebuilt with `make v1.0`: a worktree of 56bcd51 in
build/v1.0/src, built with that commit's own Makefile at ten threads into
build/v1.0/flow, and held to the sums of eco/v1.0.sha256 (final DEF,
netlist, and GDS with its dates cleared). This session's build matched
t15 to the byte.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the plan review with the test that covers each
finding is doc/design_review.rst, and the hand-off set, pin order, clocks,
resets, test and power for the chip team are in doc/integration.rst.

## Run of record

| Run | Build | RTL | Flow | Sign-off run | Verdict |
|---|---|---|---|---|---|
| t15 | build/flow of a clean clone, ten threads | 35e9dbd | 35e9dbd up to detailed routing, 757fd34 from the ECO stage on | build/signoff/karaka_sinc, `--record` | SIGNOFF OPEN, 27 checks passed, open rtl |

t15 was built by `make route` in an empty build folder, and the clone was
then brought to 757fd34, which changes no input of those stages, for
`make signoff THREADS=10 SIGNOFF_ARGS=--record` (ECO, final database, GDS,
reports, sign-off and every own check). runs/t15_route.rst is its record,
runs/signoff.csv holds its recorded figures (commit e6296fe), and the
release run on the same build is in runs/t15_release.rst.

## Release 1.0

Release 1.0 is the commit tagged v1.0. Its RTL, constraints, flow and
sign-off configuration are those that built t15 (RTL of 35e9dbd, flow
unchanged since 757fd34 apart from the fault script of 0c4b18a), so a
clean clone rebuilds t15 with `make signoff`. The release run on t15
(runs/t15_release.rst) ends SIGNOFF FAIL on the register comparison
alone, the tool item, which a release does not excuse. The block is not
signed off.

## Targets and results

All figures are from t15: sign-off's report for the checks it makes, and
the project's own scripts on the same final database.

| Target | Specification | Result | Source | State |
|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle | 4.00 | signoff bench, run workload | met |
| Setup, all modes | slack >= 0 at SS, TT and FF with 5% OCV, routed | +35.6 ps worst (func_bi at SS) | signoff slack | met |
| Hold, all modes | slack >= 0 at every corner | +7.7 ps worst (FF, every mode) | signoff slack | met |
| Electrical | Liberty and SDC slew, a buffer at each port | passes, clock slew 36.8 ps at worst (limit 60 ps) | signoff electrical, clocks | met |
| DRC | no violation | 0 on the deck's 258 rules | signoff drc | met |
| Routing, LVS | no violation | clean, LVS passed | signoff routing, lvs | met |
| Crossings | every crossing listed with its scheme | 1,267 crossings, all listed | signoff crossings | met |
| RTL against the final netlist | every register equal | 224 of 6,716 registers differ; passes with every SI looped back (make rtl-looped, 6 of 6) | signoff rtl | open (tool item); equiv and gatesim pass |
| Placed instances | about 50,000, TAPS 6 to 10 | 47,328 | signoff placement | met |
| Die area | at most 36,187 um2 | 36,186 um2 (239.328 by 151.200 um) | signoff placement, goals | met |
| Utilization | 53% at the start | 52.8% routed, without fill | scripts/check_floorplan.tcl, signoff | met |
| Clock skew | 80 ps per domain, both rate modes | clk_core 60.8 ps, clk_ras 13.0 ps, clk_cfg 25.8 ps | scripts/check_clock_tree.tcl | met |
| Insertion delay | 420 ps clk_core, 350 ps clk_ras | clk_core 400.2 ps (func_bi), 399.2 ps (func_sb), clk_ras 184.3 ps at SS | scripts/check_clock_tree.tcl | met |
| Forwarded clock | in_clk from its own buffer, near the register mean | -17.6 ps from the mean clk_core arrival at SS | scripts/check_forwarded_clock.tcl | met |
| SLVT share | at most 28% | 0% | scripts/check_vt_share.tcl | met |
| Static IR drop | 3% per rail at SS, func_bi | 1.00% on VSS (6.3 mV), 0.58% on VDD, at 83.6 mW | signoff ir, power | met |
| Switch pulses | no clk_core pulse under 400 ps, output matches the model | 404 ps low at SS and 411 ps at FF, high pulses 415 ps or more; model matched | make switch-sim | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 93% and 100% | signoff mutants | met |
| Gate-level runs | every bench run from random starts | 24 of 24 on the synthesized and final netlists | signoff gatesim | met |
| Scan | every chain shifts at 100 MHz | 16 chains, 6,555 flops, longest 441 | scripts/scan_shift_sim.sh, check_scan_chains.tcl | met |
| Hand-off set | routed database, GDS, views, SDC per mode, south-edge pin order, switch simulation | 16 files consistent on t15, pins equal to doc/pin_order.rst | make handoff, scripts/check_views.py | met |

## Status

The targets table above gives release 1.0 (t15). On t16 the timing,
routing, drc, lvs, ir, power, equiv, crossings, gatesim, bench, coverage
and mutant checks pass, setup is +35.6 ps and hold +7.7 ps as on t15, and
the switch simulation with stopped sources passes at SS and FF (404 ps and
410 ps at the clock pins). t17, a clean clone at ten threads, rebuilt
release 1.0 to its three sums and repeated t16's patch and ECO repairs
exactly, then failed the ECO stage's rule check on the same four markers.
Open:

- switch_eco_markers in signoff/pending: the ECO route leaves four markers
  on one M3 jog of u_switch.ack_sb at its driver's cell edge (t16 and t17),
  and the stage fails on them, so a clean clone does not yet reach a final
  database. A trial with every new cell padded by one site gave 12 new
  markers on M3 near clkbuf_sb_switch and was taken out
  (runs/t17_clean_clone.rst).
- frozen (one reused inverter, now listed) and electrical (60 reset pins of
  the new switch, repaired by the second ECO round 8_3_eco) need the final
  database and sign-off run again.
- The four-state run's RTL compile (missing models of the new gate cells)
  and the shift exception proof's chain list (release 1.0's, without the
  new switch flops) are mended (3e689ce) and not yet run on an ECO
  database. On t16 the fault shift_exception_stage_on_chain was caught only
  because the clean database failed the proof too.
- karaka_sinc:rtl, the tool item, not tried again on release 1.1.
- Mutants: 27 of 30 and 18 of 20; five survivors, three without a better
  test yet (doc/plan.rst, Verification).
- No run of record of release 1.1 from a clean clone, and neither the
  release run nor `make handoff` on release 1.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `karaka_sinc` |
| tb/ | self-checking top-level testbench (twelve runs in the list, and the runs of the open faults outside it) |
| model/ | bit-exact reference model, its self-test and the case generator |
| tests/cases/ | generated test cases (record, kernel, configuration, expected groups) |
| constraints/ | one SDC per mode (func_bi, func_sb, scan_shift) and the shared parts |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| floorplan/ | south-edge and west-edge pin order |
| scripts/ | own checks: floorplan, scan chains and shift, clock trees, SLVT share, four-state, switch simulation, views |
| signoff/ | sign-off configuration, locked limits, open items (pending) |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, review, integration notes and the generated pin table |

## Building and testing

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/karaka_sinc.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`, which stops on an unconstrained
endpoint, an SDC command that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the
floorplan and scan rule check (`make place-check`). Other targets:

| Target | Result |
|---|---|
| `make synth` | build/flow/1_synth.v and a cell report |
| `make place` | build/flow/5_place.odb and a timing report per mode |
| `make place-check` | floorplan, pin and scan rules on the placed database |
| `make picture` | PNG of the placed layout |
| `make global-route` | scan stitching, clock trees, repair in the three modes, global route |
| `make route` | detailed route, after the route gate (no overflow, setup within 20 ps) |
| `make eco` | hold, setup and electrical misses repaired on the extracted routed database in every mode, changed nets routed again, rule check against the routed database's |
| `make layout` | final database with fill, GDS with its via check, reports per mode and corner |
| `make picture-routed` | PNG of the routed layers from the GDS |
| `make signoff` | the layout, `signoff run` and every own check on the final database |
| `make views` | GDS, LEF, netlists, SPEF, Liberty per mode and corner, SDC per mode, and their cross-check |
| `make switch-sim` | clock switch simulation on a database with its delays, at SS and FF |
| `make handoff` | build/<run>/handoff: the routed database, the views, the pin table and the switch simulation's logs, checked as one set |
| `make pin-order` | doc/pin_order.rst from the final database |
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
- KLayout 0.30 (GDS streaming and pictures)
- Python 3.11 (model and case generator; standard library only)
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`,
  used where it lies
