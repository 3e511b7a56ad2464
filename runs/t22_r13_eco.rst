Release 1.3 ECO on release 1.1's database (t22)
===============================================

Run t22 is the first functional ECO of release 1.3: the switch handover RTL
of a39def1 patched into release 1.1's final database (``make v1.1``,
matching eco/v1.1.sha256) with ``make eco-layout THREADS=4`` in this
checkout's build/flow. It is not a clean clone and not a run of record.

Patch
-----

The tree's RTL also carries release 1.2's status snapshot fix
(runs/g133_bench.rst), which release 1.1 lacks. Release 1.3 keeps it, and
equiv holds the final netlist to the whole synthesis, so the cone script
takes the nine snapshot registers it changes (``snapshot_banks[0..7]`` and
``snapshot_done``) as kept instances whose input logic may change, like the
select flop, and still stops on any other register change. The second
stage of the select register's synchronizer is ``active_core`` in release
1.1 and ``rate_core`` now. The new stage keeps the base's instance, so its
scan cell and chain place stay.

.. list-table::
   :header-rows: 1

   * - Figure
     - t22
   * - cells removed
     - 44 (26 switch, 18 snapshot input gates)
   * - cells added
     - 93 (80 from synthesis, 11 of them flops, and 13 ties)
   * - kept cells with changed pins
     - 74
   * - chain flops in place
     - 6,555 (11 new flops listed as left off)
   * - [frozen] except list
     - 55 names
   * - edge trace low pulse, func_bi, 8_1_patch (budget 399.0 ps)
     - 399.4 ps
   * - clk_core insertion and skew, 8_1_patch
     - 396.9 ps, 60.8 ps

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Markers
     - New
     - Known class
   * - base check of release 1.1's 8_final
     - 191 s
     - 654
     -
     -
   * - 8_2_eco
     - 2,408 s
     - 660
     - 0
     - 10
   * - 8_3_eco
     - 2,323 s
     - 660
     - 0
     - 0

The ten markers of a known class are one-net markers on net4402 on M3 and
M5, left to sign-off's drc. 8_2_eco had nothing to repair (hold 6.7 ps
before repair). 8_3_eco added three slew buffers on the two switch sides'
reset nets, as release 1.1 did, and one hold cell in scan_shift. Neither
route needed a second pass. 8_final has setup slack +35.4 ps (func_bi) and
+35.6 ps (func_sb) at SS, and hold slack +6.6 ps at FF in all three modes.

The router's own check
----------------------

The base check counts 654 markers on release 1.1's 8_final, where its
detailed route had ended with none. The check (flow/6_6_check.tcl) runs
the router's rule check over the whole database read back from disk, and
the routing layer settings do not change its count. Each end-of-line
keep-out is reported up to three times, so t20's 640 markers were 204
places. 166 of them name one net, a net against its own shapes such as a
short M2 stub between two vias, and 38 name two nets (corner spacing and M3
keep-out). The check never applies the tree nets' double spacing rule.
Sign-off's drc passed t20's GDS with none of them, so none of the standing
markers is real. New two-net corner spacing markers after an ECO route have
been real before (t13e), which is why the gate stops on new markers only.

Sign-off
--------

``signoff run signoff/karaka_sinc.toml -D final=8_final`` (not
``--record``) on t22 gave SIGNOFF FAIL with 20 checks passed. frozen
(6 of 6), slack, drc, lvs, routing, exceptions, bench, coverage and mutants
pass. The patch itself is faulty:

- structure: six input pins of new switch gates (``u_switch.eco_*``) are
  left undriven by the patch.
- equiv: 66 of 6,667 registers differ from the synthesized netlist, all in
  the switch. The gate-level workload and long runs on the final netlist
  fail with "STATUS.BUSY did not clear".
- electrical: the new edge toggle reset gate reads ``rst_core_n`` from the
  port with no buffer between.
- crossings: the two entries for the edge toggles' reset synchronizers
  match nothing on the patched netlist.
- clocks: 66.6 ps of slew at TT on three switch flop clock pins
  (``u_switch.u_core_run_sb``), against 60 ps.
- power and ir also failed, and their reports were not read. record
  compares with t18's figures.

Not run
-------

The routed switch simulation with the new sequences, and a hand-off. The RTL patched
here still fails the switch proof (runs/switch_proof.rst), so t22 is not a
release.
