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

TARGETS_TABLE

## Status

STATUS_TEXT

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
