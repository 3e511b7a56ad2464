Run t17: release 1.1 from a clean clone, stopped at the ECO's rule check
=========================================================================

t17 is the first try at release 1.1's run of record from a clean clone
(/work/rec17, build/ a link to an empty folder, the lock copied in, ten
threads everywhere). It did not reach a final database.

Steps
-----

- ``make build/v1.0/checked.stamp BUILD=build/flow THREADS=10`` at 4e72226
  built release 1.0 from a worktree of 56bcd51 into build/v1.0 (64 minutes:
  detailed route 22.5 minutes, the ECO stage 24.5 minutes) and checked it
  against eco/v1.0.sha256:

  .. code-block:: text

     ok   6_final.def cfd5d8f9782dc5eb869f60519d2e7b8ac0fe040ea0a89cea1994f7a00b610f04
     ok   6_final.v 48fcbe5aa43f6e4d5d675fb447da2e636e661293e548589c1e52b69462f9e2df
     ok   6_final.gds 2d9634a3bd15ce8cc3892f64a59a709b7a8a4bf1abd79985395e41666635c602

  So release 1.0 rebuilds to the byte a third time, on another machine.

- The clone was brought to 3e689ce (own checks only: four-state cell
  models, the ECO's chain list), which changes no input of release 1.0, and
  ``make signoff BUILD=build/flow THREADS=10 SIGNOFF_ARGS=--record`` was
  started. It synthesized the new RTL, patched the switch (36 s), ran the
  rule check of release 1.0's database (118 s, 30 GB) and the ECO stage
  8_2_eco.

The ECO stage
-------------

The repairs came out as in t16: nothing to repair in func_bi and func_sb,
hold in scan_shift at FF from -1.0 ps to +7.7 ps with 3 cells. The detailed
route of 268 nets took 22.7 minutes with no violation, and the rule check
then found the same four markers as t16, on one M3 jog of u_switch.ack_sb:

.. code-block:: text

   8_2_eco_check_after.rpt: 658 markers
   ECO rule check: 4 new markers, 0 markers gone
   new marker: {Metal Spacing} u_switch.ack_sb {(3.9600, 10.4990) - (3.9780, 10.5070) on Layer M3}
   new marker: Lef58EolKeepOut u_switch.ack_sb {(3.9780, 10.4990) - (3.9780, 10.5070) on Layer M3}
   new marker: Lef58EolKeepOut u_switch.ack_sb {(3.9600, 10.4990) - (3.9600, 10.5070) on Layer M3}
   new marker: Lef58EolKeepOut u_switch.ack_sb {(3.9600, 10.4990) - (3.9780, 10.5070) on Layer M3}

The first reroute of that net (22.6 minutes) gave the same jog and the
corner spacing marker between _02630_ and net5332, again as in t16. The
second reroute was stopped, since the first had shown that routing alone
does not clear the jog.

Cause
-----

The patched database (8_1_patch.odb) puts the driver of u_switch.ack_sb,
the new inverter u_switch.eco_38601_ (INVx1), at x 3.834 to 3.996 um in the
row at y 10.26 um, abutting another new inverter on its right and a new tie
cell above. The markers lie on that cell's right edge at the row's top
(x 3.960 to 3.978, y 10.499 to 10.507). The new cells were legalized
without padding, so the cone's 180 logic cells packed side by side in a
window that had 26,461 fillers' worth of free sites.

Trial after this run: flow/8_1_patch.tcl gave every new cell other than
the two gates one site of padding on each side for its detailed placement
(ac890a2). The driver then stood at (7.074, 6.480) um. 8_2_eco on that patch,
in the project's own checkout from the same release 1.0 build, routed with
no violation but its rule check found 12 new markers (666 against 654), all
on M3 at x 7.99 to 8.01 um, y 9.0 to 9.55 um, on clk_sb_switch,
u_switch.sb_rst_n_eco and u_switch.bi_rst_n_eco (end-of-line keep-out and
spacing). Padding spread the cone towards clkbuf_sb_switch and made it
worse, so it was taken out again; the run was stopped before its reroute.
The markers on both tries sit where a new cell's pin is reached on M3 next
to another new net's M3 end, so the next step is to read those pin accesses
in the routed database rather than to move cells at random.

Not run
-------

The final database, ``signoff run --record``, the own checks, ``make
handoff`` and the release run of release 1.1. The run of record is still
to be made.
