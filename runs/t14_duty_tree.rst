Duty distortion of the clk_core tree (t14)
==========================================

The switch simulation on the routed t13 layout saw low clk_core pulses of
388 ps at SS against 400 ps. clk_bi is high and low for 416.7 ps, so the
switch and the tree together may delay the falling edge by at most 16.7 ps
more than the rising one at any register clock pin. These runs change the
tree alone and leave the switch cells and their sizes as they are.

The distortion figures come from scripts/edge_trace.tcl at SS on placement
estimates (clock wires on M5), and insertion and skew from
scripts/check_clock_tree.tcl on the same database. Trials marked "edit"
changed cells only inside one edge trace run (its EDIT hook) on the t13
clock tree database. Builds reran only the clock tree stage, from copies of
the earlier stages of t13.

Cause
-----

On t13's tree the merge gate's output is 12.4 ps late, and the 792 buffer
stages of clk_core add 1.2 ps each on average. The root buffer adds 7.6 ps
because the trunk from the switch reaches it with a 170 ps slew. The 22
delay buffers that drive one buffer add 1.6 ps each on average. The stage
loads are light (median 9.8 fF, 90% below 16.1 fF), and the input slews have
a median of 40 ps and reach 69 ps at the 90th percentile. One path as the
edge trace sees it, where late is fall less rise less half a period:

::

  u_switch.u_merge/Y             OR2x6     late 12.4  slew 78/62
  clkbuf_0_clk_core/A            BUFx12f   late 11.0  slew 170/162
  clkbuf_0_clk_core/Y            BUFx12f   late 18.6
  clkbuf_1_1__f_clk_core/Y       BUFx12f   late 17.3  slew 60/46
  clkbuf_leaf_1_clk_core/A       BUFx12f   late 16.9  slew 70/59
  clkbuf_leaf_1_clk_core/Y       BUFx12f   late 19.3
  delaybuf_7 to delaybuf_10      BUFx12f   late 19.3 to 26.7
  _69974_/GCLK                   ICGx3     late 27.0
  u_position.lane_base[3][18]    SDFHx1    late 29.4

The SS LVT tables give the falling delay less the rising delay of one
buffer stage with equal input slews:

.. csv-table::
   :header: "Cell, input slew", 5 fF, 10 fF, 20 fF, 40 fF

   "BUFx12f, 25 ps", +2.2 ps, +1.9 ps, +1.2 ps, -0.7 ps
   "BUFx12f, 100 ps", +5.4 ps, +5.2 ps, +4.6 ps, +3.0 ps
   "BUFx12f, 165 ps", +8.0 ps, +7.8 ps, +7.3 ps, +5.8 ps
   "BUFx6f, 25 ps", +2.1 ps, +1.4 ps, -0.4 ps, -4.4 ps
   "BUFx4f, 25 ps", +1.8 ps, +0.7 ps, -2.2 ps, -8.3 ps
   "INVx8, 25 ps (rise less fall)", +2.0 ps, +2.7 ps, +3.9 ps, +6.8 ps

A buffer only balances when it is loaded well past the usual loads of the
tree, and a slow input moves the balance point further out. The difference
of an inverter also grows with its load, but it changes sign from one stage
to the next.

Attempt 1: loaded buffer stages
-------------------------------

We chose a buffer for every stage from the tables, at the stage's load and
input slews, among BUFx4f to BUFx24 and without a slower output slew than
the stage had. The choice kept BUFx12f on 691 stages and took BUFx6f for
55, BUFx16f for 45 and BUFx24 for one, for a predicted gain of 0.07 ps a
stage. The edge trace found the worst pin 3.3 ps worse, because a smaller
cell hands the next stage a slower slew, which that stage turns into more
falling delay.

We then rebuilt the tree with leaf clusters of up to 40 registers within
80 um, to load the leaf buffers near their balance point, and with
`-delay_buffer_derate 0` against the lone delay buffers (build/t14b, a
scratch copy of the stage script of edf9b25 with those three options). The
leaves drive 40 registers, but the builder still added 25 delay buffers and
the stages above the leaves became lighter. The distortion did not move,
and the skew went over its limit.

A search that swapped each stage's cell and read the new arrivals in the
same timer run was dropped. A swap removes the estimated wires of the nets
at the cell's inputs. In a test, an arrival read after a swap and a swap
back was 37 ps early, and the choices of such a search were wrong. Wire
loads must be read before any swap, or the wires estimated again.

Attempt 2: inverter pairs
-------------------------

Tree buffers become inverters wherever a net need not carry the true clock.
Every register, clock gate, SRAM buffer and the in_clk buffer must see an
even number of inversions. A buffer that drives one of them keeps even
parity, and every other buffer takes the parity opposite to most of its
loads. Each gate's subtree therefore holds its own pairs, and the root and
the levels above the gates hold theirs. Of 782 tree buffers, 685 became
inverters.

Equal inverters (all INVx8) cancelled less than hoped, because the first
stage of a pair often drives several inverters while the second drives a
few registers. Sizing the pair so that the second stage is the more loaded
one turns its residue negative, which offsets the switch. All first stages
at INVx13 and all second stages at INVx4 brought the worst pin to 8.6 ps,
but the latest arrival rose by 65 ps.

The flow therefore sizes each inverter from its load, bottom up, at 0.8 fF
per unit of drive for the first stage and 4 fF for the second
(flow/6_2_cts.tcl, INVERTER PAIRS and INVERTER SIZES). With 3 fF for the
second stage (build/t14c, a scratch copy of that script) the tree was 13 ps
faster, but the worst pin reached 16.7 ps.

The pairs go in before the delay buffer trim and the choice of SRAM feeds,
so that both see the new arrivals. The trim keeps delay stages that became
inverters, since removing one would invert the clock below it. The same
step on t13's finished tree, after its SRAM feeds had been chosen, left five
SRAMs and the registers near them at up to 20.7 ps.

On the first build the in_clk buffer, which drives only its port, left
30.7 ps ahead of the mean register arrival (limit 30 ps). The last stage
before the registers is now a small, heavily loaded inverter. The stage
therefore moves the buffer onto the leaf net when that is nearer the mean:

::

  in_clk fed from clknet_leaf_114_clk_core_regs, -3.5 ps from the register mean (-29.4 ps from the other feed)

Results
-------

Worst and mean are the lateness of the falling edge over all 6,194 clk_core
sinks (registers and SRAMs), and the low pulse is 416.7 ps less the worst.
Insertion and skew are from scripts/check_clock_tree.tcl, or for the edit
trials from the arrivals of the edge trace at the same sinks. Trials marked
"not run" had only the edge trace in func_bi.

.. csv-table::
   :header: Case, Database and commit, Worst func_bi, Mean, Low pulse, Insertion, Skew, Worst func_sb

   t13 tree, "build/t13/6_2_cts.odb, 8746a46", 29.7 ps, 24.0 ps, 386.8 ps, 444.9 ps, 67.9 ps, 29.2 ps
   "1, table choice per stage", edit on t13, 33.0 ps, 26.7 ps, 383.5 ps, 442.5 ps, not run, not run
   "1, leaves of 40, no delay padding", "build/t14b/6_2_cts.odb, edf9b25 with options", 29.9 ps, 24.1 ps, 386.6 ps, 452.4 ps, 81.6 ps, 29.3 ps
   "2, all INVx8", edit on t13, 24.7 ps, 17.7 ps, 391.8 ps, 467.1 ps, 101.6 ps, not run
   "2, INVx13 then INVx4", edit on t13, 8.6 ps, -1.3 ps, 407.9 ps, 510.1 ps, 80.1 ps, not run
   "2, sized, second stage 3 fF", "build/t14c/6_2_cts.odb, 7ecc8c8 with 3 fF", 16.7 ps, 9.8 ps, 399.8 ps, 458.6 ps, not run, 16.2 ps
   "2, sized, second stage 4 fF", "build/t14a/6_2_cts.odb, 7ecc8c8", 15.1 ps, 7.5 ps, 401.4 ps, 471.5 ps, 76.9 ps, 14.6 ps

The merge gate's output stays 11.7 ps late on t14a, so the tree now adds
3.4 ps at the worst pin, against 17.3 ps on t13. Other figures of t14a
against the tree stage of t13:

.. csv-table::
   :header: Figure, t13, t14a

   Setup WNS after repair (margin 10 ps), 13.7 ps, 11.4 ps
   Hold WNS after repair (margin 5 ps), "5.0 ps, 2,694 buffers", "5.0 ps, 730 buffers and 128 resized cells"
   Area added by hold repair, 0.9%, 1.7%
   "in_clk against the register mean, func_bi", -18.4 ps, -4.6 ps
   "in_clk against the register mean, func_sb", -18.4 ps, -4.6 ps
   "Worst register clock slew at TT, estimated wires", 41.6 ps, 56.3 ps (limit 60 ps)

What limits it
--------------

The switch takes 11.7 ps of the 16.7 ps, which leaves 5 ps for the tree at
any pin. With pairs the tree adds 3.4 ps at the worst pin, and the low
pulse is 401.4 ps on estimated wires. Earlier routed results lost about
1 ps against their estimates, which leaves about 0.4 ps of margin. More load
on the second stages lowers the distortion further, but every step costs
insertion delay, as the INVx13 then INVx4 case and the two sized builds
show.

Insertion is the cost. On these estimates t13's tree already read 444.9 ps
against 420 ps, and routed it measured 399.8 ps. t14a reads 26.6 ps more.
If the routed gap stays at 45 ps, the routed insertion comes to about
426 ps, over the limit. Skew rose from 67.9 ps to 76.9 ps, inside 80 ps.

Not checked
-----------

- Nothing was routed, so the switch simulation, the routed insertion and
  the sign-off clock slew of t14a are unknown. The slew at TT comes from a
  scratch timing run on estimated wires.
- scan_clk runs through the same tree. Its parity is even at every register
  by construction, but scan_shift was not timed on t14a.
- The func_sb and scan_shift repair stages and the global route reports
  were not run on t14a.
- The pulses at FF, where t13's routed switch simulation gave 403 ps, were
  not traced.
- The setup slack after repair is 2.3 ps below t13's, though above the
  10 ps margin of the stage, and hold repair needed more resizing.

Outcome
-------

The switch cells of runs/t14_duty_switch.rst reach 404 ps in the routed
switch simulation of t13 with the tree unchanged, and cost about 8 ps of
insertion on t13's routed tree. The run of record therefore routes that
attempt and not this one. The two do not add. With the new switch the merge
output is already 5 ps early, and the sized pairs would pull the falling
edge further ahead and shorten the high pulse.

Commit 7ecc8c8 is not on main. Its change to flow/6_2_cts.tcl is kept as
runs/t14_duty_tree_inverter_pairs.patch (git show of that commit, for
patch -p1 against flow/6_2_cts.tcl of edf9b25).
