First placement at TAPS = 8
===========================

The first run through placement was made on commit 7e2b441 with the RTL as
committed. It legalized cleanly, but ``make place`` stopped in the scan_shift
timing session, and the two functional modes passed only because the run read
a private copy of the constraints. That copy added an output delay on
``in_clk``, which the committed constraints do not have.

Cause
-----

The flow's check_setup gate saw two kinds of unconstrained endpoint:

- ``in_clk`` in every mode. It is the output port that carries the forwarded
  ``clk_core``, so it has a generated clock on it and no output delay, and the
  timer lists it as an endpoint without a constraint.
- 12,345 endpoints in scan_shift. The SDC holds ``scan_en`` and ``test_mode``
  at 1, and OpenSTA passes no clock edge through an ICG whose test enable is a
  constant 1. The datapath gates take ``scan_en`` on SE, and the clock
  switch's bi gate takes ``test_mode``, so all of ``clk_core`` was unclocked in
  shift.

From the scan_shift session::

    Error: report_place.tcl, 8 check_setup found problems, see build/flow/5_place_scan_shift_check_setup.rpt
    Warning: There are 12345 unconstrained endpoints.
      in_clk
      _59969_/ENA

Fix
---

The flow now accepts exactly the output ports that are the source of a
generated clock, found from the clocks by query, and fails on any other line
of the check_setup report. In its own scan_shift sessions it removes the case
analysis on ``scan_en`` and ``test_mode`` after reading the SDC and gives both
the scan ports' input budget (40% of ``scan_clk``). Removing only ``scan_en``
was tried first on this database and left 18,156 endpoints, because the
switch's bi gate still blocked ``clk_core`` and the 6,090 SE pins then had no
budget. Sign-off's modes keep both case analyses.

The check was run again on this run's database with the committed
constraints:

.. list-table::
   :header-rows: 1

   * - Mode
     - Unconstrained endpoints, before
     - After
   * - func_bi
     - 1 (``in_clk``; 0 with the private copy)
     - 0 (``in_clk`` accepted)
   * - func_sb
     - 1 (``in_clk``; 0 with the private copy)
     - 0 (``in_clk`` accepted)
   * - scan_shift
     - 12,345
     - 0 (``in_clk`` accepted)

The check was seen to fail on two bad inputs: func_bi without the generated
clock on ``in_clk`` (one endpoint, not accepted) and scan_shift without the
release of the test controls (12,212 lines not accepted).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Placed instances
     - 42,367
   * - Design area, macros included
     - 16,850 um2 (50%)
   * - Final global placement overflow
     - 0.0995
   * - func_bi setup WNS, TNS (SS)
     - -84.3 ps, -1,618.3 ps
   * - func_sb setup WNS (SS)
     - +15.9 ps
   * - Hold WNS, TNS (FF)
     - -14.4 ps, -1,283.0 ps
   * - Placement run time, 8 threads
     - 240 s

The worst func_bi path runs from ``in_valid`` through 16 cells into
``u_writer.ready_held`` (arrival 863.8 ps against 779.5 ps), which is RTL
work.

Not checked
-----------

- Timing in scan_shift was never reported for this run.
- The SE budget on ``scan_en`` and ``test_mode`` is the flow's choice, not a
  constraint, so sign-off does not see it.
