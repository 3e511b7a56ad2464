# karaka-sinc

karaka_sinc is the sin(x)/x display reconstructor of one channel of an
oscilloscope acquisition ASIC. It stores the display window that the window
selector hands over in four record banks and interpolates it by an integer
factor from 2 to 32 with a 64-phase, 10-tap kernel in four lanes, so that
four points leave for the waveform rasterizer in every core cycle. It is one
flat block in ASAP7 with eight 256x128 SRAMs, clocked at 1.2 GHz from the
band-interleaved synthesizer or 1.0 GHz from the single-band one, through a
glitch-free switch inside the block.

![Placed layout](runs/placement.png)

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, and the plan review with the test that covers each
finding is doc/design_review.rst.

## Targets and results

Figures from commit 79cd3a8 (RTL unchanged since 2c4b9b4) at TAPS = 10.
Placement figures are from run t10_scan_resets (runs/): SS corner, 5%
derate, 25 ps setup uncertainty, ideal clocks and estimated wires, so they
are not sign-off figures. Function figures are from
`signoff run --only lock,design,bench,coverage,mutants` on the same RTL.

| Target | Specification | Result | Source | State |
|---|---|---|---|---|
| Throughput | at least 3.99 points per core cycle | 4.00 | bench run workload | met (RTL) |
| Setup, func_bi (clk_core 833 ps) | slack >= 0 at SS with OCV, routed | +1.8 ps placed | t10_scan_resets | open: not routed |
| Setup, func_sb (clk_core 1000 ps) | slack >= 0 at SS with OCV, routed | +167.1 ps placed | t10_scan_resets | open: not routed |
| Setup, scan_shift (10 ns) | slack >= 0 | +1,494.7 ps placed | t10_scan_resets | open: not routed |
| Hold, every mode | slack >= 0 at FF, 8 ps uncertainty | -14.0 ps placed, before repair | t10_scan_resets | open: no hold repair yet |
| Placed instances | about 50,000, TAPS 6 to 10 | 47,628 at TAPS = 10 | t10_scan_resets, runs/taps.rst | met |
| Starting utilization | 53% | 51% after placement | t10_scan_resets | met |
| Port budgets, uncertainty, derates | limits file | sdc and constrained pass | signoff --early, t10_scan_resets | met before routing |
| Clock skew | 80 ps per domain, both rate modes | clk_core 101.8 ps, clk_ras 4.6 ps, clk_cfg 21.7 ps at SS on global routes | runs/t10_layout.rst | missed for clk_core |
| Insertion delay | 420 ps clk_core, 350 ps clk_ras | clk_core 465 to 567 ps, clk_ras 230 to 235 ps at SS on global routes | runs/t10_layout.rst | missed for clk_core |
| SLVT share | at most 28% | 0% (no SLVT in the netlist) | t10_scan_resets | open until routed |
| Static IR drop | 3% per rail at SS, func_bi | not measured | | open: not routed |
| Switch pulses | no clk_core pulse under 400 ps | none under 48% of 833 ps in RTL runs | bench run switch | open: routed netlist not simulated |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | signoff coverage | met |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 19 of 20 | signoff mutants | met |
| DRC, LVS, routing | no violation | not run | | open: not routed |

## Status

The block is **not signed off**. The RTL, the testbench and the flow up to
placement are in place, and CI holds them (`make ci`). The first full pass
has reached global routing (runs/t10_layout.rst): 16 scan chains stitched
by location and flushed by the scan shift simulation, one clock tree per
domain, repair in all three modes, and a global route without overflow
with func_bi at -12.2 ps and func_sb at +103.0 ps on global-route
parasitics. clk_core misses its insertion and skew targets. Detailed
routing was started and had not converged (19,305 violations after its
first pass, mostly on M2 and M3), so there is no routed database, GDS or
whole `signoff run` yet. signoff/pending lists every open check with its
figure and reason; `make signoff` runs the whole set once a layout exists.

The second review's cases C1 to C5 are fixed in the specification, the RTL
and the bench (doc/design_review.rst). Known weaknesses are listed in
doc/plan.rst (the switch cannot recover from a source that stops high) and
the mutants that survive are listed under Verification there.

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
| scripts/ | the floorplan and scan rule check |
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
| `make cases` | regenerates tests/cases from the model |
| `make model-test` | the model's self-test |

Each stage saves its database and reruns only when the content of its
inputs changes. `build/` is not committed; it can be a link to a cache
folder.

## Tools

- `signoff` (the installed sign-off command, version 1.6d), which judges
  every check; only SIGNOFF PASS is signed off
- Yosys 0.69 with read_slang, OpenROAD, OpenSTA
- Verilator 5.046 and Icarus Verilog 13
- KLayout 0.30 (layout picture)
- Python 3.11 (model and case generator; standard library only)
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`,
  used where it lies
