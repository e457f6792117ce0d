=============
Lifou-SG runs
=============

Every flow run of the block is a row here, failed ones too. Runs that decided something have a
record of their own in this folder. Slack is at the slow corner (SS, 0.63 V, 100 C) unless a
column says otherwise, in ps. Cells count standard cells, taps included, without the 17 macros.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 8 8 8 9 8 10 9

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area um²
   * - synth-1
     - 3b9b0dc
     - synthesis, stopped at the SDC read
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,983
     - 7,557
   * - synth-2
     - 3b9b0dc
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 58,983 (60,875 with taps)
     - 7,557
   * - depth-8
     - 3b9b0dc with ``STASH_DEPTH`` 8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,035
     - 6,933
   * - gp-1
     - 3b9b0dc
     - global placement, stopped after 45 minutes in the timing-driven repair at overflow 0.63, with no repair iteration reported
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - gp-2
     - f80effe
     - global placement without timing-driven passes (151 s); timing read at global placement showed the flow SDC's crossing exceptions written as blanket ones
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,430
     - 8,190
   * - place-1
     - f80effe with the exception fix
     - global placement, then buffering (45 minutes) and setup repair, stopped in repair at WNS -305 on the old count path
     - -305 in repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-2 (r2)
     - 96e4811
     - detailed placement with setup repair at both corners
     - -44.2
     - -33,829
     - -6.5 (ideal clocks)
     - n/a
     - n/a
     - 61,232
     - 9,245
   * - cts-1
     - 96e4811
     - clock tree on place-2; hold repair stopped at 14,194 buffers (RSZ-0060); a second trial without repair
     - -230 (trial, no repair)
     - n/a
     - -135 (trial), -655 (first)
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-3 (r3)
     - 5f003f2
     - detailed placement with setup repair at both corners (20% TNS target)
     - -60.6
     - -21,014
     - -9.0 (ideal clocks)
     - n/a
     - n/a
     - 61,986
     - 9,201
   * - cts-2 (r3)
     - 5f003f2
     - clock tree on place-3, hold repair only (setup repair stopped after 430 moves in 22 minutes)
     - -278.8
     - -91,670
     - +9.1 after 8,093 hold buffers
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-4 (release build)
     - 5f003f2, flow 810d6b4
     - detailed placement, buffering in 97 s after the scan enable split
     - -83.2
     - -26,638
     - -9.6 (ideal clocks)
     - n/a
     - n/a
     - 64,039
     - 9,307
   * - cts-3 (release build)
     - 5f003f2, flow 23b02da
     - clock tree with the tree builder's 16 delay buffers removed, hold repair only
     - -220.3
     - -148,182
     - +9.8 after 3,953 hold buffers
     - n/a
     - n/a
     - n/a
     - n/a
   * - place-5 (r5)
     - 2a6269f, flow 23b02da
     - detailed placement with setup repair at both corners
     - -48.4
     - -2,247
     - -9.3 (ideal clocks)
     - n/a
     - n/a
     - 65,459
     - 9,455
   * - grt-1 (release build)
     - 5f003f2, flow 23b02da
     - global route without overflow, hold repair (3,710 buffers)
     - -219.6 (global-route parasitics)
     - -158,200
     - +8.8 at FF
     - 0
     - n/a
     - 74,000
     - 10,262
   * - drt-1 (release build)
     - 5f003f2, flow 23b02da
     - detailed route, stopped in its fourth pass, 4,919 violations after the third
     - n/a
     - n/a
     - n/a
     - 0
     - 4,919 (router, unfinished)
     - 74,000
     - 10,262
   * - cts-4 (r5)
     - 2a6269f, flow 23b02da
     - clock tree on place-5, hold repair only (6,021 buffers)
     - -224.9
     - -22,366
     - +9.6
     - n/a
     - n/a
     - n/a
     - n/a
   * - grt-2 (route-2)
     - 2a6269f, flow bd9ec1e
     - global route of cts-4, hold repair only (25 minutes)
     - -226.8
     - -27,155
     - -15.3 (FF)
     - 0
     - n/a
     - 75,538
     - 10,415
   * - signoff-dry
     - 2a6269f
     - ``signoff run --only function,logic`` on cts-4's database; crossings and rtl failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - drt-2 (route-2)
     - 2a6269f, flow bd9ec1e
     - detailed route clean in 8 passes (2 h 12 min, 12 threads), fill, GDS
     - -325.7 (sign-off)
     - -125,700 (sign-off)
     - -10.4 (FF, sign-off)
     - 0
     - 0 (router), drc PASS
     - 75,538
     - 10,415
   * - signoff-1
     - 2a6269f, flow bd9ec1e
     - ``make signoff``: SIGNOFF FAIL, 23 passed, electrical failed, rtl, ir, slack and clocks open
     - -325.7
     - -125,700
     - -10.4 (FF)
     - 0
     - 0
     - 75,538
     - 10,415
   * - cts-3 (hcts0 to hcts14)
     - 2a6269f
     - scratch clock steps on place-5; best (hcts14) skew 26.9 ps, insertion 393.0 ps at placement
     - -184.2
     - -14,690
     - +7.8 (FF)
     - n/a
     - n/a
     - 69,540
     - n/a
   * - r6
     - 2a6269f, flow c3b68e7
     - clock tree of trial 14 and global route of place-5 (25 minutes, hold repair 268 s)
     - -228.6
     - -17,445
     - -5.3 (FF)
     - 0
     - n/a
     - 70,415
     - 10,140
   * - r7
     - 272a1b7, flow 9672b38
     - first closure round (runs/closure-1.rst): clock step and its hold repair done, stopped
       after 80 minutes of overflow iterations in global route; figures at the clock step with
       the fitted RC
     - -279.5
     - -101,138
     - +4.5
     - not reached
     - n/a
     - n/a
     - n/a
   * - r8
     - 272a1b7, flow d504275
     - second closure round (runs/closure-2.rst): the committed flow rebuilt from synthesis; global
       route in 23 minutes without overflow, detailed route clean in 2 hours 51 minutes at 10
       threads (36.7 GB); figures from signoff-2 (runs/signoff-2.rst)
     - -319.5
     - -108,300
     - +3.1 (FF)
     - 0
     - 0
     - 82,231
     - 11,265
   * - c8
     - 272a1b7, flow d504275
     - scratch clock step on r8's placement, balancing gate and leaf branches in alternate passes;
       figures at the clock step (placement estimate)
     - -290.2
     - -116,228
     - +6.2
     - n/a
     - n/a
     - n/a
     - n/a
   * - r8-setup
     - 272a1b7, flow d504275
     - scratch setup repair of the worst path on r8's global-routed database, inside an
       incremental route (217 s)
     - -293.3
     - -81,919
     - +8.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - t9
     - RTL change 2 (tile-side victim index), flow d504275
     - scratch build to the clock step, 4 threads; figures at the clock step (placement estimate)
     - -264.1
     - -295,618
     - +9.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-3
     - c1c5c5a
     - bench, coverage and mutants on RTL (runs/bench-3.rst): three survivor copies built and run,
       each passes all twelve runs; run ``refresh_aging`` reaches the sweep check of a key with a
       stash entry and fails on a copy without it
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r9
     - c1c5c5a, flow and synthesis 5230229
     - ``make global-route`` and ``make final`` at 12 threads, routed and signed off (signoff-3,
       SIGNOFF OPEN); placement -142.8 ps and -26,532 ps (the path that led to RTL change 3), clock
       step -181.3 ps, global route -133.0 ps after setup repair (runs/closure-3.rst)
     - -140.9
     - -40,030
     - +0.4
     - 0
     - 0
     - 82,136
     - 11,347
   * - b0-r9
     - as r9
     - B0 ECO on r9: repair (991 changes), global route, detailed route stopped in its third pass
       by DRT-1231 (runs/closure-3.rst); figures are the repair's estimates
     - -191.9
     - -38,580
     - +3.0
     - 0
     - n/a
     - n/a
     - n/a
   * - t10
     - RTL change 3 (tile-local lookup copies), flow 5380103
     - scratch build to placement, 4 threads; figures from its placement report (placement
       estimate)
     - -54.9
     - -7,866
     - -10.4 (ideal clocks)
     - n/a
     - n/a
     - n/a
     - n/a
   * - eco-r9-trials
     - as r9
     - scratch runs of B0's repair and global-route steps on a copy of r9 (runs/closure-4.rst):
       setup repair with buffering on placement estimates, hybrid timing on A0's extraction
       (crashed twice), and setup repair at global route after removing every wire; figures are
       the global-route step's, no detailed route
     - -116.9
     - n/a
     - +3.5
     - n/a
     - n/a
     - n/a
     - n/a
   * - r10
     - 02d27ed (RTL change 3), flow and synthesis 5230229
     - ``make global-route`` and ``make final`` at 12 threads, routed and signed off (signoff-4,
       SIGNOFF OPEN); placement -54.9 ps, clock step -203.1 ps, global route -96.3 ps after setup
       repair (runs/closure-4.rst)
     - -123.6
     - -43,530
     - +4.9
     - 0
     - 0
     - 83,337
     - 11,606
   * - b0-r10
     - as r10, eco/ 1f6bfd5
     - B0 ECO on r10: repair on A0's extraction, setup and hold repair on the global routes, detailed
       route of every net (0 violations, nine passes), GDS, views and sign-off (signoff-b0-1,
       SIGNOFF FAIL with rtl, slack, clocks and electrical); 1,203 changes (1.44%)
       (runs/closure-4.rst)
     - -112.4
     - -13,710
     - +0.5
     - n/a
     - 0
     - 83,569
     - 11,641
   * - t11
     - RTL change 4 (registered row select), flow as t10
     - scratch build to placement, 1 thread; figures from its placement report (placement
       estimate); the state register to ``sweep_expire`` +298.5 ps (runs/rtl-change-4.rst)
     - -33.7
     - -1,717
     - -10.6 (ideal clocks)
     - n/a
     - n/a
     - 75,715
     - 10,656
   * - t13
     - RTL change 4 (sweep key copies), flow as t10
     - scratch build to placement, 2 threads; placement estimate; ``sweep_expire`` +102.0 ps
       (runs/rtl-change-4.rst)
     - -42.5
     - -4,926
     - -10.8 (ideal clocks)
     - n/a
     - n/a
     - 78,911
     - 11,089
   * - bench-4
     - 5100e79
     - bench on RTL (runs/bench-4.rst): run ``refresh_aging`` builds an aged bucket with one key
       held in the stash and one not; passes on main and on both parts of RTL change 4, fails on
       copies whose sweep check compares the wrong slot's key
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r11
     - d16f6c4 (RTL change 4 with the sweep key copies)
     - ``make global-route`` and ``make final`` at 12 threads in a build folder of its own; port
       buffers at their pins, clock trunk of three BUFx24; clock step -156.1 ps, global route
       -121.1 ps after setup repair (worst ``u_engine.sweep_owed``), detailed route 0 violations in
       1 hour 12 minutes; not signed off
     - -121.1 (global route)
     - -44,732
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - eco-touched
     - as r10, eco/ with the touched scope
     - B0's ECO on r10 from b0-r10's global route, with A0's wires kept on 83,832 untouched nets and
       818 nets routed again on 8 threads; one restart after DRT-1231 on three kept scan nets, 894
       violations left after eleven passes; flow extraction and eco/report.tcl, no sign-off
       (runs/eco-touched.rst)
     - -99.6
     - -25,663
     - +2.8
     - n/a
     - 894
     - 83,569
     - n/a
   * - cts-4 t1
     - 02d27ed, flow 323b9aa
     - scratch clock step and global route from r10's placed database, 2 threads (runs/cts-4.rst):
       overloaded leaf drivers cloned, trunk rebuilt; core_clk registers 352.7 to 468.4 ps at
       global route (skew 115.7 ps), clock step -196.0 ps
     - -109.0
     - -17,162
     - +0.6
     - 0
     - n/a
     - n/a
     - n/a
   * - cts-4 t2, t4
     - 02d27ed, scratch copies of flow 323b9aa
     - scratch clock steps that also split level-3 tree buffers (over 75 and over 150 ps), stopped
       after the clock step (runs/cts-4.rst); figures for t2, t4 had -212.8 ps and hold -27.2 ps
     - -247.5
     - -215,135
     - -5.0
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-4 t3
     - 02d27ed, scratch copy of flow 740cebf
     - global route from t1's clock step with the clock step's pads removed and the branches to be
       balanced again on the global routes; stopped at the first new pad (no buffer master in
       that stage's environment)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - signoff-5
     - 6e91329 on r11 (d16f6c4)
     - ``make signoff-a0 NUM_CORES=12`` on r11 (runs/signoff-5.rst): SIGNOFF OPEN, 24 passed; hold
       -16.4 ps at FF and 320.4 ps leaf slew behind a level-2 net of the clock-gate tree
     - -99.6
     - -31,230
     - -16.4
     - 0
     - 0
     - 87,366
     - 12,038
   * - cts-5 t14
     - d16f6c4, ``CTS_ARGS`` with ``-macro_clustering_size 2``
     - clock step and global route from r11's placed database, 2 threads (runs/cts-5.rst): gate
       tree of 72 buffers, skew 243.1 ps, leaf slew 389.6 ps at global route; failed
     - -169.1 (global route)
     - -151,862
     - -80.0
     - 0
     - n/a
     - n/a
     - n/a
   * - cts-5 t15
     - d16f6c4, ``CTS_ARGS`` with ``-distance_between_buffers 40``
     - the same tree as r11 at the clock step (36 gate-tree buffers); stopped in its global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-5 t16
     - d16f6c4, ``flow/clock_post.tcl`` of 740cebf
     - clock step with leaf-driver clones and global route from r11's placed database, 3 threads
       (runs/cts-5.rst): skew 169.0 ps and 33 clock pins over 100 ps at global route; failed
     - -123.9 (global route)
     - -102,401
     - -47.6
     - 0
     - n/a
     - n/a
     - n/a
   * - b0-r11
     - as r11, eco/ 0bf7c3f
     - B0 ECO on r11: repair on A0's extraction, slew, setup and hold repair on the global routes,
       detailed route of every net (0 violations, 1 hour 15 minutes), sign-off signoff-b0-2
       (SIGNOFF OPEN, 25 passed); 2,201 changes (2.52%) (runs/signoff-b0-2.rst)
     - -90.8
     - -11,970
     - +1.9
     - 0
     - 0
     - 88,498
     - 12,149
   * - eco-margin
     - as r11, eco/ of branch eco-margin (adbfa6b)
     - B0's global-route step again with a 25% slew margin (runs/eco-margin.rst): 2,384 slew
       violations seen, 5,038 of the 5,242 changes used before legalization; stopped at the start
       of the detailed route
     - -80.9 (global route)
     - n/a
     - +3.3
     - n/a
     - n/a
     - n/a
     - n/a
   * - rtl-retry
     - as r11
     - ``signoff run --only rtl`` once more on r11 with signoff 1.6d: the same 3,890 of 12,071
       registers reported not equal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - rtl-change-5
     - 2084113 and 7fdd18e (RTL change 5)
     - bench, coverage and mutants on RTL (runs/rtl-change-5.rst): sweep timer as a down-count with
       its owed edge registered a cycle ahead, and the first write's cancel moved to S3; run
       ``expiry_count`` times the sweep's visits to the cycle and fails on four broken copies; no
       flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r12
     - d16f6c4, flow d9eab1e
     - hold stage from r11's first detailed route (runs/hold-1.rst): hold repaired on the
       extraction (416 cells), every net routed again globally with the worst setup path and hold
       repaired, second detailed route 0 violations in 1 hour 15 minutes; sign-off signoff-6
       (``make signoff-a0 NUM_CORES=8``): SIGNOFF OPEN, 24 passed; hold met, 93 slew misses
     - -74.1
     - -7,702
     - +9.0
     - 0
     - 0
     - 87,822
     - 12,077
   * - r13
     - d16f6c4, flow 5fb4717
     - hold stage as r12 with the flow's slew repair on the new global routes (124 nets, 237
       buffers), second detailed route 0 violations in 1 hour 13 minutes; sign-off signoff-7
       (``make signoff-a0 NUM_CORES=12``, runs/hold-1.rst): SIGNOFF OPEN, 24 passed; hold met at
       every corner, 5 clock leaf slew misses, insertion 411.0 ps, skew 99.5 ps
     - -79.5
     - -15,720
     - +8.9
     - 0
     - 0
     - 88,064
     - 12,111
   * - r14
     - 6c1f0fd (RTL change 5), flow a06992e
     - whole flow from a clean build folder; hold stage setup repair aborted in its last-gasp phase
       and ran again without it; two detailed routes 0 violations in 1 hour 11 and 1 hour 9
       minutes; sign-off signoff-8 (``make signoff-a0 NUM_CORES=12``, runs/signoff-8.rst): SIGNOFF
       OPEN, 24 passed; hold met, setup worse than r13 on the engine's write data into tile 0
     - -129.6
     - -65,520
     - +8.1
     - 0
     - 0
     - 85,466
     - 12,028
   * - cts-6 t1
     - d16f6c4, scratch copy of ``flow/clock_post.tcl``
     - clock step and global route from r13's placed database, 3 threads (runs/cts-6.rst): branches
       balanced to the median of the ungated registers in passes of their own, tree timed at
       20 ohm/um; one level-5 net read 434 ps of slew at the route, registers 351.1 to 553.8 ps,
       hold -117.1 ps (RSZ-0064); failed
     - -82.9 (global route)
     - -35,431
     - -117.1
     - 0
     - n/a
     - 85,767
     - n/a
   * - cts-6 t2
     - d16f6c4, flow of this record
     - as t1, with far leaves of the gates' tree moved to the register tree and five level-5
       buffers moved to their loads (runs/cts-6.rst): core_clk registers 357.5 to 433.1 ps at
       global route (skew 75.6 ps, r13 134.1), hold met; not routed in detail
     - -100.1 (global route)
     - -27,731
     - +10.0
     - 0
     - n/a
     - 84,550
     - n/a
   * - rtl-change-6
     - 069469f, fc8e040 and ffefe3f (RTL change 6)
     - bench, coverage and mutants on RTL and synthesis of the block alone (runs/rtl-change-6.rst):
       the stash's MAC and function compared per entry beside the key, each stash entry keeping its
       key's indices for the commit's request rows, the side write's indices registered in the
       engine; proofs of the stash lookup and of the indices; bench 12 of 12, learn intervals 21.9,
       19.6 and 31.8 cycles unchanged, mutants 28 of 30 and 18 of 20 (second draw 26 of 30 and 18
       of 20, main 27 of 30 and 18 of 20); no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r15 (to global route)
     - 71061ae (RTL change 6), flow 71061ae (clock step of cts-6)
     - ``make global-route NUM_CORES=12`` from a clean build folder, to judge RTL change 6 and the
       new clock step together: placement worst setup +4.8 ps and no negative total (r14 -23.9 ps),
       clock step -137.5 ps and -16.6 ns (r14 -135.9 and -50.0 ns), global route after its repairs
       -84.9 ps (r14 -134.1) with hold met at 10 ps and 0 overflow; core_clk registers 357.6 to
       469.8 ps on global routes (``scripts/check_clock_tree.tcl``), skew 112.2 ps; worst endpoint a
       stash entry's clock gate enable; not routed in detail
     - -84.9 (global route)
     - -45,965
     - +10.0
     - 0
     - n/a
     - 84,645
     - n/a
   * - port-skew t1
     - 71061ae (RTL change 6), branch port-skew with the 40 um tap of cts-6
     - clock step and global route from r15's placed database, 3 threads (runs/port-skew-1.rst):
       level-5 buffers with the event queue macro between them and their leaves moved to the
       leaves, port registers over 20 ps from the mean moved to a fitting leaf; port registers
       -31.1 to +79.7 ps from the mean at global route (r15 +71.9), one outside behind a gates'
       tree leaf with 314.5 ps of transition; failed
     - -59.0 (global route)
     - -14,052
     - +10.0
     - 0
     - n/a
     - 84,351
     - n/a
   * - port-skew t2
     - 71061ae (RTL change 6), flow f313697
     - as t1, with the gates' tree leaf tap at 50 um (runs/port-skew-1.rst): all 767 port
       registers within 44.5 ps of the mean at global route (-16.5 to +42.4 ps, r15 8 outside),
       core_clk registers 363.8 to 443.8 ps (skew 79.9 ps, r15 112.2); not routed in detail
     - -54.6 (global route)
     - -11,881
     - +10.0
     - 0
     - n/a
     - 84,116
     - n/a
   * - r15
     - 71061ae (RTL change 6), flow 71061ae to global route, 116df9a after it
     - r15's global route continued with ``make final NUM_CORES=12``: two detailed routes with 0
       violations in 1 hour 5 and 1 hour 8 minutes; sign-off signoff-9 (``make signoff-a0
       NUM_CORES=12``, runs/signoff-9.rst): SIGNOFF OPEN, 24 passed; setup -95.7 ps over 691
       endpoints, hold -7.6 ps at FF on one scan input, 13 clock leaf inputs over 150 ps, one port
       register over 44.5 ps, all on three clock nets
     - -95.7
     - -12,040
     - -7.6
     - 0
     - 0
     - 85,039
     - 12,082
   * - gated-leaves t1
     - 71061ae (RTL change 6), flow 82f1260
     - clock step and global route from r15's placed database, 3 threads (runs/gated-leaves-1.rst):
       registers that a stash entry's leaf reaches only across the event queue macro get a buffer
       of their own, or the leaf moves to them (3 split, 5 moved); no leaf net across a macro,
       worst register clock pin 44.8 ps at TT (port-skew t2 147.4), core_clk registers 363.9 to
       415.6 ps (skew 51.7 ps), port registers -16.1 to +24.4 ps from the mean; worst endpoint
       stash entry 0's gate enable, hold +6.7 ps on one scan input; not routed in detail
     - -77.9 (global route)
     - -5,251
     - +6.7
     - 0
     - n/a
     - 84,368
     - n/a
   * - b0-r15
     - as r15, eco/ 4acccdf
     - B0 ECO on r15 after two fixes to eco/ (a clock buffer is not grown past its row's end; the
       slew repair on global routes releases the clock gates): detailed route of every net
       (0 violations, 1 hour 14 minutes), sign-off signoff-b0-3 (SIGNOFF OPEN, 25 passed); 3,609
       changes (4.24%) (runs/signoff-b0-3.rst)
     - -61.8
     - -5,856
     - -7.8
     - 0
     - 0
     - 87,736
     - 12,349
   * - b0-clock-1
     - as r15, eco/ of b0-clock-1
     - eco_1_repair alone on r15's routed database, 3 threads (runs/b0-clock-1.rst): clock buffers
       resized in place for the late and early branches and the late port registers (5, with 2
       from the slew step); on A0's extraction insertion 416.0 to 409.2 ps, skew 86.6 to 74.7 ps,
       port registers within 44.5 ps at SS, TT and FF (+49.4 to +40.6 ps at SS); no clock cell
       moved; 2,064 changes (2.43%) at this stage; not routed or signed off
     - -132.6 (repair stage)
     - n/a
     - +3.0 (repair stage)
     - n/a
     - n/a
     - n/a
     - n/a
   * - r16
     - 71061ae (RTL change 6), r15's placement, flow dfb0e0e from the clock step
     - ``make final NUM_CORES=12`` on r15's placed database with the clock steps of port-skew-1 and
       gated-leaves-1: global route -77.9 ps after its repair, two detailed routes with 0
       violations in 1 hour 8 and 1 hour 6 minutes; sign-off signoff-10 (runs/signoff-10.rst):
       clocks, electrical and hold pass, port registers within 26.3 ps, register clock pins 48.1
       ps at TT, no pin over 150 ps, insertion 385.3 ps and skew 52.3 ps; setup -85.1 ps over 970
       endpoints into the stash's move count
     - -85.1
     - -23,260
     - +5.3
     - 0
     - 0
     - 84,770
     - 12,062
   * - b0-r16
     - as r16, eco/ 389e007
     - B0 ECO on r16 with the clock buffer resizing of b0-clock-1, which resized nothing on r16:
       detailed route of every net (0 violations, 1 hour 2 minutes), sign-off signoff-b0-4
       (runs/signoff-b0-4.rst): clocks pass (port registers within 22.3 ps, register clock pins
       50.6 ps at TT), 963 pins over 100 ps at SS, 20 clock pins over 75 ps, insertion 386.7 ps and
       skew 52.8 ps; 3,659 changes (4.32%)
     - -66.7
     - -6,939
     - -0.7
     - 0
     - 0
     - 87,574
     - 12,345
   * - integ1
     - 648a678 (RTL change 7)
     - bench, coverage and mutants on RTL (runs/rtl-change-7.rst): 16 of 16 bench items, lines
       98.3%, branches 97.8%, mutants 28 of 30 and 18 of 20 (the four survivors of bench-3); new
       figure bench_rotating_learn_interval_cycles 59.3; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - learn-sweep-1
     - 21850b8 (RTL change 7)
     - bench on RTL (runs/learn-sweep-1.rst): run workload with a new key every eighth cycle at
       SWEEP_INTERVAL stopped, 1,024, 256, 64 and 1, four seeds each, means 24.2, 25.7, 29.8, 44.1
       and 48.8 cycles a learn; refresh requests lost at 64 and 1; twelve runs unchanged by the
       new plusargs' defaults
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r17
     - 7de6730 (RTL change 7), flow as r16
     - ``make final NUM_CORES=12`` from a clean build folder (runs/r17.rst): global route -84.5 ps
       after its repair, two detailed routes with 0 violations in 1 hour 46 and about 1 hour 25
       minutes (shared machine); timing sign-off only, r17-timing (``--only timing``): setup -60.0
       ps over 897 endpoints from ``core_rst_n`` into tile 7's ``forward_request``, hold met at
       every corner, port registers 74.5 ps at SS (8 of 805 over), 3 clock pins over 150 ps; own
       clock check 319.5 to 449.9 ps (skew 130.4 ps); layout, crossings and IR pass (r17-layout);
       full sign-off not run
     - -60.0
     - -11,800
     - +3.3
     - 0
     - 0
     - n/a
     - n/a
   * - signoff-11
     - 78bb666 on r17 (7de6730)
     - ``make signoff-a0 NUM_CORES=8`` on r17 (runs/signoff-11.rst): SIGNOFF OPEN, 24 passed; open
       rtl ('tool:', 3,080 of 12,349), slack (-60.0 ps from ``core_rst_n``), clocks (port
       registers 74.5 ps) and electrical (3 clock pins over 150 ps on one level-3 net); gates,
       equiv, drc, lvs, power (133.4 mW) and IR pass; own checks 5 of 6 (clock: 449.9 and 130.4 ps),
       check-rtl proves 14,836 points; learn rate 59.3 cycles
     - -60.0
     - -11,800
     - +3.3
     - 0
     - 0
     - 85,970
     - 12,096
   * - cts-retap-1 t0
     - 7de6730, flow 651ad10, clock options off
     - clock step from r17's placed database, 3 threads (runs/cts-retap-1.rst): database with
       r17's sha1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - cts-retap-1 t1
     - 7de6730, flow 651ad10, ``LSG_CLOCK_SKIP_REPEATERS=1``
     - clock step and global route from r17's placed database, 3 threads (runs/cts-retap-1.rst):
       registers 362.2 to 435.8 ps at global route (r17 353.5 to 491.6); worst from
       ``core_rst_n``, whose input delay ends 38 ps later; not routed
     - -128.0
     - -7,245
     - +10.0
     - 0
     - n/a
     - n/a
     - n/a
   * - cts-retap-1 t2
     - 7de6730, flow 651ad10, t1 and ``LSG_CLOCK_MOVE_UP_UM=40``
     - as t1 (runs/cts-retap-1.rst): 28 late leaves kept in place, registers 361.6 to 480.5 ps at
       global route; hold repair left -15.6 ps against its 10 ps margin; not routed
     - -77.0
     - -6,459
     - -15.6
     - 0
     - n/a
     - n/a
     - n/a
   * - b0-r17
     - as r17, eco/ 78bb666
     - B0 ECO on r17, the first in which no start cell moves: detailed route of every net (0
       violations, 1 hour 17 minutes beside trials), 3,126 changes (3.64%), 5 clock buffers
       resized in place; sign-off signoff-b0-5 (runs/signoff-b0-5.rst): SIGNOFF FAIL on clocks
       (port registers 67.1 ps, 3 register clock pins over 60 ps at TT); setup -116.7 ps from
       ``core_rst_n``, 1,267 pins over 100 ps, hold met with 10 ps; frozen passes with the new
       table; own clock checks: 35 clock pins over 75 ps, insertion 451.6 ps, skew 128.0 ps
     - -116.7
     - -12,710
     - +1.3
     - 0
     - 0
     - 88,278
     - 12,319
   * - walk-bench-1
     - a89f550 (RTL change 8)
     - bench, coverage and mutants on RTL (runs/rtl-change-8.rst), with run walk_wait's read case:
       16 of 16 bench items, lines 98.3%, branches 97.9%, mutants 28 of 30 and 18 of 20 (the
       four survivors of bench-3); bench_rotating_learn_interval_cycles 49.8; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - walk-bench-2
     - 6715d13 (RTL change 8)
     - as walk-bench-1 with walk_wait's step and placement rounds: the same five groups pass with
       the same figures and survivors; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r18
     - b1853cf (RTL change 8), flow as r17 with the clock step options off
     - ``make final NUM_CORES=12`` from a clean build folder (runs/r18.rst): global route -148.5 ps
       after its repair, two detailed routes with 0 violations in 1 hour 14 and 1 hour 29 minutes;
       full sign-off signoff-12 (runs/signoff-12.rst): SIGNOFF FAIL on the stale clocks and
       electrical rows, whose items all pass (port registers 23.7 ps at SS, no pin over 150 ps);
       setup -112.5 ps from relocation register 0 into stash entry 3's clock gate enable, hold met
       at every corner; own clock check 330.9 to 403.0 ps (skew 72.1 ps)
     - -112.5
     - -29,610
     - +8.6
     - 0
     - 0
     - 85,662
     - 12,148
   * - b0-r18
     - as r18, eco/ as b0-r17
     - B0 ECO on r18: repair and global route with repair at 6 threads, estimated -68.6 ps after
       3,533 changes of a budget of 5,140; detailed route of every net at 12 threads, 0 violations
       in 1 hour 23 minutes (37.4 GB); 3,533 changes (4.12%), 2 clock buffers resized in place,
       none moved; not signed off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - walk-bench-3
     - b648b64 (RTL change 9)
     - bench, coverage and mutants on RTL (runs/rtl-change-9.rst) with the alternating run's 16
       draws under three rotating flows: the same five groups pass, lines 98.3%, branches 97.9%,
       28 of 30 and 18 of 20 mutants; bench_rotating_learn_interval_cycles 53.8 (worst draw, by
       learn verdicts); no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r19-first
     - 4c9be55 (RTL change 9), flow as r18
     - ``make final NUM_CORES=12`` from a clean build folder, stopped in global route's repair:
       placement's setup repair stalled at -140.7 ps (-197 ns over 3,500 endpoints) on the late
       reset register's output, which ran from the reset pin on the west edge 190 um to its loads
       through a chain of buffers, and global route's repair stood at -249.7 ps after 384
       iterations (runs/r19.rst)
     - -249.7 in repair
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - r19
     - 4c9be55 (RTL change 9), flow of 5214b2a (late reset register moved at placement)
     - ``make final NUM_CORES=12`` from r19-first's global placement on (runs/r19.rst): placement
       -50.8 ps, global route -129.8 ps after its repair, two detailed routes with 0 violations
       in 1 hour 16 and about 1 hour 26 minutes; full sign-off signoff-13
       (runs/signoff-13.rst): SIGNOFF FAIL on clocks (port registers 47.7 ps at SS), slack and
       rtl open; setup -175.0 ps from the engine's state into the tiles' write data, hold met
       at every corner; own clock check 332.6 to 414.2 ps (skew 81.6 ps)
     - -175.0
     - -152,600
     - +3.9
     - 0
     - 0
     - 86,437
     - 12,188
   * - rotating-draws-1
     - de4a0f4 (RTL change 9)
     - ``make rotating-draws NUM_CORES=4``: bench run rotating from seeds 1 to 128, 32 draws each,
       under three rotating flows (runs/rotating-draws-1.rst): 35.6 to 68.1 cycles a learn over
       4,096 draws, mean 47.2, 22 draws above the bench's 59.3; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - walk-bench-4
     - 0c8a9dc (RTL change 9)
     - ``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 3`` on the
       bench with run rotating, beside a detailed route at 12 threads: the five groups pass, lines
       98.3%, branches 97.9%, 28 of 30 and 18 of 20 mutants, the same four survivors and bench
       figures as walk-bench-3 (bench_rotating_learn_interval_cycles 53.8); no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r19-again
     - 4c9be55 (RTL change 9), flow of 5214b2a, at commit 6999989
     - ``make final NUM_CORES=12`` from a clean build folder (runs/r19.rst, section Second build):
       every stage figure equal to r19's (clock tree -132.1 ps, global route -129.8 ps over 2,490
       endpoints, hold stage -148.7 ps extracted, both detailed routes 0 violations), 4 hours 57
       minutes beside bench and CI runs; release run release-a0-3, stopped before its verdict, gives signoff-13's setup
       (-175.0 ps, 2,500 endpoints, -152.6 ns) and port-register skew (47.7 ps)
     - -175.0
     - -152,600
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - b0-r19
     - as r19-again, eco/ as b0-r17
     - B0 ECO on r19-again, repair and global route with repair at 6 threads only (35 minutes):
       3,533 changes of a budget of 5,187, setup estimated -147.4 ps and hold +3.1 ps on global
       routes, as a run of the same step on r19 gave before; no detailed route, not signed off;
       lost with its build folder (runs/b0-r19.rst)
     - -147.4 estimated
     - n/a
     - +3.1 estimated
     - n/a
     - n/a
     - n/a
     - n/a
   * - bench-5
     - fc0bf2e (RTL change 9; bench with run ``refresh_aging``'s phase for queued refreshes at a visit)
     - ``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 12``
       (runs/bench-5.rst): the five groups pass, lines 98.3%, branches 97.9%, 28 of 30 and 18 of
       20 mutants, the same four survivors and bench figures as walk-bench-4; copies of the engine
       with the protection's way compare inverted or removed fail ``refresh_aging``; no flow run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r19-third
     - 4c9be55 (RTL change 9), flow of 5214b2a, at commit c1b535f
     - ``make final NUM_CORES=12`` from a clean build folder, alone on the machine (runs/r19.rst,
       section Third build): every stage figure equal to r19's (placement -50.8 ps, clock tree
       -132.1 ps, global route -129.8 ps over 2,490 endpoints, hold stage -148.7 ps extracted,
       both detailed routes 0 violations), 4 hours 4 minutes; own checks 5 of 6 as beside signoff-13 (clock tree 332.6 to 414.2 ps); ``signoff run signoff/lifou_sg.toml --release -j 6`` (run release-a0-4, 70 minutes, beside
       B0's repair and global route and the own checks): SIGNOFF FAIL, 26 passed; slack, clocks and
       rtl fail with signoff-13's setup, hold and port-register figures; rtl gives 3,927 of 12,317
     - -175.0
     - -152,600
     - +3.9
     - 0
     - 0
     - 86,437
     - 12,188
   * - b0-r19-2
     - as r19-third, eco/ as b0-r17
     - B0 ECO on r19-third, repair and global route with repair at 6 threads (27 minutes, runs/b0-r19.rst):
       3,533 changes of a budget of 5,187, setup estimated -147.4 ps and hold +3.1 ps on global
       routes, equal to b0-r19's figures on r19-again; no detailed route, not signed off
     - -147.4 estimated
     - n/a
     - +3.1 estimated
     - n/a
     - n/a
     - n/a
     - n/a
