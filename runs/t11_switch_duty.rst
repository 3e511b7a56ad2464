Duty distortion of clk_core
===========================

The switch simulation on the routed t11b netlist (make switch-sim, extracted
wires) completed every switch and matched the model, but register clock pins
saw low pulses of 382 ps at SS, against the 400 ps that the specification
asks. At FF the shortest pulse was 404 ps.

Diagnosis
---------

The rising and falling edges of clk_core were traced in one OpenSTA session
at SS on sign-off's SS parasitics of t11b (func_bi), from the switch's merge
gate to the clock pin of u_window.fill_bank_stage3[0]:

.. list-table::
   :header-rows: 1

   * - Point
     - Rising edge
     - Falling edge, less half a period
     - Falling edge later by
   * - u_switch.u_merge/Y
     - 97.5 ps
     - 110.6 ps
     - 13.1 ps
   * - register clock pin, after ten buffers
     - 366.5 ps
     - 400.2 ps
     - 33.7 ps

The source's falling edge arrives 33.7 ps later than its rising edge, so the
high pulse widens to about 450 ps and the low pulse shrinks to about 383 ps,
as the simulation showed. The test mux, clock gate and OR gate of the switch
add 13.1 ps, and the ten BUFx16f and BUFx12f stages of trunk and tree add
20.6 ps, about 2 ps a stage. The Liberty tables of these buffers are nearly
symmetric for equal input slews, so most of the stage difference comes from
slower falling slews on the routed wires.

Fix not yet made
----------------

A buffer tree only accumulates the difference. An inversion in the trunk and
another at the leaves would reverse it over the tree, but the tree's clock
gates sit between them, and an inverted clock would change the gates'
latch phase. A shorter tree, or a switch whose gates fall faster, would
reduce it. The item stays open in signoff/pending (switch_routed).
