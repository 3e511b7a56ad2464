Faults in the project checks
============================

Besides the installed ``signoff`` command, ``make signoff`` runs the
project's own checks on the final database. Each of these checks now has a
``[[fault]]`` entry at the end of signoff/karaka_sinc.toml with
``release = true``, so that a release run plants it. signoff copies the
project and its build, runs the check on the clean copy, damages a second
copy and runs the check again. The fault passes only when the clean run
passes and the damaged run fails with the expected line. The scripts and
the patch that make the damage are in tests/faults/.

Every damage is made on the copy that signoff hands over. A database is
edited by an OpenROAD script that finds its target by query, writes the
result beside the database and renames it over the copy, so nothing outside
the copy is written. The commands name the build ``$flow`` and the final
stage ``$final``, which default to build/flow and 6_final.

Faults
------

.. list-table::
   :header-rows: 1

   * - Check
     - Fault
     - Damage
     - Line printed on the damaged copy
   * - scripts/scan_shift_sim.sh
     - scan_shift_gate_closed
     - SE of the clock gate with the most scan flops behind it (u_position.u_position_gate, 215 flops) tied to a tie-low net
     - ``SCAN SHIFT FAIL 3 of 16 chains``
   * - scripts/check_scan_chains.tcl
     - scan_chain_swapped_inputs
     - SI pins of the fifth and ninth flops of chain 0 swap nets
     - ``FAIL chain 0: SI of u_output.fifo_entry[6][53]$_DFF_P_ does not come from u_output.fifo_entry[0][53]$_DFF_P_``
   * - scripts/fourstate/run.sh on the RTL
     - fourstate_rtl_ack_reset
     - patch that stops the reset branch of sinc_registers from clearing ``ack_held``
     - ``checked  reg_ack: unknown in 160 samples, first 26.075 ns, last 30.050 ns, now 0``
   * - scripts/fourstate/run.sh on the final database
     - fourstate_final_open_ack
     - D pin of ``u_registers.ack_held`` left open
     - ``FOURSTATE FAIL sequence: 6 checks failed``
   * - scripts/check_clock_tree.tcl
     - clock_tree_weak_leaf
     - clock buffer with the most register clock pins (23) swapped from BUFx12f to HB1xp67
     - ``FAIL clk_core insertion 447.8 ps is over 420 ps in func_bi``
   * - scripts/check_forwarded_clock.tcl
     - forwarded_clock_from_root
     - in_clk buffer fed from the merge gate output instead of its tree leaf
     - ``FORWARDED CLOCK FAIL func_bi: in_clk leaves -249.1 ps from the mean clk_core register arrival``
   * - scripts/check_vt_share.tcl
     - vt_share_slvt
     - every third logic cell swapped to its SLVT master (15,919 of 47,758)
     - ``FAIL SLVT share 33.33% is over 28.0%``
   * - scripts/check_floorplan.tcl
     - floorplan_pins_swapped
     - out_data[0] and out_data[1] exchange their pin shapes
     - ``FAIL south pin order differs from the output bus then the ingest bus``
   * - scripts/check_shift_exceptions.tcl
     - shift_exception_stage_on_chain
     - SI of the first flop of chain 14 taken from ``u_cfg_reset.stage[0]``
     - ``FAIL u_cfg_reset.stage[0]$_DFF_PN0_ reaches u_registers.rdata_held[19]$_SDFF_PN0_/SI``
   * - scripts/switch_sim/run.sh
     - switch_gates_open_together
     - ENA of the clk_sb gate moved to the enable of the clk_bi gate
     - ``ERROR at 185.973 ns [clk_bi after reset]: clk_core  low pulse of 302.0 ps at merge gate``
   * - scripts/check_views.py
     - views_lef_pin_missing
     - PIN reg_ack deleted from the LEF view
     - ``FAIL lef: no pin for port reg_ack``

The clean copies printed ``SCAN SHIFT PASS 16 chains, 697 edges``,
``SCAN CHAINS PASS``, ``FOURSTATE PASS sequence`` (RTL and final database),
``CLOCK TREE PASS func_bi``, ``FORWARDED CLOCK PASS func_bi`` at -18.4 ps,
``VT SHARE PASS``, ``FLOORPLAN CHECK PASSED``, ``SHIFT EXCEPTIONS PASS``,
``SWITCH_SIM PASS 6_final ff`` and ``views: 12 files consistent``. No check
needed a change to fail on its bad input.

Runs
----

The build was a copy of the t13 build (RTL 443a664, final database, scan
chain list, flow SPEF and hand-off views) under the branch's build folder,
with the stamps rewritten. A release run also runs every other check, and
``--release`` refuses ``--only``. We therefore ran the same entries without
the ``release`` key from an uncommitted copy of the configuration
(signoff/faults_try.toml), each run with ``--only faults -j 4 -v``. Every
run printed the lines in the table above.

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - Project
     - Result
   * - build/signoff/faults1
     - build/t14, named by ``-D flow=build/t14``
     - first form of the fault scripts, before main's commits up to 6010b9d
     - 11 of 11 passed, 861 s
   * - build/signoff/faults2
     - the same copy moved to build/flow, defaults
     - scripts sharing tests/faults/database.tcl, same base
     - 11 of 11 passed, 829 s
   * - build/signoff/faults3
     - build/flow, defaults
     - this branch on main 6010b9d (new clock switch RTL and views check)
     - 11 of 11 passed, 840 s

The single checks in faults3 took these times:

.. csv-table::
   :header: Check, Clean (s), Damaged (s)

   scan shift simulation, 460, 351
   switch simulation at FF, 300, 106
   "clock tree, func_bi", 70, 84
   "forwarded clock, func_bi", 57, 62
   "four-state, final database", 49, 47
   "four-state, RTL", 4, 2
   "scan chains, shift exceptions, floorplan, views, SLVT share", 7 to 22, 7 to 21

The machine was shared, with a load between 20 and 30 on 15 cores. The
scan shift simulation spends most of its time in the Verilator build on one
thread. The switch simulation stops early on the damaged copy, at the first
run of short pulses.

Choices
-------

- The commands call the scripts as ``make signoff`` does, not through make.
  t13 was built before flow/settings.tcl last changed, so
  ``make -n layout-reports BUILD=build/t14`` lists every stage from
  synthesis on, and a make target in the copy would start a rebuild.
  views_lef_pin_missing uses ``make check-views``, which has no
  prerequisites.
- The switch simulation runs at FF only. At SS the clean routed database
  fails with low pulses of 388 ps (signoff/pending, switch_routed), and a
  fault there could not pass clean.
- The forwarded clock check reads the flow's SS extraction of func_bi
  (build/flow/6_final_func_bi_ss.spef). ``make signoff`` gives it the SPEF
  of the sign-off output folder, which the run of record empties while it
  runs.
- The clock tree and forwarded clock faults run in func_bi only. func_sb
  uses the same scripts with its own constraints.
- Files over 1 MB that a command reads are listed under ``needs``, because
  a build past 3 GB is copied only in part.
- Scan shift and switch runs are pinned to one thread, so that ``-j 4``
  holds four threads in all.

Not checked
-----------

- A full ``signoff run signoff/karaka_sinc.toml --release``, which plants
  these faults with ``release = true``, was not run. It needs every other
  check on a complete build.
- The hand-off mode of scripts/check_views.py (``make check-handoff``, with
  the database, pin table and switch logs) has no fault. t13 has no
  hand-off set, and ``make signoff`` does not build one.
- The database faults ran on t13, which does not carry the clock switch
  change of 05f651f. The scripts find their targets by query and by RTL
  names that this change keeps (u_switch.u_gate_bi, u_gate_sb, u_merge).
- The four-state run on the synthesized netlist (the second half of
  ``make fourstate``) has no fault of its own. It uses the same testbench
  and netlist wrapper as the run on the final database, which has one.
- No fault was tried at SS in the switch simulation, nor in func_sb in the
  clock tree and forwarded clock checks.
