Duty distortion in the clock switch cells (t14)
===============================================

The switch simulation on the routed t13 netlist saw clk_core low pulses of
388 ps at register clock pins at SS, against 400 ps. On t13's clock tree
database the edge trace (scripts/edge_trace.tcl) put 12.4 ps of the falling
edge's delay at the merge output of the switch and about 17 ps more in the
tree. In this run we rebuilt the switch path from other cells and left the
tree alone.

Cause
-----

The trial runs printed the driver of each net along the path
(build/t13/6_2_cts.odb, RTL 443a664, func_bi, estimated wires):

::

    probe clk_bi_selected        u_mux_bi.u_select/Y            rise  40.4 fall 462.2 late  5.3
    probe u_switch.clk_bi_gated  u_switch.u_gate_bi.u_icg/GCLK  rise  67.1 fall 490.1 late  6.5
    edge u_switch.u_merge/Y      rise 104.7 fall 533.5 late 12.4
    edge_trace mode func_bi pins 6194 worst 29.7 ps ... mean 24.0 ps latest rise 444.9 ps low pulse 386.8 ps

The test mux took 5.3 ps (with the BUFx4 driving cell of the port), the
ICGx4 1.2 ps and the OR2x6 5.9 ps.

At SS the output of every inverting ASAP7 stage here rises more slowly than
it falls. AO22 and OR2 are each an inverting stage followed by an inverter,
and at the loads they drive here the falling edge comes out later. An
inverting stage delays whichever clock edge makes its output rise. That is
the falling edge when its input is the true clock and the rising edge when
its input is inverted. A pair of inverting stages therefore cancels, and it
delays the rising edge when its second stage carries the heavier load.

The SS Liberty tables at 20 ps input slew give how much later the falling
edge passes than the rising one, for a true clock at the input. The clock
cells are LVT, and RVT has the same signs with larger values.

.. csv-table::
   :header: "Cell, arc", LVT at 5 / 10 / 20 fF, RVT at 5 / 10 / 20 fF

   "AO22x2, A1 to Y", +3.9 / +1.5 / -4.2 ps, +5.7 / +2.5 / -4.9 ps
   "OR2x6, A to Y", +6.5 / +6.5 / +5.6 ps, +10.3 / +10.3 / +9.0 ps
   "ICGx4, CLK to GCLK", +0.4 / -1.0 / -3.9 ps, +0.1 / -1.7 / -5.5 ps
   "NAND2x2, A to Y", +9.0 / +13.4 / +22.0 ps, +9.2 / +14.4 / +24.6 ps
   "NOR2x2, A to Y", +1.5 / +4.1 / +9.2 ps, +3.5 / +7.2 / +14.7 ps
   INVx6, +2.0 / +2.7 / +4.6 ps, +1.9 / +3.0 / +5.6 ps
   INVx5, +2.2 / +3.0 / +5.4 ps, +2.1 / +3.5 / +6.7 ps
   INVx4, +2.4 / +3.7 / +6.8 ps, +2.4 / +4.2 / +8.1 ps

Candidates
----------

Each candidate was put into t13's clock tree database on both sides of the
switch by the EDIT hook of the edge trace, and timed at SS in func_bi and
func_sb on placement-estimated wires. The new cells took the place of the
old one and were not legalized. The trial scripts (a copy of the edge trace
that prints each net's driver, and the EDIT script that swaps the cells)
stayed in a scratch folder and are not part of the flow.

The rows marked routed were timed on the routed t13 database
(build/t13/6_final.odb) with its SS parasitics (6_final_func_bi_ss.spef and
6_final_func_sb_ss.spef). The new nets have no parasitics there, and the
timer reported the SPEF pins of the removed cells as not found (STA-1652),
so these rows stand for the routed design only approximately.

Figures are in ps, func_bi / func_sb. At the merge output and the pins they
give how much later the falling edge arrives than the rising one, less half
a period. The low pulse at a pin is therefore 416.5 ps less its figure, and
the high pulse 416.5 ps plus it. Latest rise is the latest rising arrival at
a register clock pin.

.. csv-table::
   :header: Cells (both sides), Merge output, Worst pin, Mean, Least at a pin, "Low and high pulse, func_bi", "Latest rise, func_bi"

   "t13 as built (AO22x2 mux, ICGx4, OR2x6)", +12.4 / +11.8, 29.7 / 29.2, 24.0 / 23.4, 17.5 / 17.0, 386.8 / 434.0, 444.9
   merge OR2x4, +11.9 / +12.6, 29.8 / 30.5, 24.0 / 24.7, 17.6 / 18.3, 386.7 / 434.1, 464.9
   "merge NOR2x1, INVx4", +1.3 / +1.5, 18.8 / 19.0, 12.8 / 13.0, 6.6 / 6.8, 397.7 / 423.1, 465.5
   "merge NOR2x1, INVx6", +6.0 / +6.1, 23.3 / 23.5, 17.5 / 17.6, 11.1 / 11.3, 393.2 / 427.6, 458.9
   "merge NOR2x1, INVx8", +7.7 / +7.9, 25.9 / 26.1, 20.0 / 20.2, 13.7 / 13.9, 390.6 / 430.2, 458.9
   "merge NOR2x2, INVx4", -1.9 / -1.5, 16.0 / 16.4, 9.9 / 10.3, 3.8 / 4.2, 400.5 / 420.3, 460.1
   "merge NOR2x2, INVx6", +3.2 / +3.6, 20.2 / 20.6, 14.4 / 14.7, 8.0 / 8.4, 396.3 / 424.5, 449.8
   "merge NOR2x2, INVx8", +5.0 / +5.4, 22.0 / 22.4, 16.2 / 16.6, 9.8 / 10.2, 394.5 / 426.3, 446.9
   "merge NOR2x2, INVx11", +6.4 / +6.8, 24.3 / 24.6, 18.3 / 18.6, 12.1 / 12.4, 392.2 / 428.6, 446.9
   "merge NOR2x2, INVx13", +6.8 / +7.2, 24.8 / 25.2, 18.8 / 19.2, 12.6 / 13.0, 391.7 / 429.1, 448.3
   "merge INVx1 on each gated clock, NAND2x2", -24.7 / -20.1, -7.7 / -3.1, -13.5 / -8.8, -19.9 / -15.3, 424.2 / 396.6, 515.0
   "merge INVx2 on each gated clock, NAND2x2", -26.6 / -23.8, -9.6 / -6.8, -15.4 / -12.6, -21.8 / -19.0, 426.1 / 394.7, 508.7
   "merge INVx3 on each gated clock, NAND2x2", -27.2 / -24.8, -10.2 / -7.7, -16.0 / -13.5, -22.4 / -19.9, 426.7 / 394.1, 507.9
   "merge INVx2 on each gated clock, NAND2x1", -59.6 / -57.6, -43.7 / -41.8, -48.1 / -46.2, -55.9 / -53.9, 460.2 / 360.6, 610.9
   mux AO22x1, +9.6 / +8.7, 27.0 / 26.1, 21.3 / 20.4, 14.8 / 13.9, 389.5 / 431.3, 460.1
   "mux AOI22x1, INVx3", +12.4 / +11.8, 29.7 / 29.2, 24.0 / 23.5, 17.5 / 17.0, 386.8 / 434.0, 442.4
   "mux AOI22x1, INVx4", +13.7 / +13.2, 31.0 / 30.5, 25.3 / 24.8, 18.8 / 18.4, 385.5 / 435.3, 441.8
   "mux NAND2x1, NAND2x1", +2.2 / +0.5, 19.6 / 17.8, 13.9 / 12.1, 7.4 / 5.6, 396.9 / 423.9, 460.9
   "mux NAND2x1, NAND2x2", +7.0 / +5.7, 24.3 / 23.0, 18.6 / 17.3, 12.1 / 10.9, 392.2 / 428.6, 450.2
   "mux NAND2x2, NAND2x2", +5.2 / +3.9, 22.6 / 21.3, 16.9 / 15.5, 10.4 / 9.1, 393.9 / 426.9, 447.3
   gates ICGx2, +11.8 / +11.4, 29.2 / 28.8, 23.4 / 23.0, 17.0 / 16.6, 387.3 / 433.5, 442.3
   gates ICGx3, +12.2 / +11.7, 29.5 / 29.0, 23.8 / 23.3, 17.4 / 16.9, 387.0 / 433.9, 443.5
   gates ICGx5, +12.3 / +11.6, 29.7 / 29.0, 24.0 / 23.2, 17.5 / 16.8, 386.8 / 434.0, 447.1
   "NAND2x2 mux, merge NOR2x2, INVx11", -0.7 / -1.1, 17.1 / 16.7, 11.1 / 10.7, 4.9 / 4.5, 399.4 / 421.4, 449.4
   "NAND2x2 mux, merge NOR2x2, INVx8", -2.1 / -2.5, 14.9 / 14.5, 9.1 / 8.7, 2.7 / 2.3, 401.6 / 419.2, 449.4
   the same with ICGx5, -2.1 / -2.5, 14.9 / 14.5, 9.1 / 8.7, 2.7 / 2.3, 401.6 / 419.2, 451.4
   "NAND2x2 mux, merge NOR2x2, INVx6", -3.9 / -4.3, 13.1 / 12.7, 7.2 / 6.8, 0.9 / 0.5, 403.4 / 417.4, 452.3
   the same with ICGx3, -4.2 / -4.5, 12.8 / 12.5, 6.9 / 6.6, 0.6 / 0.3, 403.7 / 417.1, 451.5
   "NAND2x2 mux, merge NOR2x2, INVx5 (chosen)", -5.6 / -6.0, 11.5 / 11.2, 5.6 / 5.2, -0.6 / -1.0, 405.0 / 415.9, 455.8
   "NAND2x2 mux, merge NOR2x2, INVx4", -9.0 / -9.4, 8.8 / 8.4, 2.7 / 2.3, -3.4 / -3.8, 407.7 / 413.1, 462.6
   "mux NAND2x2 then NAND2x1, merge NOR2x2, INVx8", -6.2 / -6.7, 10.8 / 10.3, 5.0 / 4.5, -1.3 / -1.9, 405.7 / 415.2, 463.1
   "mux NAND2x2 then NAND2x1, merge NOR2x2, INVx6", -7.9 / -8.5, 9.0 / 8.5, 3.2 / 2.7, -3.2 / -3.7, 407.5 / 413.3, 466.0
   "routed, t13 as built", +13.4 / +13.3, 30.2 / 30.1, 25.5 / 25.4, 18.1 / 18.0, 386.3 / 434.6, 399.8
   "routed, NAND2x2 mux, merge NOR2x2, INVx6", -4.6 / -2.7, 11.8 / 13.6, 6.8 / 8.7, -0.4 / 1.5, 404.7 / 416.1, 407.6
   "routed, NAND2x2 mux, merge NOR2x2, INVx5 (chosen)", -5.0 / -3.5, 11.0 / 12.5, 6.1 / 7.5, -1.1 / 0.4, 405.5 / 415.4, 407.9
   "routed, NAND2x2 mux, merge NOR2x2, INVx4", -6.1 / -5.2, 9.8 / 10.8, 4.9 / 5.8, -2.3 / -1.3, 406.7 / 414.2, 409.7

The gates hardly matter (under 1 ps from ICGx2 to ICGx5). The NAND2x2 mux
takes 7.2 ps off the merge output for 2.4 ps of insertion delay. The NOR2x2
merge takes 7.4 ps with an INVx8 and 9.2 ps with an INVx6.

A NAND2 that drives the trunk itself overshoots. Its slow rising output on
the 100 um trunk leaves the falling edge up to 27 ps early, which drops the
high pulses to 394 ps and adds over 50 ps of insertion delay. A smaller
output inverter in the NOR2 merge moves the balance further but slows the
trunk, and a NOR2x1 loaded by the inverter gives back part of the gain.

Switch simulation
-----------------

Three copies of t13's routed database with the new cells put in
(build/t14_switch/6_final_cells*.odb, the new nets without wires) went
through the switch simulation at SS (scripts/switch_sim/run.sh). Every copy
passed. Each switch completed, no pulse was short, and both cases matched
the model (single_band0 with 1,000 groups and start0 with 300 groups).

::

    PULSES after switch to clk_bi: merge gate high 417.0 low 416.0 ps, clock pins high 418.0 ps ... low 404.0 ps ..., 0 short, 93 periods of 833.0 ps
    PULSES after switch to clk_sb: merge gate high 500.0 low 500.0 ps, clock pins high 500.0 ps ... low 488.0 ps ..., 0 short, 78 periods of 1000.0 ps
    SWITCH_SIM PASS 6_final_cells_inv5 ss

.. csv-table::
   :header: Cells, "Merge gate, high / low", "Clock pins, shortest high / low"

   t13 as built (build/t13/checks/switch_sim/6_final_ss), 429 / 404 ps, 422 / 388 ps
   "NAND2x2 mux, NOR2x2 and INVx6", 416 / 417 ps, 418 / 402 ps
   "NAND2x2 mux, NOR2x2 and INVx5", 417 / 416 ps, 418 / 404 ps
   "NAND2x2 mux, NOR2x2 and INVx4", 418 / 415 ps, 418 / 403 ps

The INVx5 copy also passed at FF, with clock pins at 416 ps high and 410 ps
low (t13 as built 403 ps low).

The simulation puts the two edges at the merge gate within 1 ps of balance,
where the timer has the falling edge 5 ps early. At the pins the simulation
gives 404 ps and the timer 405.5 ps on the same routed database.

Chosen cells
------------

Every test clock mux becomes an INVx2 on test_mode and three NAND2x2
(u_nand_functional, u_nand_test and u_select, which keeps its name as the
mux output). The merge becomes a NOR2x2 (u_switch.u_merge_nor) and an INVx5
(u_switch.u_merge). clk_core is still created at u_switch.u_merge/Y, and no
constraint or sign-off setting changes. The gates stay ICGx4. The merge
cells are written at their final sizes in the RTL, and the tree stage no
longer resizes the merge. The cell models of the four-state run gain the
three new cells.

The INVx5 gave the longest low pulse in the switch simulation and costs
0.3 ps more routed insertion delay than the INVx6. The INVx4 gains no more
pulse there and makes the trunk slew 114 ps on the estimated wires of the
tree stage, against 78 ps for the OR2x6.

The clk_ras and clk_cfg muxes get the same cells, because every mux is one
module. On the routed t13 database with all four muxes changed (merge
unchanged, SS, func_bi) clk_ras reached its registers at 164.7 to 174.8 ps
in place of 166.2 to 176.2 ps, and clk_cfg at 182.5 to 198.3 ps in place of
181.3 to 197.1 ps. The skew stayed at 10.1 ps and 15.8 ps.

Tree stage rebuilt
------------------

We then ran the flow from synthesis to the tree stage on the RTL of bd669de
(``make build/t14/6_2_cts.odb BUILD=build/t14 THREADS=4``). Stitching
places the switch cells in a grid by name. This put the NOR2 at the start
of a grid row, 7 um west of its inverter, and the merge output rose at
121.8 ps. The tree stage now moves the NOR2 beside the inverter (cd52f99).
The stage was run again:

::

    edge u_switch.u_merge/Y           rise   115.0 fall   526.0 late   -5.4
    edge_trace mode func_bi pins 6194 worst 12.2 ps at u_position.lane_base[3][4]$_DFF_P_/CLK mean 6.3 ps latest rise 469.6 ps low pulse 404.3 ps
    edge_trace mode func_sb pins 6194 worst 12.5 ps at u_position.lane_base[3][0]$_DFF_P_/CLK mean 6.5 ps latest rise 468.8 ps low pulse 487.5 ps

The pulse figures match the trials on t13, but the insertion delay grew
more than the trials predicted. Of its 24.7 ps, 10.3 ps come from the
switch and the rest from the tree, which the builder made anew on the new
placement. The clk_ras and clk_cfg trees also came out 12 ps and 20 ps
later, although their new muxes alone made them about 1 ps earlier on t13.

t13 lost 45 ps between the estimate of this stage and the routed database
(444.9 ps to 399.8 ps). With the same loss t14 would reach about 425 ps
routed, over the 420 ps target. The next routed run must check the
insertion delay.

Before and after
----------------

Figures are at SS, func_bi / func_sb where two are given. The t13 column is
build/t13 at RTL 443a664. The middle column is the same databases with the
cells of commit bd669de put in by the EDIT script. The t14 column is
build/t14 at cd52f99. A blank cell has no figure.

.. csv-table::
   :header: Figure, t13, t13 with the new cells, t14

   "Merge output, tree stage (6_2_cts.odb)", +12.4 / +11.8 ps, -5.6 / -6.0 ps, -5.4 / -5.2 ps
   "Worst register clock pin, tree stage", 29.7 / 29.2 ps, 11.5 / 11.2 ps, 12.2 / 12.5 ps
   "Mean over 6,194 pins, tree stage", 24.0 / 23.4 ps, 5.6 / 5.2 ps, 6.3 / 6.5 ps
   "Low pulse in func_bi, tree stage", 386.8 ps, 405.0 ps, 404.3 ps
   "Merge output rising, tree stage", 104.7 ps, , 115.0 ps
   "clk_core insertion and skew in func_bi, tree stage (scripts/check_clock_tree.tcl)", "444.9 ps, 67.9 ps", , "469.6 ps, 72.5 ps"
   "clk_ras and clk_cfg insertion in func_bi, tree stage", "189.4 ps, 231.9 ps", , "201.4 ps, 251.7 ps"
   "Merge output, routed (6_final.odb, SS SPEF)", +13.4 / +13.3 ps, -5.0 / -3.5 ps,
   "Worst register clock pin, routed", 30.2 / 30.1 ps, 11.0 / 12.5 ps,
   "Latest rising arrival, routed", 399.8 / 397.2 ps, 407.9 / 401.9 ps,
   Shortest clk_core pulse in the switch simulation at SS, 388 ps (low), 404 ps (low),

Function and synthesis
----------------------

- Equivalence was proven in Yosys with the Liberty functions of the cells.
  The old and new ``sinc_clock_switch`` went through equiv_make,
  equiv_struct and equiv_simple with the ICGs and flops matched by name,
  and the old and new ``sinc_clock_mux`` through a SAT miter. Both passed
  ("Equivalence successfully proven!" and "SAT proof finished - no model
  found: SUCCESS!"). With a buffer in place of the merge inverter both
  failed.
- The gates, their enables and the handshake are unchanged. At most one
  gated clock toggles at any time while the other is held low, so the NOR2
  and inverter pass one clock as the OR2 cell did, which is itself a NOR2
  stage and an inverter stage. The select of each mux is static in every
  mode, as before.
- ``signoff run signoff/karaka_sinc.toml --only lock,design,bench --out
  build/signoff_bench -j 4`` at bd669de passed lock, design and bench (16
  of 16 items, test=switch among the nine runs, 4.00 points per cycle). The
  bench built its models of INVx5, NAND2x2 and NOR2x2 from the kit. The
  same run passed design and bench on a trial merge of d8d7519 with main at
  83de981, whose bench restarts the switch over 40 release phases.
- ``make synth BUILD=build/t14 THREADS=4`` at bd669de (50 s) kept every
  cell as written. The muxes hold twelve NAND2x2, u_switch.u_merge_nor is a
  NOR2x2, and u_switch.u_merge is an INVx5 that drives in_clk, the net that
  the tree stage renames clk_core. The netlist has 39,580 cells against
  39,571 for t13.
- The four-state run (scripts/fourstate, with the new cells in its models)
  passed both scenarios on the RTL and on build/t14/1_synth.v.

After main was merged in (9c8967a, with the switch select fix 05f651f) the
bench passed again (17 of 17 items), and the same proof showed main's
``sinc_clock_switch`` equal to the merged one. Synthesis (``make synth
BUILD=build/t14m THREADS=4``) kept the same cells in a netlist of 39,381
cells, and the four-state run passed on the RTL. The tree stage and the
trials were not repeated on the merged RTL.

Not checked
-----------

- Nothing was repaired or routed. The t14 figures are from the tree stage
  with estimated wires. Every other timing figure comes from t13 databases
  with the cells put in by a script and not legalized. Their new nets have
  estimated wires in the clock tree database and no wires in the routed
  one.
- The switch simulation ran at FF only for the INVx5. The edge trace did
  not run in scan_shift, where the clock passes u_nand_test and u_select.
- Setup, hold and port budgets were not timed again. On the routed t13
  database with the new cells clk_core arrives about 8 ps later in func_bi.
- Of the sign-off checks only lock, design and bench ran. Gate-level runs,
  coverage, mutants and the netlist equivalence were not run.
- The edge trace of these trials named u_switch.u_test_mux/Y, which is no
  instance of this design, so it printed the merge output only. It names
  the two test mux outputs from 6d74ea2 on.
- The switch_routed row stays in signoff/pending until a routed run shows
  its own figure.
