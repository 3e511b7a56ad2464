Grade g133 with the release 1.3 switch (trial t21)
==================================================

Run t21 builds the grade g133 from the tree with the release 1.3 switch
RTL of a39def1, to judge the new placement's pulse and insertion margins at
the tree stage before a run of record. It is not a run of record. It was
built in a worktree of the tree at eight threads with an empty build folder
(/var/cache/karaka/g13trial), from synthesis to the tree stage on
e4384bf's flow with a39def1's RTL, and from detailed routing on with
7251363's flow, whose only change of a grade input is the ECO route's
spacing rule step. Sign-off ran without ``--record``.

Tree stage
----------

A first trial on an earlier draft of the RTL (before the 16-cycle want)
placed the tree badly: 23 registers more than 40 um from their leaf
buffers, and an estimated insertion of 478.9 ps with 94.9 ps of skew. It
was not carried further. The RTL of a39def1 gave the numbers below, with
the tree stage's settings unchanged (a BUFx16f root, BUFx12f levels, the
INVx3 merge inverter and the trunk of two buffers).

.. list-table:: Tree stage at SS, edge trace and clock tree check
   :header-rows: 1

   * - Figure
     - t20 (release 1.2)
     - t21
   * - clk_core latest rise, func_bi
     - 454.3 ps
     - 448.6 ps
   * - clk_core skew
     - 66.2 ps
     - 62.7 ps
   * - low pulse, func_bi
     - 363.5 ps
     - 363.7 ps
   * - worst duty distortion
     - 11.5 ps
     - 11.3 ps
   * - distant registers buffered
     - 1
     - 1

Both margins held at the tree stage, so the run went on to routing.

Routing and ECO
---------------

Detailed routing ended with no violations. The ECO stage held back the
spacing rule on the 152 tree nets that kept their wires, routed in one
pass without a DRT-1231 stop, and took 19 minutes in place of t20's 93::

   ECO route: non-default rules held back on 152 nets that keep their wires
   6_6_eco_check_after.rpt: 693 markers
   ECO rule check: 0 new markers, 0 new of a known class, 4 markers gone

Sign-off
--------

``make GRADE=g133 signoff`` (without ``--record``) gave SIGNOFF FAIL with 25
checks passed, rtl open (the tool row) and three failed:

- gatesim failed only on its two pending rows, since switch_release now
  passes on the synthesized and the final netlist. The rows leave the list.
- exceptions found two exceptions of constraints/crossings.tcl that match no
  path: the crossing from clk_sb into clk_core, which carried active_sb to
  the select register. Release 1.3 synchronizes CTRL.RATE there instead, so
  the two lines are removed. Run again after that on the same database,
  exceptions passes 3 of 3 and constrained 26 of 26.
- record compares with t20's figures in runs/signoff.csv and failed on the
  count of excepted endpoints (2,816 against 2,761).

.. list-table::
   :header-rows: 1

   * - Figure
     - t20 (release 1.2)
     - t21
   * - setup slack
     - +21.0 ps
     - +25.5 ps
   * - hold slack
     - +7.4 ps
     - +8.0 ps
   * - power
     - 88.0 mW
     - 88.0 mW
   * - IR drop
     - 1.27%
     - 1.17%
   * - placed cells
     - 48,031
     - 47,987
   * - synthesized cells
     - 39,508
     - 39,406
   * - clk_core insertion, func_bi (limit 420 ps)
     - 416.2 ps
     - 414.4 ps
   * - clk_core skew
     - 66.6 ps
     - 69.7 ps
   * - forwarded clock
     - -15.8 ps
     - -8.2 ps
   * - SLVT share
     - 0.81%
     - 0.70%
   * - switch simulation, shortest low pulse SS / FF (limit 360 ps)
     - 361.0 / 366.0 ps
     - 362.0 / 366.0 ps

Frozen (3 of 3), equiv, DRC, LVS, crossings (18 of 18), bench (19 of 19),
coverage and mutants pass. The four-state runs of the RTL and of the
synthesized and final netlists pass, as do the clock tree, scan chain,
scan shift, shift exception and forwarded clock checks.

What went wrong or was not run
------------------------------

- The removed exceptions changed the SDC while the own checks ran, and
  ``make`` then started the layout again from placement. It was stopped at
  the tree stage. The remaining own checks were run on the finished
  database with the stages marked old (``make -o``), and 5_place and
  6_1_stitch of this folder no longer belong to t21.
- The routed switch simulation passes at SS and FF with its existing
  sequences, with no time with both gates high. The two fault sequences and
  the coincident restart are not in it yet.
- No hand-off was built. The run of record must come from a clean clone of
  the commit that fixes the switch's remaining proof failures
  (runs/switch_proof.rst), so t21 does not close the grade.
