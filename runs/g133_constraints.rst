Grade g133: release 1.1's constraints as read, and own checks by clock
======================================================================

The released constraint files held 833 ps as a literal in seven places and
in ``set bi_period 833``. Each is now a variable whose default is release
1.1's value (bi_period, ras_period, crossing_bound, reset_bound,
ingest_bound, and ras_period again for chain 15's 5% budget), and the grade's
top SDCs in constraints/g133/ set them to 750 ps and source the released
files. Release 1.1's SDCs as read by the timer must stay exactly as they
are. The project's own checks
were written for release 1.1's clocks, so each now takes its clock figures
as settings whose defaults are release 1.1's.

Every run below is on release 1.1's final database, t18's
8_final.odb (build/flow/8_final.odb in a clean clone), at four threads or
fewer, with the constraints as committed in 232fe81.

Constraints as read
-------------------

scripts/sdc_as_read.sh extracts constraints/ from b3fc5b2 (release 1.1) with
``git archive`` and, for each mode, reads that SDC and then the working
tree's in separate OpenROAD sessions, opened as flow/6_open.tcl does at SS,
with ``::clock_tree_built`` set and scan_en and test_mode held, as the
hand-off SDC is written. Each session writes ``write_sdc -no_timestamp``
and the timer's period of every clock. That option leaves no date or path
in the file, so no line is stripped and the files must be equal byte for
byte.

.. code-block:: text

   $ env BUILD_CHECKS=build/h_checks THREADS=2 scripts/sdc_as_read.sh /var/cache/karaka/rec18/flow/8_final.odb
   SDC_AS_READ PASS func_bi: 1061 lines equal to b3fc5b2
   SDC_AS_READ PASS func_sb: 1061 lines equal to b3fc5b2
   SDC_AS_READ PASS scan_shift: 8185 lines equal to b3fc5b2
   sdc_as_read: 3 passed, 0 failed

As a check of the method, the written files were also set against t18's
hand-off SDCs. They agree line for line once the lines that the hand-off
writer changes on purpose are left aside: set_driving_cell on the clock
ports (4 lines in the rate modes, 1 in scan_shift) and the library name in
the SRAM derate.

The script was seen to fail on bad inputs, each a copy of the working
constraints with one change, and exits 1 on each:

.. list-table::
   :header-rows: 1

   * - Input
     - func_bi
     - func_sb
     - scan_shift
   * - crossing_bound default 834
     - FAIL, 13 lines
     - FAIL, 13 lines
     - PASS
   * - ingest_bound default 834
     - PASS
     - PASS
     - FAIL, 1 line
   * - resets.tcl removed
     - FAIL, not read
     - FAIL, not read
     - PASS
   * - missing database, unknown release commit
     - FAIL before any session
     -
     -

.. code-block:: text

   <     -to [get_clocks {clk_sb}] 833.0000
   ---
   >     -to [get_clocks {clk_sb}] 834.0000
   SDC_AS_READ FAIL func_bi: 13 lines differ from b3fc5b2, see build/h_checks/bad_crossing/sdc_as_read/func_bi.diff

The grade's SDCs as read
------------------------

``scripts/sdc_as_read.sh --grade`` writes the three SDCs in constraints/g133 the same
way and reads the written files back. All three modes pass:

.. list-table::
   :header-rows: 1

   * - Figure
     - func_bi
     - func_sb
     - scan_shift
   * - clk_bi, clk_sb, clk_ras, clk_cfg periods
     - 750, 1000, 750, 4000 ps
     - 750, 1000, 750, 4000 ps
     -
   * - clk_core and in_clk (timer)
     - 750 ps
     - 1000 ps
     - scan_clk 10,000 ps
   * - set_max_delay
     - 14 commands, all 750 ps
     - 14 commands, all 750 ps
     - 1 command, 750 ps
   * - out_valid, out_data, out_mark, out_tag -max
     - 375 ps on clk_ras
     - 375 ps on clk_ras
     -
   * - out_ready -max
     - 333 ps on clk_ras
     - 333 ps on clk_ras
     -

Against release 1.1's written SDCs, the grade's differ only in numbers (no
object, clock or reference pin changes): the periods and bounds above, the
ingest budgets (300 ps in, 337.5 ps in_ready in func_bi) and the 5% scan
port budgets on clk_core and clk_ras (37.5 ps).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Script
     - What assumed release 1.1's clocks
     - Setting (default)
   * - scripts/switch_sim
     - source waveforms (416/417, 500/500 ps), clk_ras waveform, the 400 ps
       minimum, expected periods after a switch, the restart of a source
       stopped high, clk_sb's phase steps (125 ps), restart times
     - BI_PERIOD_NS (0.833), SB_PERIOD_NS (1.0), RAS_PERIOD_NS (0.833),
       MIN_PULSE_PS (400)
   * - scripts/edge_trace.tcl
     - no literal; half the source period comes from constraints/MODE.sdc
     - SDC (constraints/MODE.sdc), MIN_LOW_PS (none)
   * - scripts/check_clock_tree.tcl
     - no literal; falling-edge sinks take half the period from
       constraints/MODE.sdc
     - SDC (constraints/MODE.sdc)
   * - scripts/check_forwarded_clock.tcl
     - no literal; reads constraints/MODE.sdc
     - SDC (constraints/MODE.sdc)
   * - scripts/fourstate
     - BI_PERIOD, SB_PERIOD, RAS_PERIOD of the testbench
     - BI_PERIOD_NS, SB_PERIOD_NS, RAS_PERIOD_NS (0.833, 1.0, 0.833)

check_shift_exceptions.tcl already took SDC, and the scan shift simulation
runs scan_clk alone at 10 ns. No other script under scripts/ holds a figure
of clk_bi or clk_ras.

In the switch simulation, the stopped-source restart times (6, 11, 30 to 80
and 150 ns) keep clear of the hold window of 16 to 21 cycles of the watching
source. That window is counted in cycles, so each time is scaled by the
watching source's period against release 1.1's. With clk_bi at 750 ps, a
stopped clk_sb restarts at 5.4, 9.9, 27.0 (54.0, 72.0) and 135.1 ns, the
same cycle positions as before, while a stopped clk_bi, watched by clk_sb,
keeps its times. A pulse is now short when it is more than half a picosecond
under the minimum, because a width taken from two whole-picosecond edge times
could read 364.999 ps for 365 ps and fail a pulse equal to the figure.

Results at the defaults
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - t18
     - Now
   * - Switch simulation, SS
     - 404 ps low, 418 ps high, PASS
     - 404 ps low, 418 ps high, PASS
   * - Switch simulation, FF
     - 410 ps low, 416 ps high, PASS
     - 410 ps low, 416 ps high, PASS
   * - Clock trees, func_bi
     - clk_core 398.5 ps, skew 60.8 ps
     - clk_core 398.5 ps, skew 60.8 ps; clk_ras 183.8 / 12.1 ps, clk_cfg 194.8 / 25.7 ps
   * - Clock trees, func_sb
     - clk_core 396.4 ps, skew 60.8 ps
     - the same, PASS
   * - Edge trace, func_bi on 8_1_patch
     - 17.1 ps, low pulse 399.4 ps
     - 17.1 ps, low pulse 399.4 ps (budget 399.0 ps)
   * - Forwarded clock
     - -17.0 ps in both rate modes
     - -17.0 ps in both rate modes
   * - Four-state, RTL and 8_final
     - 2 of 2 each
     - 2 of 2 each, logs equal to t18's

The four-state run on RTL read b3fc5b2's RTL (RTL_FILES), because
rtl/sinc_registers.sv has changed for the grade since. The switch simulation's logs at SS and FF equal t18's line for line, apart
from the new first line that names the clocks and the testbench line numbers
in Icarus warnings, and both end at the same simulated time. The edge trace
of release 1.1's script (from b3fc5b2) and of the new one on 8_final with
sign-off's SS parasitics print the same lines (14.4 ps, low pulse 402.1 ps).

At the grade's clocks
---------------------

The same checks were run at the grade's clocks on release 1.1's layout,
only to see that the settings take effect. They say nothing about the
grade's own layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Switch simulation, SS, 360 ps
     - 362 ps low, 377 ps high at the clock pins, PASS
   * - Switch simulation, FF, 360 ps
     - 368 ps low, 375 ps high, PASS
   * - Switch simulation, SS, MIN_PULSE_PS=365
     - FAIL, 364 ps low pulses (497,700 errors), none of 365 ps
   * - Edge trace func_bi on 8_1_patch, MIN_LOW_PS=360
     - FAIL, low pulse 357.9 ps
   * - Edge trace func_bi on 8_final with SS parasitics
     - low pulse 360.6 ps
   * - Clock trees and forwarded clock with constraints/g133
     - as at the defaults, PASS
   * - Four-state, RTL of 232fe81 and 8_final
     - 2 of 2 each, windows from 1.501 ns

The edge trace's 17.1 ps and the SS simulation's 13 ps of duty distortion
are release 1.1's tree at 833 ps carried over to 375 ps phases, so release
1.1's tree alone would miss the grade's 360 ps in the edge trace.

Not run
-------

- The switch simulation with the grade's clocks from the database itself;
  the grade runs above reused the netlist, SDF and probes written from
  8_final by the default runs (``run.sh --views``). The SDF is written with
  constraints/func_bi.sdc, whose drivers, loads and derates are the grade's.
- No check on the grade's own database, which does not exist yet.
