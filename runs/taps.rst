Choice of TAPS
==============

TAPS is set to the value from 6 to 10 whose placed instance count comes
nearest 50,000. The first placement at TAPS = 8 gave 42,367 instances, so we
placed TAPS = 9 and TAPS = 10 side by side in build/flow_t9 and
build/flow_t10, four threads each, from the same tree (commit 7e2b441 with
uncommitted edits to sinc_clock_switch, sinc_registers and
sinc_segment_writer). Both runs passed every check of ``make place``.

Each tap adds about 2,200 cells after synthesis and about 2,450 placed
instances (multipliers, adder tree and tap registers in four lanes). TAPS = 10
gives 47,291 instances, 2,709 short of 50,000, and is the nearest value in the
accepted range. TAPS = 11 would come closer, but it is outside the range.
TAPS = 10 is now the RTL's default, and the flow takes its TAPS from there
unless make is given another.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells after synthesis
     - Placed instances
     - Design area (SRAMs included)
     - Core
     - Setup WNS func_bi
     - Setup WNS func_sb
     - Hold WNS (FF)
   * - 8 (first run)
     - 34,192
     - 42,367
     - 16,850 um2
     - 231.552 um by 144.720 um
     - -84.3 ps
     - +15.9 ps
     - -14.4 ps
   * - 9
     - 36,563
     - 44,880
     - 17,166 um2
     - 231.552 um by 144.720 um
     - -73.0 ps
     - +94.0 ps
     - -14.5 ps
   * - 10
     - 38,771
     - 47,291
     - 17,485 um2
     - 235.008 um by 146.880 um
     - -95.1 ps
     - +71.9 ps
     - -14.7 ps

At TAPS = 10 the outline grows by one height step, and the middle gap of the
SRAM row widens from 32.9 um to 36.3 um. Utilization after placement is 51%
at both values.

The worst func_bi path is the same at both values and is not in the lanes::

    -95.1 cfg_start_numerator[1]$_SDFFE_PN0P_ -> u_position.lane_base[1][19]$_DFF_P_

The start position of each lane is computed from the START numerator in one
cycle. That is RTL work, and it does not move with TAPS.

Not checked
-----------

- The RTL changed between the first run and these two, so the step from 8
  to 9 mixes TAPS with the RTL edits. The step from 9 to 10 does not.
- These two runs predate the buffering of ``scan_en``, which left one net
  with about 6,200 loads. Their scan_shift setup WNS (-23,100 ps and
  -25,494 ps) is that net and says nothing about the design. The buffering
  adds 300 instances, which does not change the choice.
- The lane multipliers' timing at TAPS = 10 after the tree and routing is
  not known yet.
