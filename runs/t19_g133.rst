Grade g133, run of record t19
=============================

Run t19 is the grade's run of record: a clean clone (/work/rec19, build/
a link to an empty folder, the lock in place) at eight threads
everywhere, built by ``make GRADE=g133 signoff THREADS=8
SIGNOFF_ARGS=--record``.

Before the run
--------------

A first pass on the RTL of release 1.1 (before the status snapshot fix)
was taken to global route in the working tree, and each change below was
judged there or at the tree stage. Synthesis at 750 ps gave the same
39,497 cells and 16,557 um2 as at 833 ps, so ABC's delay target does not
bind and the grade's time must come from the implementation.

.. list-table:: Setup at SS in func_bi, worst endpoint
   :header-rows: 1

   * - Stage
     - Worst slack
     - Worst path
   * - Placement, ideal clocks
     - -22.2 ps (TNS -100.8 ps)
     - u_lane0.sum_register[0] to group_data[1]
   * - Tree, before repair
     - -56.3 ps, 87 endpoints
     - group_data[5]
   * - Tree, after repair (37 SLVT swaps, 11 upsizes)
     - +10.0 ps
     - u_writer.ready_held
   * - Global route
     - +10.4 ps (func_sb +10.8 ps), hold +10.0 ps at FF, no overflow
     -

Release 1.1 loaded no SLVT library and kept every SDF cell out of repair,
so its timing repair could neither swap a threshold nor size a scan flop.
With SLVT loaded from placement on and SDFHx1 to x4 free, the repair at the
tree stage closed the 56 ps with 48 resized cells. SLVT stayed under 1% of
the cells.

The edge trace of that tree at SS gave 14.2 ps of duty distortion with
the RTL's INVx5 at the merge, 1 ps short of the 15 ps budget. The merge
cells were tried in the trace's edit hook on the same tree:

.. list-table:: Edge trace on the tree stage, func_bi at SS
   :header-rows: 1

   * - Merge cells
     - Root (fall late)
     - Worst pin
     - Latest rise
   * - NOR2x2, INVx5 (RTL)
     - -1.5 ps
     - 14.2 ps
     - 429.9 ps
   * - NOR2x2, INVx6
     - -0.8 ps
     - 15.0 ps
     - 429.0 ps
   * - NOR2x2, INVx4
     - -2.8 ps
     - 12.8 ps
     - 432.3 ps
   * - NOR2x2, INVx3
     - -4.9 ps
     - 11.0 ps
     - 437.7 ps
   * - NOR2x2, INVx2
     - -8.7 ps
     - 8.4 ps
     - 450.0 ps
   * - NOR2x1p5, INVx5
     - +1.6 ps
     - 17.6 ps
     - 429.2 ps

INVx3 was taken. INVx2 gains 2.6 ps more but adds 12 ps of insertion,
which the 420 ps limit cannot spare. The tree stage sets the size
(``ROOT_INVERTER``), and release 1.1's flow keeps the RTL's cell.

Moving position control and the window east, nearer the banks, was not
tried, because the placement with the settings above met timing at global
route.

The run
-------

The clone started at 48376aa. Synthesis and placement matched the working
tree's databases byte for byte (1_synth.v and 5_place.odb), so the working
tree's global route above is the run's own.

.. list-table:: The clean clone, stage by stage
   :header-rows: 1

   * - Stage
     - Result
     - Minutes
   * - Synthesis
     - 39,497 cells
     - 0.6
   * - Placement
     - legal
     - 4.2
   * - Tree, func_bi
     - setup -39.4 to +10.2 ps (56 SLVT swaps, 8 upsizes); 2,710 hold
       buffers; edge trace 11.5 ps (func_bi) and 11.7 ps (func_sb)
     - 4.4
   * - Repair func_sb, scan_shift
     - 620 and 625 hold buffers
     - 9.7
   * - Global route
     - no overflow; setup +4.9 ps (func_bi, func_sb), +228.9 ps
       (scan_shift) at SS; hold +8.7 ps (func), +6.3 ps (scan_shift) at FF;
       SLVT 0.8% of the cells
     - 4.2
   * - Detailed route
     - 0 violations after the router's last pass
     - 30.1
   * - Router's rule check
     - 559 markers (below)
     - 2.2

The tree's insertion by scripts/check_clock_tree.tcl is 454.3 ps for
clk_core with estimated wires, against 442.6 ps for release 1.0's tree at
the same stage. On the routed database with its extraction it is 414.5 ps
(func_bi) and 412.6 ps (func_sb) with 65.9 ps of skew, and clk_ras takes
184.3 ps. The INVx3 root adds about 8 ps of it, and 5.5 ps of margin remain.

The router's own check marks 559 places on the routed database, which its
last pass reports clean. They fall in a few classes, as on release 1.0
(654 markers there):

.. list-table::
   :header-rows: 1

   * - Rule
     - M1
     - M2
     - M3
     - M4
     - M5
   * - End-of-line keep-out (Lef58EolKeepOut)
     -
     - 231
     - 92
     - 15
     - 57
   * - Metal spacing
     - 2
     - 60
     - 23
     - 2
     - 11
   * - End-of-line spacing (Lef58SpacingEndOfLine)
     -
     - 7
     - 5
     - 3
     - 15
   * - Corner spacing
     -
     - 14
     - 13
     - 3
     - 2
   * - Minimum width
     -
     -
     - 4
     -
     -

The ECO stage found the routed and extracted database at +21.3 ps of
setup at SS in both rate modes and +371.3 ps in scan_shift, with nothing
to repair there. Hold at FF was -8.5 ps in func_bi, +5.4 ps in func_sb
and -0.1 ps in scan_shift, and 106, 2 and 1 delay cells brought each to
the 8 ps margin. Every one went on the short side of its path, and no
SLVT cell was given back.

The first ECO route stopped after 21 minutes on DRT-1231 at the SE pin of
bank_read_address[7], a net that the repair did not touch. The retry was
meant to free that pin's net, but the stage passed the pin names as a Tcl
list, which braced the escaped bus name, so the route session found no
net and the retry then freed a net named by the words of its own error
line. cd61e41 passes the names as plain words, and the clone was brought
to it (the ECO stage's input changed, so it ran again from its repairs).
The second attempt freed net5760 (61 pins, the scan enable leaf of the
SE pin) and stopped on DRT-1231 at the SI pin of
u_position.ahead_high[2][2]. The third frees both nets.
