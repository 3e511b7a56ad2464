# karaka-sinc

karaka_sinc is the sin(x)/x display reconstructor of one channel of an
oscilloscope acquisition ASIC. It stores the display window that the window
selector hands over in four record banks and interpolates it by an integer
factor from 2 to 32 with a 64-phase, 10-tap kernel in four lanes, so that
four points leave for the waveform rasterizer in every core cycle. It is one
flat block in ASAP7 with eight 256x128 SRAMs, clocked at 1.2 GHz from the
band-interleaved synthesizer or 1.0 GHz from the single-band one, through a
glitch-free switch inside the block.

![Routed layout of run t13, M2 to M7](runs/routed.png)

The block is **not signed off**. Sign-off ends SIGNOFF OPEN on the run of
record, with the open items listed under Status, and the hand-off to chip
integration goes on from that run's routed database (doc/integration.rst).

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the plan review with the test that covers each
finding is doc/design_review.rst, and the hand-off set, pin order, clocks,
resets, test and power for the chip team are in doc/integration.rst.

## Run of record

| Run | Build folder | RTL | Layout flow | Sign-off run | Verdict |
|---|---|---|---|---|---|
| t13 | build/t13 | 443a664 | 8746a46, which 4677b0d keeps up to the final database | build/signoff/t13_final | SIGNOFF OPEN, 27 checks passed, open rtl |

t13 was built from t12's stitched database (runs/t12_route.rst). The
layout figures below are from t13 as judged by `signoff run --record`
(runs/signoff.csv, recorded in the commit that adds runs/t12_route.rst)
and by the project's own checks on the same database. The function
figures are from the same sign-off run.

## Targets and results

| Target | Specification | Result | Source | State |
|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle | 4.00 | signoff bench, run workload | met |
| Setup, all modes | slack >= 0 at SS, TT and FF with 5% OCV, routed | +29.8 ps worst (func_bi at SS) | signoff slack | met |
| Hold, all modes | slack >= 0 at every corner | +1.7 ps worst (scan_shift at FF) | signoff slack | met |
| Electrical | Liberty and SDC slew, a buffer at each port | passes, clock slew 31.8 ps at worst | signoff electrical | met |
| DRC | no violation | 0 on the deck's 77 windows | signoff drc | met |
| Routing, LVS | no violation | clean, LVS passed | signoff routing, lvs | met |
| Crossings | every crossing listed with its scheme | 1,266 crossings, all listed | signoff crossings | met |
| RTL against the final netlist | every register equal | 224 of 6,703 registers differ; passes with every SI looped back (make rtl-looped) and up to the placed database | signoff rtl | open (tool item); equiv and gatesim pass |
| Placed instances | about 50,000, TAPS 6 to 10 | 47,758 | signoff placement | met |
| Utilization | 53% at the start | 52.9% on the routed database without fill | scripts/check_floorplan.tcl, signoff | met |
| Clock skew | 80 ps per domain, both rate modes | clk_core 68.3 ps, clk_ras 10.1 ps, clk_cfg 15.8 ps | scripts/check_clock_tree.tcl | met |
| Insertion delay | 420 ps clk_core, 350 ps clk_ras | clk_core 399.8 ps (func_bi), 397.2 ps (func_sb), clk_ras 176.2 ps at SS | scripts/check_clock_tree.tcl | met |
| Forwarded clock | in_clk from its own buffer, near the register mean | -18.4 ps from the mean clk_core arrival at SS | scripts/check_forwarded_clock.tcl | met |
| SLVT share | at most 28% | 0% | scripts/check_vt_share.tcl | met |
| Static IR drop | 3% per rail at SS, func_bi | 0.86% (5.4 mV) at 83.7 mW | signoff ir, power | met |
| Switch pulses | no clk_core pulse under 400 ps, output matches the model | 388 ps at SS, 403 ps at FF; model matched | make switch-sim | missed at SS |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.6% of branches | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 95% | signoff mutants | met |
| Gate-level runs | every bench run from random starts | 18 of 18 on the synthesized and final netlists | signoff gatesim | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | 12 files, consistent, on t13 | flow/7_views.tcl, scripts/check_views.py | met |
| Hand-off set | routed database, GDS, views, SDC per mode, south-edge pin order, switch simulation | 16 files on a copy of t13, check passed | make handoff, scripts/check_views.py | met |

## Status

`signoff run` ends SIGNOFF OPEN on t13, with every miss listed in
signoff/pending. Run t13 meets setup and hold in all three modes at every
corner, the electrical limits, DRC, LVS, crossings, IR drop, utilization,
both clock tree targets and every function check, and its hand-off set
passes the view check. These are open:

- low clk_core pulses of 388 ps at SS in the switch simulation on the
  routed netlist, against 400 ps. The switch with the port's driving cell
  takes 13 ps of the clock's low pulse and the tree 16 ps more, against
  16 ps allowed in all (runs/t12_duty_trials.rst). The switch's mux and
  merge are now built from NAND2, NOR2 and inverter stages, which gave
  404 ps in the same simulation of t13 with those cells put in. No
  database has been routed with them yet (runs/t14_duty_switch.rst).
- the register comparison with the RTL, a tool item. It compares with
  scan_en at 0 but still reads the SI pins, and passes once every SI is
  tied back to its own QN. In its place equiv proves the final netlist
  equal to the synthesized one, and the comparison passes up to the
  placed database.
- t13's RTL (443a664) predates 05f651f, after which a CTRL.RATE written
  just after a core reset waits for a SWITCH. On the older RTL such a
  write gave clk_core pulses down to 3 ps in the bench, so the run of
  record for the hand-off must be built from the newer RTL.
- the ECO stage (`make eco`) is now the last stage on the routed
  database, and the final database reads it. On t13's routed database
  (run t14, runs/t14_eco.rst) it added 86 hold buffers, and signoff's
  worst hold at FF rose from +1.7 ps to +7.3 ps with setup unchanged.
  signoff's timing, routing and drc checks passed on t14, and its other
  checks and the project's own have not been run on it yet.

RTL freeze is declared at commit 443a664. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `karaka_sinc` |
| tb/ | self-checking top-level testbench (ten runs) |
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

A full build from a clean checkout takes about an hour and a half on ten
threads (t12: 80 minutes to the reports of the final database), most of it
in detailed routing (38 to 39 minutes on t12 and t13). The ECO stage adds
about 50 minutes on eight threads, 40 of them in its detailed route
(t14), and its rule checks need up to 30 GB. `make signoff` adds 35 to 45
minutes on twelve threads.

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
