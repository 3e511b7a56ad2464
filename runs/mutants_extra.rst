Mutant survivors and the scan enable bench
==========================================

Sign-off's mutant check on release 1.1 left five survivors of the drawn 50.
Two had their reasons in doc/plan.rst (Verification). Three had neither a
test nor a reason:

.. code-block:: text

   survivor 12 (all): rtl/sinc_clock_gate.sv:9: u_position.u_position_gate.test_enable stuck at 0 at pin SE of u_position.u_position_gate.u_icg
   survivor 101 (control): rtl/sinc_segment_writer.sv:146: bit 5 of a constant inverted in 'if (!rst_n) begin', in the logic of u_writer.segment (Yosys's $mux, pin A, bit 5 of 8)
   survivor 109 (control): rtl/sinc_position.sv:638: '!running' stuck at 1, in the logic of u_position.stopping

The check could not try any survivor for equivalence, because the prover
does not model the design ("the design has a loop or a cell that the prover
cannot model"). The whole check takes about 110 s on four threads.

Test enable of the position clock gate
--------------------------------------

In the RTL the clock gate of the position registers in ``sinc_position`` is
the only clock gate and the only logic that reads ``scan_en``, because the
chains are stitched after placement. The mutant therefore shows only while
``scan_en`` is high, and the locked bench never raises it. Raising it lets
the gate pass every edge, and the position registers then load the next
group's position on each edge instead of only on issue.

The new bench tb/karaka_sinc_scan_enable_tb.sv has one run,
``test=position_shift``. It powers up in test mode (every clock from
``scan_clk``), loads kernel set 0 and runs the workload case (L = 4, START
100) with SEGMENTS = 1 and POINTS = 400. ``out_ready`` stays low until issue
waits for a credit, then ``scan_en`` is held high for 37 ``clk_core``
edges, and then ``out_ready`` rises. At L = 4 a group step is exactly one
sample with no fraction step, so each edge moves every lane by one group,
and the groups after the wait must be the model's groups 37 further on.
The bench compares every group with workload.expect.memh, allows exactly
one gap and requires it to be 37 groups, and then requires DONE with every
bank free after 400 groups. The bench runs ``clk_ras`` at the period of
``clk_bi``, as the grade's bench top does, so the same entry serves both
configurations.

.. code-block:: text

   RTL:        29292.750 ns: 400 groups, positions moved by 37 groups after group 32
               BENCH PASS
   mutant 12:  ERROR at 29292.750 ns [position_shift]: scan_en high for 37 clk_core edges moved the positions by 0 groups, expected 37
               BENCH FAIL

The gap follows group 32, the 16 groups of the output FIFO and the 16 of
the core-side stage. The run takes about 0.2 s.

Equivalent survivors
--------------------

Survivor 101 inverts bit 5 of the reset value of ``segment`` in
``sinc_segment_writer``, so a core reset leaves it at 32 instead of 0. The
writer loads ``segment`` with 0 in every cycle in which ``running`` is low,
and ``running`` is cleared by the same synchronous core reset on the same
edges. The value 32 therefore lasts only until the first edge after the
reset ends. In that time ``ingest_valid`` is clear, so no beat is taken and
no bank segment is written, ``in_ready`` is low, and nothing else reads
``segment``. In test mode, where the reset pin reaches the flops directly,
both registers are again reset on the same edges. No port can show the
mutant.

Survivor 109 lets every START pulse clear ``stopping`` in ``sinc_position``,
also while the core runs. The pulse comes from ``sinc_registers`` one cycle
after a taken START that saw ``running`` low, and ``running`` rises only on
that pulse. A second START pulse in the next cycle would need two commands
taken in neighbouring core cycles, which BUSY rules out (doc/plan.rst,
Verification, for survivor 22). The pulse never meets a running core, so
the term is redundant and no port changes.

Both arguments are by hand. The prover did not run on either mutant.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - benches
     - all
     - control
     - survivors
     - run folder
   * - release 1.1
     - locked bench
     - 27 of 30
     - 18 of 20
     - 12, 22, 29, 101, 109
     - build/h_mutants/base
   * - release 1.1
     - locked and scan enable benches
     - 28 of 30
     - 18 of 20
     - 22, 29, 101, 109
     - build/h_mutants/r11_mutants
   * - grade g133
     - grade top and scan enable benches
     - stopped
     - stopped
     - no mutant run
     - build/h_mutants/g133_mutants

The first run used release 1.1's RTL. The second used the RTL of 232fe81,
whose ``sinc_registers`` changes the status snapshot at the end of a run,
and gave the same mutants under the same numbers. ``signoff run
signoff/karaka_sinc.toml --only design,bench`` passes 19 of 19 items
(build/h_mutants/r11_bench). The bench check runs the design's own bench
only, so the scan enable bench is seen passing on the unmutated RTL in the
mutant check, which runs every bench twice with no mutant on. At a release
only the locked bench counts, and the report says so (90.0% by the design's
own bench alone).

On the grade's configuration the check stops before any mutant, because
with no mutant on the grade's bench fails ``test=switch_release``
(``restart_after_wanting`` errors, 0 ps ``clk_core`` pulses against a
running ``clk_sb``). signoff/pending lists that run as a bench assumption
that fails at 750 ps, so ``--only design,bench`` on the grade is OPEN with
18 of 19 items (build/h_mutants/g133_bench), but the mutant check has no
pending row and fails:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 52 s
           error run: with no mutant on, run test=switch_release of karaka_sinc_g133_tb does not pass on the RTL as Yosys reads it

The check had built the same mutated RTL as on release 1.1 (the files are
equal, so the numbers are the same) and had passed the scan enable bench
twice with no mutant at ``+period_ns=0.75``. Its own command for that run,
repeated with one mutant on, gives:

.. list-table::
   :header-rows: 1

   * - mutant
     - position_shift at 0.75 ns
   * - none
     - BENCH PASS, gap of 37 groups after group 32
   * - 12
     - BENCH FAIL, positions moved by 0 groups
   * - 101
     - BENCH PASS
   * - 109
     - BENCH PASS

This is not the mutant report of the grade, which needs the grade's bench
to pass ``test=switch_release`` first.
