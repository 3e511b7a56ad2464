karaka_sinc integration notes
=============================

``karaka_sinc`` goes into the chip as one hard block, a routed ASAP7 layout
of 239.328 um by 151.200 um with 47,758 placed cells and eight
``fakeram_256x128`` SRAMs, with its timing models, its constraints in the
three modes and a simulation of its clock switch on the layout. These notes
give what we expect the chip team to need to place, connect, time and test
it. What is seen at the ports and registers is specified in
doc/interface.rst, and the design in doc/plan.rst.

The figures here are from run t13 (build/t13, RTL of 443a664, layout flow
of 8746a46) and its sign-off run (build/signoff/t13_final), and each table
of results names its run. The hand-off set was built by ``make handoff`` on a copy of
t13. The block is not signed off, and the last section says what is open.

Hand-off set
------------

``make handoff`` collects the set into build/<run>/handoff/ from the final
database, checks it as a whole with scripts/check_views.py and writes
SHA256SUMS. Nothing in it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``karaka_sinc.odb``
     - Routed database with fill, the file that sign-off judged
     - flow/6_7_final.tcl
   * - ``karaka_sinc.gds``
     - Layout streamed by KLayout with the kit's cell layouts. The SRAM
       cells are empty, because the kit has no layout for them.
     - ``make gds``
   * - ``karaka_sinc.lef``
     - Abstract: outline, signal pins, VDD and VSS straps on M9, and every
       layer from M1 to M9 blocked over the block
     - flow/7_views.tcl
   * - ``karaka_sinc.v``, ``karaka_sinc_physical.v``
     - Netlist without physical cells or supply ports, and the netlist with
       every cell and VDD and VSS for LVS
     - flow/7_views.tcl
   * - ``karaka_sinc.spef``
     - Parasitics extracted with the kit's rules, which serve every corner
     - flow/7_views.tcl
   * - ``karaka_sinc_func_bi_ss.lib``, ``_func_bi_ff.lib``,
       ``_func_sb_ss.lib``, ``_func_sb_ff.lib``
     - Timing models of the two functional modes at SS (0.63 V, 100 C) and
       FF (0.77 V, 0 C)
     - flow/7_views.tcl
   * - ``karaka_sinc_func_bi.sdc``, ``_func_sb.sdc``, ``_scan_shift.sdc``
     - Constraints of each mode as the timer read them on the final
       database, every value resolved
     - flow/7_views.tcl
   * - ``karaka_sinc_pins.rst``
     - Signal pins of each edge in order, with position and metal
     - scripts/pin_order.tcl
   * - ``switch_sim_ss.log``, ``switch_sim_ff.log``
     - Clock switch simulation on the routed netlist with its delays, with
       the verdict in the last lines
     - scripts/switch_sim

The check fails when a file is missing or empty, when the views disagree
(names, directions and kinds of pins, an arc for every port that the mode's
SDC delays, a model not timed on extracted wires), when the pin table
disagrees with the LEF or with doc/pin_order.rst, and when a switch
simulation has no verdict or a group differs from the model. A failed
switch verdict passes the check only while signoff/pending lists it
(switch_routed).

Timing models
~~~~~~~~~~~~~

Each model is written by an OpenROAD process that loads one corner only.
With both corners loaded, the timer gives the fast model the slow corner's
clock latency, which hides hold misses at the top. On t13 the FF model
written that way gave out_data[0] a clock-to-output of 487.9 ps, near the
SS model's 489.8 ps, against 251.2 ps with the fast corner alone.

The models carry no driving cell on any port. write_timing_model counts a
port's driving cell into every arc from it, and the top adds its own
driver again. On t13 a BUFx4_ASAP7_75t_R on clk_ras added 2.4 ps at FF and
5.8 ps at SS to the clock-to-output of out_data[0], and the drivers on the
data inputs lowered the FF hold constraint of reg_wdata[0] from 40.2 ps to
32.9 ps.

A Liberty arc refers to a port, so the generated clocks ``clk_core`` and
``in_clk`` are removed before the model is written. The ingest ports and
``in_clk`` are then related to ``clk_bi`` in the func_bi model and to
``clk_sb`` in the func_sb model, with the switch and the core tree inside
the arcs. ``test_mode`` and ``scan_en`` are held low and have no arcs.
There is no scan_shift model, because shift is timed on the flat netlist.

All eight SRAMs have a typical timing view only, which serves both corners.
Sign-off and the SDC derate it by 10% (0.90 early, 1.10 late) against 5%
for the standard cells. The SS and FF figures of every path through an
SRAM, in the models and in sign-off, are therefore estimates, and so are
the power and IR figures below.

Constraints
~~~~~~~~~~~

Each SDC is written from the mode's own constraints, timed at SS.
Port delays count from the clock pin of the register nearest the mean
clock arrival (``-reference_pin``), so the files are read on the flat
netlist with propagated clocks. The data inputs keep the driving cell that
the port budgets assume, BUFx4_ASAP7_75t_R, and every output has a 5 fF
load. The ports that carry a clock in the mode have no driving cell, so
that a model made from these files does not count one. The SRAM derate names its cell in any
library (``*/fakeram_256x128``), because a fast corner's library can carry
another name and the timer drops a derate whose cells match nothing with
only a warning. The scan_shift file holds ``test_mode`` and ``scan_en`` at 1.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean arrival of the port's clock at the
block's registers, and the minimum delay is 0 on every port. The outside
logic gets what is left of the period.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - Ingest
     - in_valid, in_first, in_data, in_tag, and in_ready out
     - clk_core (in_clk outside)
     - 40% of the period (333.2 ps in func_bi, 400 ps in func_sb)
     - in_ready 45% (374.9 ps, 450 ps)
   * - Output
     - out_valid, out_data, out_mark, out_tag, and out_ready in
     - clk_ras
     - out_ready 333 ps
     - 375 ps
   * - Register
     - reg_req, reg_write, reg_addr, reg_wdata in, reg_ack, reg_rdata out
     - clk_cfg
     - 2000 ps
     - 2000 ps
   * - Resets, in func_bi and func_sb
     - rst_core_n, rst_ras_n, rst_cfg_n
     - none
     - 833 ps to every clear and port gate, no hold check
     -
   * - Scan, in scan_shift
     - scan_in, scan_out and every functional pin but the ingest inputs
     - scan_clk
     - 40% (4000 ps)
     - 40% (4000 ps)
   * - Scan, in func_bi and func_sb
     - scan_in, scan_out (chains 0 to 13 on clk_core, 14 on clk_cfg, 15 on
       clk_ras)
     - the chain's clock
     - 5% of its period
     - 5% of its period

Sign-off measured the mean register arrival behind each budget.

.. list-table:: Mean register arrival on t13 (build/signoff/t13_final)
   :header-rows: 1

   * - Clock
     - Mode
     - SS (ps)
     - FF (ps)
   * - clk_core
     - func_bi
     - 345.0
     - 216.4
   * - clk_core
     - func_sb
     - 342.9
     - 215.7
   * - clk_ras
     - func_bi, func_sb
     - 158.5
     - 90.9
   * - clk_cfg
     - func_bi, func_sb
     - 173.8
     - 103.3
   * - scan_clk
     - scan_shift
     - 350.9
     - 217.9

Ports and pins
--------------

Signal pins sit on the south and west edges only. South pins are on M5 and
west pins on M4, each 0.024 um wide and 0.192 um deep on a routing track.
VDD and VSS are the M9 straps. Positions count from the lower left corner
of the die. The LEF blocks every layer from M1 to M9 over the block (0 to
237.168 um by 0 to 150.674 um), so the top routes no wire across it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
     - Metal
   * - South, western third
     - core edge to 79.8 um
     - output bus: out_valid, out_ready, out_tag, out_mark, out_data
     - M5
   * - South, eastern half
     - 119.7 um to the core edge
     - ingest bus: in_clk, in_valid, in_ready, in_first, in_tag, in_data
     - M5
   * - West, below the SRAM row
     - core bottom to 65.0 um
     - clk_ras and rst_ras_n at the south end, then the other clocks and
       resets and the register port
     - M4
   * - West, beside the SRAM row
     - 65.0 um to the core top
     - test_mode, scan_en, scan_in, scan_out
     - M4
   * - Supply
     - whole core height
     - VDD (44 straps) and VSS (45 straps), 1.0 um wide
     - M9

floorplan/pins.tcl places the pins, and every bus runs from bit 0 upward,
west to east on the south edge and south to north on the west edge. The
tables below are written by scripts/pin_order.tcl from the routed database
of t13, and ``make pin-order`` writes them again from a new one.

.. include:: pin_order.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Drives
   * - clk_bi
     - clk_bi
     - 833 ps
     - converter synthesizer A
     - the clk_bi side of the switch, and clk_core in band-interleaved mode
   * - clk_sb
     - clk_sb
     - 1000 ps
     - synthesizer B, asynchronous to clk_bi
     - the clk_sb side of the switch, and clk_core in single-band mode
   * - clk_core
     - made inside (u_switch.u_merge/Y)
     - 833 or 1000 ps
     - the switch
     - the datapath, the eight SRAMs, in_clk
   * - clk_ras
     - clk_ras
     - 833 ps
     - display PLL, asynchronous
     - the read side of the output FIFO
   * - clk_cfg
     - clk_cfg
     - 4000 ps
     - asynchronous
     - the register port
   * - scan_clk
     - scan_clk
     - 10 ns
     - tester
     - every register while test_mode is high

Each clock pin passes a test clock mux ahead of everything else. The clock
switch sits at the west edge next to its pins and drives a trunk to the
root of the clk_core tree near the middle of the block. clk_ras has its
root at the output buffer beside its pin.

.. list-table:: Clock trees on t13 at SS, routed (runs/t12_route.rst)
   :header-rows: 1

   * - Clock
     - Insertion from the pin
     - Skew
     - Target
   * - clk_core from clk_bi (func_bi)
     - 399.8 ps
     - 68.3 ps
     - 420 ps, 80 ps
   * - clk_core from clk_sb (func_sb)
     - 397.2 ps
     - 68.3 ps
     - 420 ps, 80 ps
   * - clk_ras
     - 176.2 ps
     - 10.1 ps
     - 350 ps, 80 ps
   * - clk_cfg
     - 197.1 ps
     - 15.8 ps
     - 80 ps skew

The registers see each source's high and low phases less what the switch
and the tree take from them (below), so the duty cycle that the chip
delivers at the pins counts against the 400 ps limit on clk_core pulses.
The switch simulation drives clk_bi high for 416 ps and low for 417 ps,
and clk_sb for 500 ps each.

Forwarded clock
~~~~~~~~~~~~~~~

``in_clk`` is a copy of clk_core from a buffer of its own beside its pin,
fed from the tree at the depth of the registers' leaves. On t13 its edge
at the pin comes 18.4 ps before the mean clk_core arrival at the
registers, at SS.

The window selector must clock its ingest registers from ``in_clk``, so
that it launches in_valid, in_first, in_tag and in_data and samples
in_ready on the rising edge of ``in_clk``. It must not take clk_bi, clk_sb or a clock of
its own, because only ``in_clk`` follows clk_core through a switch. The
delay of ``in_clk`` from the pin to those registers, their clock-to-output
and the wires back come out of the 40% input budget. The same delay gives
in_ready more time for setup and takes it from hold, where the budget is 0.
At the top, ``in_clk`` is a generated clock of the block's clk_bi (func_bi)
or clk_sb (func_sb) pin, divided by 1, and the timing models carry the arc
to it.

Switching the core clock
~~~~~~~~~~~~~~~~~~~~~~~~

Software switches clk_core between the sources with the core stopped:

1. Stop the run (COMMAND.STOP, or wait for STATUS.DONE).
2. Write CTRL.RATE, 0 for clk_bi or 1 for clk_sb.
3. Write COMMAND.SWITCH. The core takes it only while stopped, with
   in_ready held low and the pipeline empty, and refuses it with
   ERR_REJECTED while running.
4. Poll STATUS.CLOCK until it equals the rate asked for.

After a core reset the switch opens the source that CTRL.RATE names, which
is how the block starts on clk_sb (see Resets). The switch has these
limits:

- Both sources must run during a switch. If the old source is silent, its
  gate never reports closed, and STATUS.SILENT rises after 64 cycles of
  the new source. Software then writes CTRL.RATE and pulses rst_core_n,
  which restarts the switch on that source.
- A source that stops high while its gate is open holds clk_core high, and
  no reset of the block ends that.
- A new source that is itself silent leaves clk_core stopped until
  rst_core_n is pulsed with the other rate in CTRL.RATE.
- A CTRL.RATE written after rst_core_n is released takes effect only with
  a SWITCH, because each side of the switch holds the rate that it saw at
  the release. The t13 layout predates that rule (RTL of 443a664). On that
  RTL a CTRL.RATE write in the first access after a core restart on clk_bi
  gave clk_core pulses down to 3 ps in the bench (doc/plan.rst,
  Verification), so the hand-off needs a run of record built with it.
- The switch's flops are not scanned, so a rst_core_n pulse must follow
  every scan test.

.. list-table:: Switch simulation on the routed t13 netlist (build/t13/handoff)
   :header-rows: 1

   * - Corner
     - Switches
     - Time to complete
     - Groups after resume
     - Shortest clk_core pulse at a register, high and low
     - Merge gate, high and low
     - Verdict
   * - SS
     - 16
     - 47.7 to 62.0 ns
     - 1,300, no mismatch
     - 422 ps, 388 ps
     - 429 ps, 404 ps
     - fails (400 ps)
   * - FF
     - 16
     - 47.7 to 62.0 ns
     - 1,300, no mismatch
     - 416 ps, 403 ps
     - 418 ps, 415 ps
     - passes

The shortest low pulse at SS misses 400 ps by 12 ps. The switch and the
port model take 13 ps of the 417 ps low phase before the merge gate's
output, and the tree 16 ps more (runs/t12_duty_trials.rst). A chip that
delivers clk_bi with less than 417 ps low makes the margin smaller still.

Resets
------

The three resets are active low, asserted asynchronously with no clock
running, and released through a two-flop synchronizer in their own domain.
The registers behind each synchronizer reset on clock edges, because no
ASAP7 scan flop has an asynchronous reset, so each domain's clock must run
when its reset is released. rst_core_n is also synchronized into clk_bi and
clk_sb inside the switch, and the core leaves reset on the source that
CTRL.RATE names. in_ready, out_valid and reg_ack are gated by the
asynchronous output of their domain's reset synchronizer, so no port
completes a transfer on the edge where reset takes hold.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, once the others have left reset
     - First access after release
   * - rst_core_n
     - Both gates of the switch close. The writer, banks, positions,
       pipeline and core-side stage go idle, in_ready is low, and the
       output FIFO is emptied at both ends. Pending commands are dropped
       and BUSY clears. out_valid is low from the second clk_ras edge on.
     - The register port is not affected. The core stays stopped until a
       START, and a command waits while the switch's select settles (up to
       seven cycles of the source). STATUS reads its reset values while the
       core reset is seen in clk_cfg.
   * - rst_ras_n
     - The output FIFO is emptied at both ends, out_valid is low, and the
       points it held are lost and added to DROPPED. The core-side stage
       keeps its groups.
     - The run goes on. The core-side stage passes its groups on once the
       FIFO's write side has left reset.
   * - rst_cfg_n
     - Registers return to their reset values and reg_ack stays low. The
       core keeps running with its rate and kernel set and takes no
       command from the reset.
     - An access on the first rising clk_cfg edge after the synchronizer
       releases (the second edge after the pin rises) is taken normally,
       and STATUS is valid in it.

At power-up all three resets are asserted together. For a start on clk_bi
they can be released in any order, because the FIFO's read side waits for
the core side. For a start on clk_sb, rst_cfg_n is released first and
CTRL.RATE written before rst_core_n is released. The testbench's resets run
asserts each reset alone in mid-traffic with an access in the first cycle
after each.

Test
----

The block has full scan with 16 chains of SDFH flops, stitched by location
after placement, each within one clock domain, with both ends near the scan
pins on the west edge. Each SDFH passes QN to the next SI, so a chain
inverts at every flop, and scan_out[i] is the last flop's QN through a
buffer. scan_out is defined only while test_mode is high.

.. list-table:: Scan chains of t13 (build/t13/scan_chains.txt)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops a chain
     - Flops
   * - 0 to 13
     - clk_core
     - 440 or 441
     - 6,168
   * - 14
     - clk_cfg
     - 304
     - 304
   * - 15
     - clk_ras
     - 81
     - 81

.. list-table::
   :header-rows: 1

   * - Phase
     - test_mode
     - scan_en
     - Clocks
   * - Functional use
     - 0
     - 0
     - clk_bi or clk_sb through the switch, clk_ras, clk_cfg
   * - Shift
     - 1
     - 1
     - scan_clk on every register, every clock gate open through its test
       enable
   * - Capture
     - 1
     - 0
     - scan_clk on every register, each clock gate on its own enable

test_mode is static during a test. While it is high, every clock mux passes
scan_clk, the switch holds its clk_bi gate open and its clk_sb gate closed,
and the reset pins reach the registers' synchronous resets directly. The
tester shifts at 100 MHz (scan_clk at 10 ns) with the resets held high and
the ingest inputs left free. The budgets leave the tester 40% of the period
(4 ns) on each side of the block, counted from the mean scan_clk arrival at
the registers (350.9 ps at SS on t13). A rst_core_n pulse must follow every
test before functional use, because the switch is not scanned.

77 flops stay off the chains, namely the clock switch (42, with its own
reset synchronizers), the other reset synchronizers (14) and the first
stage of every other synchronizer (21). Capture is not a timed mode, since sign-off
times only shift in test. The domains share scan_clk only in test, and
their trees end up to 330 ps apart at FF, so we expect the pattern
generator to mask captures across domains. scripts/scan_shift_sim.sh
shifts a pattern through every chain of the final netlist, and it passed
on t13.

Power
-----

VDD and VSS reach the block only as the M9 straps of the LEF, 1.0 um wide,
in pairs every 5.4 um, from y = 2.151 um to 149.049 um. The chip grid must
connect to every strap. Inside, they feed M8 straps, M5 stripes, the rails
on M1 and M2, and a grid of M5 straps over each SRAM.

.. list-table:: Power and static IR drop on t13, func_bi at SS (build/signoff/t13_final)
   :header-rows: 1

   * - Figure
     - Value
   * - Power at the workload (bench run workload, 17.05 us)
     - 83.7 mW, of which 66.6 mW in the SRAMs, 4.5 mW in the clock
       network and 1.6 mW leakage
   * - Static IR drop, VDD
     - 0.64% (4.04 mV), against 3%
   * - Static IR drop, VSS
     - 0.86% (5.39 mV), against 3%

The SRAM power is an estimate from the typical model and the 5 mW per
macro that the sign-off configuration sets. The drop is the block's own,
computed with an ideal supply at every one of its M9 straps, against the
block's share of 3% a rail. The chip grid's drop up to those straps adds
to it, so the chip's IR budget must hold both.

Not signed off
--------------

Sign-off of t13 ends SIGNOFF OPEN, with 27 checks passed and rtl open.
signoff/pending holds two rows, rtl and the project's own switch_routed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on t13
     - Why it is open
   * - switch_routed
     - shortest clk_core low pulse at a register 388 ps at SS against
       400 ps, and 403 ps at FF
     - The switch with the port's driving cell takes 13 ps of the low
       phase and the tree 16 ps, against 16 ps allowed in all. Every switch
       completes and the output matches the model after each.
   * - rtl (tool item)
     - 224 of 6,703 registers differ from the RTL on the final netlist
     - The comparison holds scan_en at 0 but still reads the SI pins. It
       passes with every SI tied back to its own QN (``make rtl-looped``),
       equiv proves the final netlist equal to the synthesized one, and the
       comparison passes up to the placed database.

These were not run on t13 and are left to the chip team or to later
runs:

- timing models at TT, and a model of scan_shift
- the timing of capture in test
- flat timing of the block inside the chip, where the worst hold of t13
  alone (+1.7 ps, scan_shift at FF) leaves little for the top
- any SRAM model but the kit's typical view
- antenna checks, since the kit has no antenna rules and the LEF carries
  no antenna figures

The hand-off set described here is t13's, which was routed before the ECO
stage (``make eco``) joined the chain. A hand-off built with the stage
reads its database. On t13's routed database the stage raised the worst
hold at FF to +7.3 ps in every mode (run t14, runs/t14_eco.rst), which
leaves more room for flat timing at the top.
