Duty distortion trials on the t12 tree
======================================

The switch simulation on the routed t11b netlist saw low clk_core pulses of
382 ps at SS against 400 ps (runs/t11_switch_duty.rst). These trials look
for the stages that delay the falling edge and at what a change of clock
cells would gain. They ran on the database that the clock tree stage of run
t12 wrote (commit 3e5201b), in OpenSTA sessions at SS in func_bi, with
placement-estimated wires (clock wires on M5), one change at a time,
resized in place with replace_cell. The scripts lived in a scratch folder
and are not part of the flow; the figures are from their logs.

Each figure is how much later the falling edge arrives than the rising one,
less half a period of clk_bi. A register sees a low pulse shorter than the
source's by this much.

Liberty alone
-------------

Chains of ten equal buffers, 30 ps input slew, equal load on every stage,
SS LVT tables:

.. list-table::
   :header-rows: 1

   * - Cell
     - 10 fF a stage
     - 25 fF
     - 50 fF
   * - BUFx12
     - +32.1 ps
     - +15.7 ps
     - -5.2 ps
   * - BUFx16f
     - +19.5 ps
     - +8.1 ps
     - -6.8 ps
   * - BUFx12f
     - +8.1 ps
     - -6.6 ps
     - -26.2 ps
   * - BUFx6f
     - +0.7 ps
     - -23.3 ps
     - -63.5 ps
   * - BUFx24
     - +37.5 ps
     - +28.9 ps
     - +17.5 ps

Lightly loaded buffers delay the falling edge, heavily loaded ones the
rising edge. The switch's own cells (AO22x2, ICGx4, OR2x6) come out within
5 ps either way in such a chain.

On the tree
-----------

Baseline: the test mux's output is 5.3 ps late (the port's driving cell
included), the clock gate's output 6.5 ps and the merge gate's output
12.4 ps. The root buffer adds 8.3 ps, and the 6,194 clk_core register clock
pins are 32.2 ps late on average and 39.3 ps at worst
(u_position.lane_base[3][6]). That path runs through the root, two tree
levels, four delay buffers that the builder added for balance (about 3 ps
each, as BUFx16f stages of 20 ps driving one buffer), a clock gate and two
levels below it.

.. list-table::
   :header-rows: 1

   * - Change
     - Worst
     - Mean
     - Latest rising arrival
   * - none (807 BUFx16f, 4 BUFx12, 23 delay buffers as BUFx16f)
     - 39.3 ps
     - 32.2 ps
     - 458.2 ps
   * - tree buffers to BUFx12f
     - 33.3 ps
     - 25.1 ps
     - 449.6 ps
   * - tree and delay buffers to BUFx12f
     - 29.4 ps
     - 23.4 ps
     - 445.2 ps
   * - tree to BUFx12f, delay buffers to BUFx6f
     - 29.0 ps
     - 22.6 ps
     - 454.0 ps
   * - tree to BUFx12f, delay buffers to BUFx4f
     - 29.2 ps
     - 21.6 ps
     - 472.7 ps
   * - root buffer to BUFx24
     - 41.2 ps
     - 33.4 ps
     - 467.4 ps
   * - root and its two loads as inverters
     - 34.8 ps
     - 29.7 ps
     - 464.1 ps
   * - root and the six buffers two levels below as inverters
     - 34.8 ps
     - 27.3 ps
     - 466.1 ps
   * - the same, with the rest of the tree in BUFx12f
     - 30.0 ps
     - 21.9 ps
     - 456.4 ps

An inverter pair cancels the distortion of the stages between its two
inverters, but clock gates sit three levels below the root, and a gate must
see the true clock. The pair can only span the root and the first two
levels, which carry little of the distortion.

Conclusion
----------

BUFx12f in place of BUFx16f and BUFx12 throughout the tree takes about
10 ps off the worst pin and 13 ps off the latest arrival, for less area.
That is taken into the clock tree stage. It does not close the item: the
switch's 12.4 ps and about 17 ps of tree remain against the 16 ps allowed.
What is left is the switch's share, the delay buffers below the clock
gates, and inversion pairs inside each gate's subtree, none of which was
tried here.
