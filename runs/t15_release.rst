Release runs on t15
===================

``signoff run signoff/karaka_sinc.toml --release -D flow=build/flow`` ran
twice on the build of the run of record t15, after ``make signoff`` and
``make handoff``. A release run judges every check with no pending list
and plants the eleven faults of the own checks (runs/t14_faults.rst) in
copies of the project.

First run (e6296fe, ten threads)
--------------------------------

::

  FAIL  rtl          5 of 6 items passed, 704 s
          fail registers: 224 of 6716 registers' next states differ from the RTL: ...
  FAIL  faults       10 of 11 items passed, 569 s
          fail clock_tree_weak_leaf: the command exited with 0 and did not print 'CLOCK TREE FAIL func_bi'
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL karaka_sinc (not signed off): 28 passed; failed: rtl, faults; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in the run of record. The rtl failure is the
tool item of signoff/pending, which a release does not excuse.

The fault clock_tree_weak_leaf put the weakest buffer in place of the
buffer with the most register clock pins. On t13 that was a clk_core leaf,
and the clock tree check failed on it. On t15 it was the buffer of the
clk_bi side's switch flops (27 pins), whose clock has no insertion limit,
so the check passed and the fault went uncaught. The fault now searches
the clk_core tree only (0c4b18a). On a copy of t15's final database it
weakens clkbuf_leaf_21_clk_core_regs (23 pins), and the check fails with
clk_core insertion of 446.0 ps and skew of 106.6 ps in func_bi.

Second run (0c4b18a, ten threads)
----------------------------------

::

  FAIL  rtl          5 of 6 items passed, 621 s
  PASS  faults       11 of 11 items passed, 546 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL karaka_sinc (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels

Every fault of the own checks is caught, the figures lie within 2% of
runs/signoff.csv, and the register comparison is the only failure. The
release is therefore not signed off, and signoff/pending keeps the rtl row
as a tool item together with the two open faults of the clock switch,
which no sign-off check covers.
