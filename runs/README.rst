Runs
====

Every run of the flow that decided something has a record in this folder,
failed runs too. The table gives the figures at the last stage reached. Setup
is timed at SS and hold at FF on estimated parasitics with ideal clocks, TNS
is the func_bi setup TNS, and overflow is the final overflow of global
placement. Cell area is OpenROAD's design area, which includes the eight SRAMs
(11,236 um2), and utilization is that area over the core. A tree state of
"edits" means that the RTL had uncommitted changes, which are named in the
run's record. Rows past placement are timed with propagated clocks in
sessions that load one corner, on global routes or extracted wires, and
their overflow is that of global routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit or tree
     - TAPS
     - Stage reached
     - WNS func_bi
     - WNS func_sb
     - TNS
     - Hold WNS at FF
     - Overflow
     - DRC count
     - Cell area
     - Placed instances
     - Utilization
   * - t8_first_placement
     - 2026-12-20
     - 7e2b441
     - 8
     - placed; scan_shift check failed
     - -84.3 ps
     - +15.9 ps
     - -1,618.3 ps
     - -14.4 ps
     - 0.0995
     - not routed
     - 16,850 um2
     - 42,367
     - 50%
   * - taps (TAPS = 9)
     - 2026-12-20
     - 7e2b441, edits
     - 9
     - placed, checks passed
     - -73.0 ps
     - +94.0 ps
     - -2,237.0 ps
     - -14.5 ps
     - 0.0999
     - not routed
     - 17,166 um2
     - 44,880
     - 51%
   * - taps (TAPS = 10)
     - 2026-12-20
     - 7e2b441, edits
     - 10
     - placed, checks passed
     - -95.1 ps
     - +71.9 ps
     - -3,014.3 ps
     - -14.7 ps
     - 0.0987
     - not routed
     - 17,485 um2
     - 47,291
     - 51%
   * - t8_committed_constraints
     - 2026-12-20
     - 7e2b441, edits
     - 8
     - placed, checks and early sign-off passed
     - -23.7 ps
     - +143.3 ps
     - -51.5 ps
     - -15.7 ps
     - 0.0991
     - not routed
     - 16,984 um2
     - 42,919
     - 51%
   * - t8_committed_constraints (CI)
     - 2026-12-20
     - 78b47c2, edits
     - 8
     - placed, checks passed
     - +16.9 ps
     - +183.0 ps
     - 0
     - -14.6 ps
     - 0.0987
     - not routed
     - 16,970 um2
     - 42,740
     - 51%
   * - t10_placement
     - 2026-12-20
     - 2c4b9b4
     - 10
     - placed, checks and early sign-off passed
     - +1.8 ps
     - +167.1 ps
     - 0
     - -14.0 ps
     - 0.0992
     - not routed
     - 17,618 um2
     - 47,628
     - 51%
   * - t10_scan_resets
     - 2026-12-20
     - 79cd3a8
     - 10
     - placed, checks and early sign-off passed
     - +1.8 ps
     - +167.1 ps
     - 0
     - -14.0 ps
     - 0.0992
     - not routed
     - 17,618 um2
     - 47,628
     - 51%
   * - t10_layout, first global route
     - 2026-12-20
     - 2c4b9b4
     - 10
     - global route; route gate failed
     - -42.2 ps
     - +103.0 ps
     - -514.8 ps
     - not timed
     - 0
     - not routed
     - 18,256 um2
     - 53,126
     - 53%
   * - t10_layout
     - 2026-12-20
     - 2c4b9b4
     - 10
     - global route repaired, route gate passed; detailed route running
     - -12.2 ps
     - +103.0 ps
     - -33.2 ps
     - +0.4 ps
     - 0
     - 19,305 after the first pass
     - 18,295 um2
     - 53,654
     - 53%

   * - t10_route
     - 2026-12-21
     - 443a664 RTL, layout at 957b6d5
     - 10
     - routed, final database and GDS, signoff run
     - +28.1 ps
     - +69.4 ps
     - 0
     - -14.1 ps
     - 0
     - 0 (router), drc in runs/signoff.csv
     - see t10_route.rst
     - 53,011
     - 52.9% without fill
   * - t11_route (t11a)
     - 2026-12-21
     - 443a664 RTL, layout at 3c2160b
     - 10
     - routed, final database and GDS; signoff stopped after crossings
     - +32.4 ps
     - +77.7 ps
     - 0
     - -7.1 ps
     - 0
     - 0 (router)
     - not measured
     - not measured
     - not measured
   * - t11_route (t11b)
     - 2026-12-21
     - 443a664 RTL, layout at 07d5ff7
     - 10
     - routed, final database and GDS, signoff run
     - +30.1 ps
     - +83.4 ps
     - 0
     - +4.0 ps (scan_shift output hold -5.4 ps)
     - 0
     - 0 (router and signoff drc)
     - 18,321 um2 (cells 7,085 and SRAMs 11,236)
     - 49,702
     - 53.6% without fill
   * - t12_route (t12)
     - 2026-12-21
     - 443a664 RTL, layout at 3e5201b
     - 10
     - routed, final database and GDS, signoff run
     - +21.9 ps
     - +21.9 ps
     - 0
     - +2.6 ps
     - 0
     - 0 (router and signoff drc)
     - 18,246 um2 (cells 7,010 and SRAMs 11,236)
     - 49,901
     - 53.4% without fill
   * - t12_route (t13)
     - 2026-12-21
     - 443a664 RTL, layout at 8746a46
     - 10
     - routed, final database and GDS, signoff run
     - +29.8 ps
     - +30.1 ps
     - 0
     - +1.7 ps
     - 0
     - 0 (router and signoff drc)
     - 18,072 um2 (cells 6,836 and SRAMs 11,236)
     - 47,758
     - 52.9% without fill
   * - t12_route (t13e)
     - 2026-12-21
     - 443a664 RTL, layout at 705435b
     - 10
     - ECO trial, final database and GDS, signoff run
     - +29.8 ps
     - +30.1 ps
     - 0
     - +6.2 ps
     - 0
     - 3 corner-spacing faults (signoff routing), 1 (signoff drc)
     - 18,074 um2 (cells 6,838 and SRAMs 11,236)
     - 47,776
     - 52.9% without fill
   * - t14_eco (t14)
     - 2026-12-21
     - 443a664 RTL, layout at a0e8767
     - 10
     - ECO stage in the chain on t13's routed database, final database and
       GDS, signoff timing, routing and drc
     - +29.7 ps
     - +30.1 ps
     - 0
     - +7.3 ps
     - 0
     - 0 (signoff routing and drc)
     - 18,077 um2 (cells 6,841 and SRAMs 11,236)
     - 47,844
     - 52.9% without fill

   * - t15_route (t13 again)
     - 2026-12-21
     - 443a664 RTL, layout at edf9b25
     - 10
     - clean clone, stopped after detailed routing; every database up to
       6_5_route identical to t13's to the byte
     - as t13
     - as t13
     - 0
     - as t13
     - 0
     - not run
     - as t13
     - as t13
     - as t13
   * - t15_route (5daecc3)
     - 2026-12-21
     - 5daecc3
     - 10
     - clean clone, stopped in the tree stage for the fixes of 35e9dbd
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
     - not reached
     - not reached
   * - t15_route (t15)
     - 2026-12-21
     - 35e9dbd, ECO and later at 757fd34
     - 10
     - run of record: clean clone, routed, ECO, final database and GDS,
       signoff run with --record, own checks, hand-off set, release run
     - +35.6 ps
     - +35.8 ps
     - 0
     - +7.7 ps
     - 0
     - 0 (signoff routing and drc)
     - 18,044 um2 (cells 6,808 and SRAMs 11,236)
     - 47,328
     - 52.8% without fill
   * - t16_route (t16)
     - 2026-12-22
     - e70c86e patch, ECO at a5fa697
     - 10
     - switch ECO on release 1.0: final database from 8_2_eco, signoff run
       with --record (SIGNOFF FAIL: frozen, electrical)
     - +35.6 ps
     - +35.8 ps
     - 0
     - +7.7 ps
     - 0
     - 0 (signoff drc); 5 new router markers
     - not recorded
     - not recorded
     - not recorded
   * - t17_clean_clone
     - 2026-12-22
     - 4e72226 for release 1.0, 3e689ce for the ECO
     - 10
     - clean clone: release 1.0 matched its sums; ECO stage failed its rule
       check (4 new markers, as t16)
     - +35.6 ps (ECO stage, before repair)
     - +35.8 ps (ECO stage, before repair)
     - not read
     - +7.7 ps (scan_shift after repair)
     - not read
     - 4 new router markers
     - not read
     - not read
     - not read
   * - t18_release_1_1 (t18)
     - 2026-12-22
     - c93b4b5 for release 1.0, b77966a for the ECO, 54142a7 for the hand-off
     - 10
     - release 1.1's run of record: final database 8_final from two ECO
       rounds, signoff run with --record (SIGNOFF OPEN, open rtl), hand-off
       and release runs
     - +35.4 ps
     - +35.6 ps
     - 0
     - +7.2 ps
     - not read
     - 0 (signoff drc); 0 new router markers
     - 6,818 um2
     - 47,404
     - 52.9%
   * - g133_explore (t19 record, Before the run)
     - 2026-12-22
     - 232fe81 tree (release 1.1's RTL before the status snapshot fix)
     - 10
     - grade g133 at 750 ps to global route in the working tree
     - +10.4 ps
     - +10.8 ps
     - 0
     - +10.0 ps
     - 0
     - not run
     - not read
     - not read
     - not read
   * - t19_g133 (t19, and t19s for its sign-off)
     - 2026-12-23
     - 48376aa, cd61e41 from the ECO stage, 34f93ad for t19s's fill
     - 10
     - grade g133 clean clone: ECO stage stopped on its rule check gate (8
       new router markers); t19s signoff of the ECO database after its
       first reroute (SIGNOFF FAIL: clocks, record; open bench, coverage,
       mutants, gatesim, rtl)
     - +21.3 ps
     - +21.3 ps
     - 0
     - +6.0 ps
     - 0
     - 0 (signoff drc); 9 new router markers
     - 6,824 um2
     - 47,995
     - 52.9%
   * - t20_g133 (t20, release 1.2)
     - 2026-12-23
     - dbb90b4; a3d62be for the sign-off run of record, hand-off and release run
     - 10
     - grade g133 clean clone to GDS, hand-off and release run; SIGNOFF
       OPEN with 24 checks passed, open bench, coverage, mutants, gatesim,
       rtl (all listed)
     - +21.0 ps
     - +21.0 ps
     - 0
     - +7.4 ps
     - 0
     - 0 (signoff drc); 0 new router markers
     - 6,827 um2
     - 48,031
     - 52.9%

   * - t25_g133_leaves (t25, release 1.3's grade)
     - 2026-12-24
     - cda46a0 for the layout; 86c8153 for the sign-off run of record, 3c4306f for the hand-off and release run
     - 10
     - grade g133 clean clone from synthesis to GDS with split switch
       leaves; SIGNOFF OPEN with 27 checks passed, open rtl (tool item);
       release run SIGNOFF FAIL on rtl alone
     - +21.7 ps
     - +21.7 ps
     - 0
     - +8.0 ps
     - 0
     - 0 (signoff drc); 0 new router markers
     - 6,830 um2
     - not read
     - not read
   * - t26_r13_eco (t26, release 1.3)
     - 2026-12-24
     - c10e0f0 for make v1.1; d09f276 for the ECO layout; 8af24e9 for the sign-off run of record; d3ab8cf for the hand-off
     - 10
     - release 1.3's functional ECO on make v1.1's hash-checked base in a
       clean clone; SIGNOFF OPEN with 27 checks passed, open rtl (tool
       item); routed switch simulation 405.0 and 409.0 ps
     - +28.1 ps
     - +35.6 ps
     - 0
     - +4.9 ps
     - not read
     - 0 (signoff drc); 0 new router markers
     - 6,844 um2
     - not read
     - not read

   * - t27_r14 (t27, release 1.4)
     - 2026-12-24 and 25
     - 5f06b9c up to detailed routing; 4ecbdcd from the ECO stage on, for the sign-off run of record and the hand-off; e2be3f3 for the release run
     - 10
     - release 1.4 from synthesis in release 1.1's slot in a clean clone,
       the ECO stage run again with its clock session; SIGNOFF OPEN with
       27 checks passed, open rtl (tool item); routed switch simulation
       402.0 and 407.0 ps; release run at e2be3f3 SIGNOFF FAIL on rtl
       and faults (floorplan fault not judged)
     - +28.8 ps
     - +33.7 ps
     - 0
     - +8.0 ps
     - 0
     - 0 (signoff drc); 0 new router markers, 16 of a known class
     - 6,898 um2
     - 48,393
     - 53.1%
   * - t28_g133 (t28, release 1.4's grade)
     - 2026-12-24 and 25
     - 5f06b9c for the layout; 4dc6d86 for the sign-off run of record and the hand-off; e2be3f3 for the release run
     - 10
     - grade g133 of release 1.4 from synthesis in a clean clone; SIGNOFF
       OPEN with 27 checks passed, open rtl (tool item); routed switch
       simulation 364.0 and 369.0 ps; release run at e2be3f3 SIGNOFF FAIL on
       rtl and faults (floorplan fault not judged)
     - +18.3 ps
     - +18.3 ps
     - 0
     - +8.1 ps
     - 0
     - 0 (signoff drc); 0 new router markers, 5 of a known class
     - 6,876 um2
     - 48,431
     - 53.0%
   * - t29_r14_rebuild (t29, release 1.4 built again)
     - 2026-12-25
     - 096d5bc
     - 10
     - both levels from synthesis in clean clones at eight and six
       threads; final DEF, netlist and GDS match eco/v1.4.sha256 and
       eco/v1.4_g133.sha256, so every other figure is t27's and t28's
     - as t27 and t28
     - as t27 and t28
     - as t27 and t28
     - as t27 and t28
     - 0
     - 0 new router markers, 16 (block) and 5 (grade) of a known class
     - as t27 and t28
     - as t27 and t28
     - as t27 and t28
   * - t30_r15 (t30, release 1.5)
     - 2026-12-25
     - 3b3ffbf, brought to 40a7c8c (no layout input changed) during routing and started again there from the router check; 40a7c8c for the sign-off run of record and the own checks
     - 10
     - release 1.5 (full scan) from synthesis in release 1.1's slot in a
       clean clone; SIGNOFF OPEN with 27 checks passed, open rtl (tool
       item); routed switch simulation 401.0 and 408.0 ps; no release run
     - +24.0 ps
     - +35.6 ps
     - 0
     - +8.0 ps
     - 0
     - 0 (signoff drc); 0 new router markers of 626
     - 6,912 um2
     - 48,579
     - 53.1%
   * - t30_r15 (t31, release 1.5's grade)
     - 2026-12-25
     - 3b3ffbf, brought to 40a7c8c (no layout input changed) before detailed routing; 40a7c8c for the sign-off run of record and the own checks
     - 10
     - grade g133 of release 1.5 from synthesis in a clean clone; SIGNOFF
       OPEN with 27 checks passed, open rtl (tool item); routed switch
       simulation 361.0 and 369.0 ps; no release run
     - +20.3 ps
     - +20.3 ps
     - 0
     - +7.0 ps
     - 0
     - 0 (signoff drc); 0 new router markers of 539
     - 6,885 um2
     - 48,571
     - 53.1%

routed.png shows M2 to M7 of the t18 GDS, t25_routed.png, t26_routed.png, t27_routed.png, t28_routed.png, t30_routed.png and t31_routed.png those of t25 to t31, routed_g133.png those of the t20 GDS (release 1.2), placement.png the t10_scan_resets database and t8_placement.png a placed database at TAPS = 8 (SRAMs green, flops red,
other logic blue, buffers and clock gates yellow).
