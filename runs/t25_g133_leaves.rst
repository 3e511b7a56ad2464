Grade g133 with split switch leaves (t25)
=========================================

Run t25 rebuilds the grade g133 with the token switch from synthesis on, in
a clean clone with build/ empty, at eight threads. The layout was built at
cda46a0 (``make GRADE=g133 THREADS=8 stitch``, then ``cts``,
``global-route`` and ``layout``, from 23:01 to 01:01). The clone was then
brought to 86c8153, which changes no input of the layout, for ``make
GRADE=g133 THREADS=8 signoff SIGNOFF_ARGS=--record``. It is the grade's run
of record for release 1.3 and replaces t24 (runs/t24_g133_token.rst).

Cause and fix
-------------

On t24 each side's 51 switch flops hung on the one BUFx6f beside its clock
mux, and sign-off read 68.2 ps of clock slew at TT against 60 ps. The stop
watch's slot flops and the synchronizers' first stages sit by the logic they
read, up to about 50 um from the mux. flow/6_2_cts.tcl now moves every
switch flop more than 12 um from that buffer to a second BUFx6f placed
among its group and fed from the first, and keeps the new net out of the
tree builder with the leaf. The split is flow/clock_leaves.tcl, which the
ECO's patch of release 1.3 uses as well.

::

   clock leaf: 23 registers on clk_bi_switch move to clkbuf_bi_switch_1, driven from clk_bi_switch
   clock leaf: 34 registers on clk_sb_switch move to clkbuf_sb_switch_1, driven from clk_sb_switch

The estimated slew at TT on the tree stage's database (placement wires,
clock wires on M5) was 34.9 ps with the split and 60.1 ps with the groups
joined back onto one leaf in the same session.

Tree stage
----------

Edge trace and clock tree check on 6_2_cts.odb (SS, estimated wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - t20 (release 1.2)
     - t24
     - t25
   * - clk_core latest rise, func_bi
     - 454.3 ps
     - 436.2 ps
     - 436.4 ps
   * - low pulse, func_bi
     - 363.5 ps
     - 364.4 ps
     - 364.3 ps
   * - clk_bi and clk_sb skew among the switch flops
     - not read
     - not read
     - 39.0 and 42.4 ps

The clock tree check fails at this stage on clk_core insertion (436.4 ps
against 420 ps), as it did on t24 and t20, because placement estimates
overstate the tree. The routed figure is 390.7 ps. The root, trunk and
leaf sizes are those of t24: a BUFx16f root, BUFx12f levels, the INVx3
merge inverter and the trunk of two buffers.

Route and ECO
-------------

Global route met the route gate at +10.9 ps (func_bi) and +11.0 ps
(func_sb) at SS with no overflow. Detailed routing took 35 minutes. The
ECO stage repaired hold in three modes with 57 cells and routed them with
0 violations. Its rule check found 0 new markers and 0 of a known class
(635 markers against the routed database's 639).

Sign-off
--------

::

   SIGNOFF OPEN karaka_sinc_g133 (not signed off): 27 passed; open: rtl;
     not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check is not applicable in the clone (no lock beside it) and is
made by CI's run. rtl is the tool item of signoff/pending, tried again:
224 of 6,768 registers differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - t24
     - t25
   * - setup slack, worst (SS)
     - +21.2 ps
     - +21.7 ps
   * - hold slack, worst (FF)
     - +8.1 ps
     - +8.0 ps
   * - clock slew, worst (TT)
     - 68.2 ps (limit 60)
     - 39.2 ps, at u_switch.ready_bi[0]
   * - clk_core insertion, func_bi and func_sb (SS)
     - 393.2 and 389.2 ps
     - 390.7 and 389.9 ps
   * - clk_core skew
     - 62.9 ps
     - 63.0 ps
   * - clk_ras insertion and skew
     - 186.6 and 13.0 ps
     - 186.6 and 13.0 ps
   * - static IR drop
     - 1.13% at 88.0 mW
     - 1.12% (7.1 mV) at 88.0 mW
   * - forwarded clock, from the mean clk_core arrival
     - -13.2 ps
     - -12.9 ps
   * - bench, coverage, mutants, gatesim
     - 19 of 19, pass, pass, 24 of 24
     - 19 of 19, pass, pass, 24 of 24
   * - crossings
     - 18 of 18 items
     - 18 of 18 items
   * - rtl
     - open, 224 of 6,768 (tool item)
     - open, 224 of 6,768 (tool item)

The project's own checks passed on 6_final: four-state, SLVT share, clock
tree, scan chains, scan shift through 16 chains, shift exceptions and the
forwarded clock in both rate modes.

Routed switch simulation
------------------------

``make switch-sim`` on 6_final, with the cases switch_select_after_reset,
switch_restart_both_open and restart_on_other_edge:

::

   SHORTEST switch_restart_both_open: merge gate high 374.0 low 376.0 ps, clock pins high 378.0 ps (u_switch_2e_u_gate_bi/Y) low 363.0 ps (...), 0 short, 0 errors
   SWITCH_SIM PASS 6_final ss
   SWITCH_SIM PASS 6_final ff

Every case passed at both corners with no short pulse and no both-gates
error. The shortest clock pin pulse is 363.0 ps at SS and 369.0 ps at FF,
against the grade's 360 ps (t24: 365.0 and 368.0 ps). The edge trace on
the tree stage (make edge-trace) passed with 10.7 ps of duty distortion
(func_bi) and 11.0 ps (func_sb) against 15 ps, and the floorplan check
passed.

Hand-off and release run
------------------------

At 3c4306f, which adds only this record and the recorded figures, the
clone ran ``make GRADE=g133 THREADS=8 handoff`` and ``signoff run
signoff/karaka_sinc_g133.toml --release -j 4 --out
build/signoff/karaka_sinc_g133_release`` side by side. The hand-off set
has 16 files, and scripts/check_views.py found them consistent, with the
switch simulation passing at SS (363.0 ps) and FF (369.0 ps). The release
run ended:

::

   PASS  faults       11 of 11 items passed, 779 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL karaka_sinc_g133 (not signed off): 29 passed; failed: rtl;
     not applicable: lock, antenna, rebuilt, levels

A release excuses nothing that is pending, so the rtl tool item fails it
alone. Every planted fault is caught, and the record check finds
runs/signoff.csv equal to the run's figures.

The picture of the routed layout is runs/t25_routed.png.

Not checked
-----------

- The number of placed instances was not read on this run.
- The tree stage's clk_core insertion check fails on estimated wires, as
  on t24 and t20, and was judged by the routed figure.
