Register comparison after scan stitching
========================================

signoff's rtl check compares the RTL with the final netlist register by
register, with scan_en and test_mode held at 0. On the routed t11b layout it
failed, while the same check passed on the synthesized, scanned and placed
databases of the same run (``-D final=STAGE``). The check's own lines on the
stitched database of t11b:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 200 s
           fail registers: 224 of 6703 registers' next states differ from the RTL: u_lane0.carry_register[14], u_lane0.carry_register[15], u_lane0.sum_register[13], u_lane0.sum_register[14], u_lane0.sum_register[15] and 219 more
           note: compared only with scan_en = 0, test_mode = 0
           note: 36 registers of the RTL have no partner: u_position.tag_pipe[7][7], ...
           note: 144 registers of the final netlist have no partner: extract_word[10], ...

Bisection
---------

The stitch stage changes three things: SI pins and the scan-out buffers,
the clock switch's placement, and repair_design. Variants of the stage were
run on t11b's placed database, and a copy of the routed database was
rewired by scripts/loop_scan_inputs.tcl. Each was judged by
``signoff run --only rtl`` alone.

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - placed (5_place), every SI on its own flop's QN
     - pass
   * - stitched, SI rewiring and scan-out buffers only
     - 20 differ, 204 unmatched, 180 on one side only
   * - stitched, everything but repair_design
     - same as above
   * - routed t11b (6_final)
     - same as above
   * - routed t11b with every SI tied back to its own QN (make rtl-looped)
     - pass, 6 of 6 items

The SI pins alone decide the verdict, and with scan_en at 0 they are unread.
A likely reason, not confirmed from the check's logs, is that a flop whose
SI is its own QN reads as a register with an enable, which the check can
merge with its equals as it does on the RTL side, and a stitched one does
not. equiv proves the final netlist equal to the
synthesized one, with every register's clock, edge and reset, and the
netlist passes every gatesim run.

The item stands in signoff/pending as a tool item. Until the check ignores
unread pins, the comparison on the placed database, equiv on the final
netlist, and scripts/check_scan_chains.tcl (every SE from scan_en through
buffers only) stand in for it. No RTL or netlist change was made for it.
