# karaka-sinc

karaka_sinc is the sin(x)/x display reconstructor of one channel of an
oscilloscope acquisition ASIC. It stores the display window that the window
selector hands over in four record banks and interpolates it by an integer
factor from 2 to 32 with a 64-phase, 10-tap kernel in four lanes, so that
four points leave for the waveform rasterizer in every core cycle. It is one
flat block in ASAP7 with eight 256x128 SRAMs, clocked at 1.2 GHz from the
band-interleaved synthesizer or 1.0 GHz from the single-band one, through a
glitch-free switch inside the block.

![Routed layout, M2 to M7](runs/routed.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the plan review with the test that covers each
finding is doc/design_review.rst.

## Targets and results

Layout figures are from the first routed database (run t10_route in
runs/, RTL of 443a664, layout built at 957b6d5) as judged by
`signoff run --record` at commit d7a7679 (runs/signoff.csv), and by the
project's own checks on the same database. Function figures are from the
same sign-off run.

| Target | Specification | Result | Source | State |
|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle | 4.00 | signoff bench, run workload | met |
| Setup, all modes | slack >= 0 at SS, TT and FF with 5% OCV, routed | +28.1 ps worst (func_bi at SS) | signoff slack | met |
| Hold, functional modes | slack >= 0 at every corner | -15.0 ps at FF, 56 endpoints from in_data | signoff slack | missed (no ECO round) |
| Hold, scan_shift | slack >= 0 | -4.6 ps at FF (26 endpoints); output hold -90.4 ps at SS on 96 out_data ports | signoff slack | missed |
| Electrical | Liberty and SDC slew, a buffer at each port | 44 pins over 320 ps (876 ps worst); 155 ports without a buffer | signoff electrical | missed |
| DRC | no violation | 306 markers of M6.W.2 on the supply stacks | signoff drc | missed |
| Routing, LVS | no violation | clean, LVS passed | signoff routing, lvs | met |
| RTL against the final netlist | every register equal | 20 differ, 204 unmatched (merged by synthesis) | signoff rtl | missed; equiv and gatesim pass |
| Placed instances | about 50,000, TAPS 6 to 10 | 46,305 cells in the netlist at TAPS = 10 | make views | met |
| Utilization | 53% at the start | 52.9% on the routed database, without fill | scripts/check_floorplan.tcl | met |
| Clock skew | 80 ps per domain, both rate modes | clk_core 63.1 ps, clk_ras 3.8 ps, clk_cfg 15.7 ps at SS | scripts/check_clock_tree.tcl | met |
| Insertion delay | 420 ps clk_core, 350 ps clk_ras | clk_core 434.7 ps, clk_ras 202.9 ps at SS | scripts/check_clock_tree.tcl | missed for clk_core |
| SLVT share | at most 28% | 0% | scripts/check_vt_share.tcl | met |
| Static IR drop | 3% per rail at SS, func_bi | 0.49% VDD, 0.79% VSS at 84.0 mW | signoff ir, power | met |
| Switch pulses | no clk_core pulse under 400 ps, output matches the model | 374 ps at SS, 404 ps at FF; model matched | make switch-sim | missed at SS |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | passed, four survivors (doc/plan.rst) | signoff mutants | met |
| Gate-level runs | every bench run from random starts | 18 of 18 on the synthesized and final netlists | signoff gatesim | met |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | 12 files, consistent | make views | met |

## Status

The block is **not signed off**; `signoff run` ends SIGNOFF OPEN, with
every miss listed in signoff/pending. The first full pass has reached a
routed database with a GDS and the hand-off views, and signoff has judged
it in all three modes at SS, TT and FF (runs/t10_route.rst). Setup is met
everywhere, and routing, LVS, the grid, static IR, gatesim and equiv pass.
The project's scan, four-state, floorplan, SLVT and shift exception checks
pass on the routed database. Open, with their figures in signoff/pending:

- hold at the ingest inputs and in shift, for which the ECO stage
  (flow/6_6_eco.tcl) is written but redrew every net on its first trial and
  is not in the chain yet;
- 44 pins over the slew limit and 155 ports without a port buffer;
- 306 DRC markers where the M6 pads of the supply stacks take the 0.8 um
  height of the M8 straps (flow/settings.tcl now draws them 0.544 um, which
  has not been routed yet);
- the register comparison with the RTL, which synthesis's merged registers
  defeat;
- clk_core insertion 15 ps over its target, and 40 ps of duty distortion
  in the clock tree, which leaves 374 ps low pulses at SS in the switch
  simulation.

signoff's crossings check takes the 22 registers on in_clk's leaf net as
clocked by the source clock, while the timer clocks them by clk_core. That
item stands open with a 'tool:' reason, and scripts/check_forwarded_clock.tcl
stands in for it.

RTL freeze is declared at commit 443a664. Later RTL changes need a reason
from a report, a review finding or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `karaka_sinc` |
| tb/ | self-checking top-level testbench (nine runs) |
| model/ | bit-exact reference model, its self-test and the case generator |
| tests/cases/ | generated test cases (record, kernel, configuration, expected groups) |
| constraints/ | one SDC per mode (func_bi, func_sb, scan_shift) and the shared parts |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| floorplan/ | south-edge and west-edge pin order |
| scripts/ | own checks: floorplan, scan chains and shift, clock trees, SLVT share, four-state, switch simulation, views |
| signoff/ | sign-off configuration, locked limits, open items (pending) |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | specification, interface, review |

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
| `make layout` | final database with fill, GDS with its via check, reports per mode and corner |
| `make picture-routed` | PNG of the routed layers from the GDS |
| `make signoff` | the layout, `signoff run` and every own check on the final database |
| `make views` | GDS, LEF, netlists, SPEF, Liberty per mode and corner, SDC per mode, and their cross-check |
| `make switch-sim` | clock switch simulation on a database with its delays, at SS and FF |
| `make check-shift` | proof of the scan_shift timing exceptions against the chains |
| `make cases` | regenerates tests/cases from the model |
| `make model-test` | the model's self-test |

A full build from a clean checkout takes about two and a half hours on
eight threads, most of it in detailed routing (68 minutes on twelve).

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
