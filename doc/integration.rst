karaka_sinc integration notes
=============================

``karaka_sinc`` goes into the chip as one hard block, a routed ASAP7 layout
of 239.328 um by 151.200 um with 48,579 placed cells and eight
``fakeram_256x128`` SRAMs, with its timing models, its constraints in the
three modes and a simulation of its clock switch on the layout. These notes
give what we expect the chip team to need to place, connect, time and test
it. What is seen at the ports and registers is specified in
doc/interface.rst, and the design in doc/plan.rst.

These notes describe release 1.5 and its speed grade g133. Release 1.5 is
built by run t30, a clean clone that implemented the block from synthesis
on in release 1.1's slot (layout at 3b3ffbf, build/flow, sign-off run
build/signoff/karaka_sinc at 40a7c8c), and the grade by run t31 in the
same way (build/g133, sign-off run build/signoff/karaka_sinc_g133). Pins,
pin order and outline are release 1.1's, held by [frozen], and placement
and clock trees are new. Every figure below is from t30 unless its table
names another run. The block is not signed off, and the last section says
what is open.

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

``make handoff`` built the set of t30 and ``make GRADE=g133 handoff``
that of t31, both at 40a7c8c, and the check passed both: 16 files
consistent, pins equal to doc/pin_order.rst, and both switch simulations
PASS.

Timing models
~~~~~~~~~~~~~

Each model is written by an OpenROAD process that loads one corner only.
With both corners loaded, the timer gives the fast model the slow corner's
clock latency, which hides hold misses at the top. The size of that error
was not measured.

The models carry no driving cell on any port. write_timing_model counts a
port's driving cell into every arc from it, and the top adds its own
driver again, which would add the port driver's delay twice to every
clock-to-output and lower every hold constraint of a data input. The
amounts were not measured.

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

Each SDC is written from the mode's own constraints, timed at SS. Port delays
count from the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), so the files are read on the flat netlist with
propagated clocks. The data inputs keep the driving cell that the port budgets
assume, BUFx4_ASAP7_75t_R, and every output has a 5 fF load. The ports that
carry a clock in the mode have no driving cell, so that a model made from
these files does not count one. The SRAM derate names its cell in any library
(``*/fakeram_256x128``), because a fast corner's library can carry another
name and the timer drops a derate whose cells match nothing with only a
warning. The scan_shift file holds ``test_mode`` and ``scan_en`` at 1.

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

Sign-off measured the mean register arrival behind each budget. These
are its clock_arrival figures (build/signoff/karaka_sinc/report.json). They
are not the insertion of Clock trees below, which scripts/check_clock_tree.tcl
takes to the latest sink from the source pin, and the two measures were
not reconciled.

.. list-table:: Mean register arrival on t30 (build/signoff/karaka_sinc)
   :header-rows: 1

   * - Clock
     - Mode
     - SS (ps)
     - FF (ps)
   * - clk_core
     - func_bi
     - 480.8
     - 280.9
   * - clk_core
     - func_sb
     - 468.1
     - 274.5
   * - clk_ras
     - func_bi, func_sb
     - 163.7
     - 93.9
   * - clk_cfg
     - func_bi, func_sb
     - 166.5
     - 97.5
   * - scan_clk
     - scan_shift
     - 362.0
     - 221.0

Ports and pins
--------------

Signal pins sit on the south and west edges only. South pins are on M5 and
west pins on M4, each 0.024 um wide and 0.192 um deep on a routing track.
VDD and VSS are the M9 straps. Positions count from the lower left corner
of the die. The LEF of t30 blocks every layer from M1 to M9 from 0 to
237.168 um by 0 to 149.945 um, which leaves strips of 2.16 um on the east
and 1.255 um on the north edge of the die unblocked. We have not checked
those strips for wires of the block, so the top should keep its own
routing out of them.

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
     - VDD (43 straps) and VSS (44 straps), 1.0 um wide
     - M9

floorplan/pins.tcl places the pins, and every bus runs from bit 0 upward,
west to east on the south edge and south to north on the west edge. The
tables below are written by scripts/pin_order.tcl from the final database
of t15, and ``make pin-order`` writes them again from a new one. ``make
handoff`` on t30 and t31 found the pins of each final database equal to
them.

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

Each clock pin passes a test clock mux of two NAND2 levels ahead of
everything else. The clock switch sits at the west edge next to its pins,
merges its two gated clocks in a NOR2x2 and an INVx5 (``u_switch.u_merge``)
and drives a trunk to the root of the clk_core tree near the middle of the
block. clk_ras has its root at the output buffer beside its pin.

.. list-table:: Clock trees on t30 at SS (scripts/check_clock_tree.tcl on build/flow/6_final.odb)
   :header-rows: 1

   * - Clock
     - Insertion from the pin
     - Skew
     - Target
   * - clk_core from clk_bi (func_bi)
     - 407.2 ps
     - 71.0 ps
     - 420 ps, 80 ps
   * - clk_core from clk_sb (func_sb)
     - 405.8 ps
     - 71.0 ps
     - 420 ps, 80 ps
   * - clk_ras
     - 187.7 ps
     - 16.3 ps
     - 350 ps, 80 ps
   * - clk_cfg
     - 190.5 ps
     - 17.5 ps
     - 80 ps skew

The registers see each source's high and low phases less what the switch
and the tree take from them (below), so the duty cycle that the chip
delivers at the pins counts against the 400 ps limit on clk_core pulses.
The switch simulation drives clk_bi high for 416 ps and low for 417 ps,
and clk_sb for 500 ps each.

Forwarded clock
~~~~~~~~~~~~~~~

``in_clk`` is a copy of clk_core from a buffer of its own beside its pin,
fed from the tree at the depth of the registers' leaves. On t30 its edge
at the pin comes 1.1 ps before the mean clk_core arrival at the
registers at SS, in both functional modes (scripts/check_forwarded_clock.tcl,
limit 30 ps), and on t31 12.9 ps before.

The window selector must clock its ingest registers from ``in_clk``, so that
it launches in_valid, in_first, in_tag and in_data and samples in_ready on the
rising edge of ``in_clk``. It must not take clk_bi, clk_sb or a clock of its
own, because only ``in_clk`` follows clk_core through a switch. The delay of
``in_clk`` from the pin to those registers, their clock-to-output and the
wires back come out of the 40% input budget. The same delay gives in_ready
more time for setup and takes it from hold, where the budget is 0. At the top,
``in_clk`` is a generated clock of the block's clk_bi (func_bi) or clk_sb
(func_sb) pin, divided by 1, and the timing models carry the arc to it.

Switching the core clock
~~~~~~~~~~~~~~~~~~~~~~~~

Software switches clk_core between the sources with the core stopped:

1. Stop the run (COMMAND.STOP, or wait for STATUS.DONE).
2. Write CTRL.RATE, 0 for clk_bi or 1 for clk_sb.
3. Write COMMAND.SWITCH. The core takes it only while stopped, with
   in_ready held low and the pipeline empty, and refuses it with
   ERR_REJECTED while running.
4. Poll STATUS.CLOCK until it equals the rate asked for.

The old source's gate closes at that source's next falling edge, and the
old side then passes a token to the new side, which opens only while it
holds the token and sees the old gate shut. A switch with both sources
running and no hold raised (STATUS.SILENT 0) leaves clk_core without a
rising edge for at most eight cycles of the slower source. A switch made
while a hold is raised first waits for the held side to leave its reset,
and leaves clk_core without a rising edge for at most 22 cycles of the
slower source (doc/plan.rst, Token, gives the count).

After a core reset both gates are shut, and the switch opens the source
that CTRL.RATE names, which is how the block starts on clk_sb (see
Resets). The core's select register follows CTRL.RATE through the reset
and its first three cycles after the release, and the two sides follow
CTRL.RATE until they see the select loaded. A CTRL.RATE written after that
takes effect only with a SWITCH. The core holds off commands for its first
three cycles after the release.

Either source may stop, high or low, and start again at any time. A side
that wants the clock and sees no edge of the other source for 19 or 20 of
its own cycles holds the other side: that gate is forced shut, its side is
cleared, and it stays shut while the holding side runs clk_core.
STATUS.SILENT is high meanwhile. So a SWITCH or a core reset away from a
source that has stopped completes about 21 cycles of the new source after
that source's last edge. From 14 silent cycles on, the stopped side's gate
also shuts at its source's next falling edge, so a restart just before the
hold does not open it. CTRL.RATE may be written while a source is stopped.

A switch to a source that has stopped leaves clk_core stopped until that
source runs again, and BUSY can stay set meanwhile. Software leaves it for
the other source as follows:

1. Assert rst_core_n. The SWITCH is dropped, and BUSY reads 0 from the
   second rising clk_cfg edge after the assertion.
2. Write CTRL.RATE with the other rate.
3. Release rst_core_n. The core leaves reset on the other source and is
   stopped.

Steps 2 and 3 may also come in the other order, since the core stays in
reset while clk_core is stopped. doc/plan.rst, Stopped sources, gives the
first clk_core edge and whether a hold is raised after each.

The chip must keep to one limit on restart times. A source that stops with
its gate open, while the other side asks for the clock, must not start
again between 14 and 21 cycles of the other source after the latest of its
last rising edge, the release of rst_core_n and the start of the other
side's want: 11.7 to 17.5 ns for a stopped clk_sb and 14 to 21 ns for a
stopped clk_bi. The other side cannot see a restart in that window in
time, and its hold can then cut the restarted source's gate in a high
phase and give one short pulse on clk_core. No switch can close such a
window, since no side can tell in time whether a silent source is about
to start again.

- The window is avoided when a stopped source starts again no sooner than
  25 ns after its stop and after the last release of rst_core_n.
- A CTRL.RATE write made while clk_core is stopped starts the other side's
  want about two of its cycles after the write. The stopped source must
  then also not start again between 14 and 21 cycles of the other source
  after that, which is avoided when it starts again no sooner than 25 ns
  after the write. The same holds after a SWITCH write. There the want
  starts within three cycles of the other source after the core takes the
  command, which it does on the old source's clock, so the stop comes after
  the take, and a restart no sooner than 25 ns after the stop avoids the
  window.
- After a restart inside the window, the short pulse can leave the core's
  registers, the select register among them, in any state. Assert
  rst_core_n after such a restart before the core is used again.

- The switch's flops are not scanned. rst_core_n must be asserted for at
  least two scan_clk cycles before test_mode falls, so that both gates shut
  before the functional clocks return.

.. list-table:: Switch simulation on the routed t30 netlist (build/flow/handoff)
   :header-rows: 1

   * - Corner
     - Switches
     - Time to complete
     - Groups after resume
     - Shortest clk_core pulse at a clock pin, high and low
     - Merge gate, high and low
     - Verdict
   * - SS
     - 16
     - 47.7 to 62.0 ns
     - 8 cases, no mismatch
     - 418 ps, 401 ps
     - 416 ps, 417 ps
     - passes (400 ps)
   * - FF
     - 16
     - 47.7 to 62.0 ns
     - 8 cases, no mismatch
     - 416 ps, 408 ps
     - 414 ps, 419 ps
     - passes

The switch and the tree take 16 ps of clk_bi's 417 ps low phase at SS and
9 ps at FF, so the margin at SS is 1 ps, and a chip that delivers clk_bi
low for less than 416 ps leaves none.

Resets
------

The three resets are active low, asserted asynchronously with no clock
running, and released through a two-flop synchronizer in their own domain. The
registers behind each synchronizer reset on clock edges, because no ASAP7 scan
flop has an asynchronous reset, so each domain's clock must run when its reset
is released. The exception is core_ready, which the core reset clears
asynchronously in clk_core and which stays off the chains. rst_core_n is
also synchronized into clk_bi and clk_sb inside the switch, and the core
leaves reset on the source that CTRL.RATE names. in_ready, out_valid and
reg_ack fall as soon as their own domain's reset is asserted, through a
gate on the synchronizer's output, so no port completes a transfer on the
edge where that reset takes hold. Under rst_core_n, out_valid changes only
on rising clk_ras edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Alone, once the others have left reset
     - First access after release
   * - rst_core_n
     - Both gates of the switch close. The writer, banks, positions,
       pipeline and core-side stage go idle, in_ready is low, and the
       output FIFO is emptied at both ends. out_valid is low after the
       second clk_ras edge. While the core reset is seen in clk_cfg,
       pending commands are dropped and BUSY reads 0 from the second
       clk_cfg edge after the assertion on.
     - The register port is not affected. The core stays stopped until a
       START. A command is dropped with BUSY 0 until the fifth rising clk_cfg
       edge after the core leaves reset, which needs clk_core running (the
       eighth edge after the pin rises, with clk_bi running and CTRL.RATE at
       0). STATUS reads its reset values in every access that starts after the
       assertion, until the core reset is released in clk_cfg.
   * - rst_ras_n
     - The FIFO's read side stops and out_valid is low. The write side
       flushes the FIFO on its own clk_core edges and adds the points it
       held to DROPPED. The core-side stage
       keeps its groups.
     - The run goes on after one gap of at most 16 groups. The read side
       leaves reset after the flush, which waits while clk_core is
       stopped.
   * - rst_cfg_n
     - The configuration registers return to their reset values and
       reg_ack stays low. The STATUS fields from the core and DROPPED are
       kept. The core keeps running with its rate and kernel set and takes
       no command from the reset, also when the reset starts and ends while
       clk_core is stopped. It ignores the command toggles while the
       register reset is seen in clk_core and for one cycle after.
     - An access on the first rising clk_cfg edge after the synchronizer
       releases (the third edge after the pin rises) is taken normally,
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
pins on the west edge. Every functional flop is on a chain. Each SDFH
passes QN to the next SI, so a chain
inverts at every flop, and scan_out[i] is the last flop's QN through a
buffer. scan_out is defined only while test_mode is high.

.. list-table:: Scan chains of t30 (build/flow/scan_chains.txt)
   :header-rows: 1

   * - Chains
     - Domain
     - Flops a chain
     - Flops
   * - 0 to 13
     - clk_core
     - 441 or 442
     - 6,178
   * - 14
     - clk_cfg
     - 307
     - 307
   * - 15
     - clk_ras
     - 85
     - 85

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
the registers (362.0 ps at SS on t30). rst_core_n must be asserted for at
least two scan_clk cycles before test_mode falls after a test, because the
switch is not scanned and its gate flops shut only on their own edges.

142 flops stay off the chains on t30: the clock switch (102, with its own
reset synchronizers), the other reset synchronizers and core_ready (15),
which need an asynchronous clear, and the first stage of every other
synchronizer (25). t31 leaves off the same 142. The floorplan check fails
on any other plain flop in the placed design. Capture is not a timed mode,
since sign-off times only shift in test. The domains share scan_clk only in
test, and their trees do not end together (the mean arrivals above differ
by up to 187 ps at FF in the functional modes), so we expect the pattern
generator to mask captures across domains. scripts/scan_shift_sim.sh shifts
a pattern through every chain of the final netlist, and it passed on t30
and t31.

Power
-----

VDD and VSS reach the block only as the M9 straps of the LEF, 1.0 um wide,
in pairs every 5.4 um, from y = 2.151 um to 149.049 um. The chip grid must
connect to every strap. Inside, they feed M8 straps, M5 stripes, the rails
on M1 and M2, and a grid of M5 straps over each SRAM.

.. list-table:: Power and static IR drop on t30, func_bi at SS (build/signoff/karaka_sinc)
   :header-rows: 1

   * - Figure
     - Value
   * - Power at the workload (bench run workload, 17.05 us)
     - 83.8 mW, of which 66.6 mW in the SRAMs, 4.5 mW in the clock
       network and 1.6 mW leakage
   * - Static IR drop, VDD
     - 0.58% (3.65 mV), against 3%
   * - Static IR drop, VSS
     - 0.94% (5.93 mV), against 3%

The SRAM power is an estimate from the typical model and the 5 mW per
macro that the sign-off configuration sets. The drop is the block's own,
computed with an ideal supply at every one of its M9 straps, against the
block's share of 3% a rail. The chip grid's drop up to those straps adds
to it, so the chip's IR budget must hold both.

Speed grade g133
----------------

The grade g133 is the same block with ``clk_bi`` and ``clk_ras`` at 750 ps
(1.333 GHz), for a 170.7 GS/s converter. It drops into release 1.1's slot:
its ports, outline, die, pin shapes and south-edge pin order are release
1.1's, held by the grade's [frozen] table against release 1.1's slot DEF
(floorplan/karaka_sinc_slot.def), and the pin table in doc/pin_order.rst
serves both. Inside, it is a new layout from synthesis on. Its hand-off
set is built by ``make GRADE=g133 handoff`` in build/g133/handoff, with the
same files as release 1.5's, and its SDCs per mode are those of
constraints/g133 as read. Release 1.5's grade is run t31
(runs/t30_r15.rst), with 48,571 placed cells, +20.3 ps of setup
and +7.0 ps of hold. Its sign-off run of record ends SIGNOFF OPEN with 27
checks passed and only rtl open.

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.5
     - Grade g133
   * - ``clk_bi``
     - 833 ps
     - 750 ps
   * - ``clk_sb``
     - 1.0 ns
     - 1.0 ns
   * - ``clk_ras``
     - 833 ps
     - 750 ps
   * - ``clk_cfg``
     - 4.0 ns
     - 4.0 ns
   * - ``scan_clk``
     - 10 ns
     - 10 ns

The chip must hold these for the grade:

- Every asynchronous input (the resets, and the ingest inputs in shift) is
  bounded by 750 ps, and ``out_*`` and ``out_ready`` keep the absolute
  375 ps and 333 ps budgets on ``clk_ras``.
- Each ``clk_core`` pulse is at least 360 ps, 48% of the shorter source
  period, in place of the block's 400 ps. A 750 ps source has 375 ps
  phases, so 400 ps cannot be held.
- The restart window of Switching the core clock is counted in cycles of
  the watching source: 10.5 to 15.75 ns for a stopped ``clk_sb``, and 14
  to 21 ns for a stopped ``clk_bi`` as before. A restart no sooner than
  25 ns after both the stop and the last release of ``rst_core_n`` still
  avoids it.

The grade's switch simulation on the routed t31 netlist (build/g133/handoff)
gives 361.0 ps at SS and 369.0 ps at FF as its shortest clk_core pulses
at a clock pin, against 360 ps, with 16 switches and no mismatch at each
corner.

Not signed off
--------------

The sign-off runs of record of t30 and t31 end SIGNOFF OPEN with 27 checks
passed, and the items below stay open in signoff/pending for both.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Why it is open
   * - rtl (tool item)
     - 224 of 6,785 registers differ on t30 and on t31
     - The comparison holds scan_en at 0 but still reads the SI pins. In its
       place equiv proves the final netlist equal to the synthesized one,
       and scripts/check_scan_chains.tcl holds every SE to scan_en. With
       every SI tied back to its own QN (``make rtl-looped``) the
       comparison passed on release 1.1's netlist (t18).
   * - utilization (own check)
     - 53.1% of the core on t30 and on t31 (0.5314 and 0.5306), against the
       starting 53%
     - scripts/check_floorplan.tcl holds the final database to the
       starting utilization. Placement is at 51.4% on both, and the tree
       and repair stages bring them to that figure. The outline is
       release 1.1's frozen slot, so the block's area is unchanged.

One restart window of the clock switch remains a limit of use, as
Switching the core clock says.

These were not run on t30 or t31 and are left to the chip team or to
later runs:

- timing models at TT, and a model of scan_shift
- the timing of capture in test
- flat timing of the block inside the chip, where the worst hold of t30
  alone (+8.0 ps at FF in sign-off) leaves little for the top
- any SRAM model but the kit's typical view
- antenna checks, since the kit has no antenna rules and the LEF carries
  no antenna figures
