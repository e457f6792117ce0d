=====================================
signoff-b0-2: B0 on r11 (run b0-r11)
=====================================

``make -f eco/eco.mk ECO_CORES=12 NUM_CORES=12 eco`` built B0 on r11's routed database with
eco/ of commit 0bf7c3f, and ``make -f eco/eco.mk NUM_CORES=12 signoff-b0`` at commit f4d3683
(eco/ as in 0bf7c3f) ran ``signoff run signoff/lifou_sg_b0.toml -j 12 --out build/signoff/b0
--record`` and then B0's own checks. The sign-off took 30 minutes and wrote B0's rows of
``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN lifou_sg_b0 (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every failed item was on the pending list. Passed: lock, placement, size, structure, grid,
design, bench, equiv (B0's netlist against A0's), macros, crossings, coverage, parasitics,
corners, frozen, lvs, power, exceptions, constrained, sdc, ir, gatesim, routing, drc, mutants and
goals.

The ECO
=======

Two changes to eco/ since b0-r10. Slew is repaired again on the global routes of every net, ahead
of setup, since the repair on A0's extraction offers its over-limit nets to ``repair_design`` on
placement estimates, where most of them read under the limit. The clock gates are released from
the clock cells' lock for each hold repair, because the hold repair stopped on r11 with
``[ERROR RSZ-3009] insert_buffer failed on drvr_pin '_098859_/Y'`` when a path into a locked
gate's enable needed delay. Locking the enable nets and their drivers instead only moved the stop
to the next driver upstream (``u_core.g_tile[2].u_tile.s4_fill``).

.. list-table::
   :header-rows: 1

   * - Step (``eco step`` lines of the ECO's log)
     - Cells changed of 5,242
     - Setup
     - Hold
   * - start (A0's extraction)
     - 0
     - -99.6 ps
     - -21.4 ps
   * - clock drivers resized in place (5)
     - 5
     - -108.1 ps
     - -22.6 ps
   * - hold, data slew (331 nets offered, 100 violations seen), last hold
     - 530
     - -116.9 ps
     - +3.1 ps
   * - global route of every net
     - 530
     - -160.7 ps
     - -1.7 ps
   * - slew on the global routes (308 violations seen)
     - 1,106
     - -189.1 ps
     - -1.7 ps
   * - setup on the global routes
     - 2,061
     - -78.8 ps
     - -1.7 ps
   * - hold, legalization of 1,366 cells
     - 2,083
     - -88.4 ps
     - +3.1 ps

The detailed route of every net ended with 0 violations in 1 hour 15 minutes at 12 threads
(36.5 GB). The change list counts 1,132 cells added, 951 resized, 118 moved and none removed:
2,201 of A0's 87,383 instances (2.52%).

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - B0 on r10 (signoff-b0-1)
     - A0 r11 (signoff-5)
     - B0 on r11 (signoff-b0-2)
   * - setup at SS
     - -112.4 ps, 474 endpoints, -13.7 ns
     - -99.6 ps, 1,230 endpoints, -31.2 ns
     - -90.8 ps, 593 of 26,280 endpoints, -12.0 ns
   * - setup at TT and FF
     - +58.0 and +118.1 ps
     - +66.1 and +141.1 ps
     - +102.2 and +164.7 ps
   * - hold at SS, TT, FF (B0 with 10 ps)
     - +9.6, not read, +0.5 ps
     - +23.6, +12.2, -16.4 ps
     - +17.1, +7.2, +1.9 ps
   * - port-register skew of core_clk
     - 50.0 ps at SS (57 of 752)
     - 67.5 ps at SS (285 of 765)
     - 48.6 ps at SS (72 of 765), 44.7 at TT (2), 46.1 at FF (4)
   * - clock pin slew at TT (60 ps)
     - met
     - 40.6 ps
     - 74.8 ps at ``u_core.g_tile[5].u_tile.bank_address[0][0]`` (1 of 12,120)
   * - pins over 100 ps (B0) or 150 ps (A0) at SS
     - 1,253, worst 257.4 ps
     - 14, worst 320.4 ps
     - 926 (908 data pins, worst 118.1 ps; 18 clock buffer inputs, worst 181.6 ps); 18 at TT and FF
   * - clock pins over 75 ps at SS (own check)
     - 71, worst 144.0 ps
     - not judged
     - 28, worst 181.6 ps (``clkbuf_leaf_27_core_clk/A``)
   * - static IR drop
     - VDD 1.97%
     - VDD 1.96%, VSS 1.20%
     - VDD 1.96%, VSS 1.20%
   * - power at SS
     - 138.1 mW
     - 134.2 mW
     - 134.4 mW
   * - wire
     - 838,151 um
     - 867,031 um
     - 870,556 um

The data slew misses fell from 257 ps to at most 118 ps, so the repair on the global routes
reaches them, but its 5% margin (95 ps) is too small for the extraction, which reads up to 24%
more than the global routes on these nets. A trial with a 25% margin on the global routes is
recorded in ``runs/eco-margin.rst``.

The worst setup path at SS now runs from the engine's state register through the decode of the
write and across the block into tile 7's data clock gate (``u_core.g_tile[7].u_tile.u_data_gate``
enable, -90.8 ps). It is a one-cycle path from the core into the far tile's gate, the kind the
first sign-off traced into the stash. The A0 path into ``sweep_owed`` is repaired under it. An
enable registered in the tile is the RTL answer. The excerpts are in
``runs/signoff-b0-2-paths.txt``.

The ECO reroutes every net, the clock nets included. ``clknet_2_3_0_core_clk``, the level-2 net
of the clock-gate tree that set A0's worst slew, kept its driver (the clock step found it still
over at BUFx24 and put it back) but got a new route, 4,184 ohm and 36.2 fF in the extraction
against 5,691 ohm and 44.1 fF in A0. Its leaves fell from 320 to 182 ps, and the port-register
skew from 67.5 to 48.6 ps. The five drivers that stayed resized are ``clkbuf_2_2_0_core_clk`` and
``clkbuf_5_22_0_core_clk_regs`` (to BUFx24) and ``clkbuf_5_16_0``, ``_5_18_0`` and ``_5_23_0``
of the register tree (to BUFx16f). One bank address register in
tile 5 now sees 74.8 ps at its clock pin at TT, over the 60 ps of the clocks check. Its net was
not looked at.

Own checks
==========

``make -f eco/eco.mk own-checks-b0`` on b0-r11's database. The first run of the own checks
after the sign-off was stopped: a change to ``eco/global_route.tcl`` made after the ECO (the
name of its margin setting, same behaviour at its default) had made the build older than its
script, so the own checks started the ECO's global route and detailed route again. The rebuilt
global route was left in place, the routed database of b0-r11 (unchanged, 16:57 build) was marked
current, and the own checks were run again on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO budget
     - pass: 2,201 of 87,383 instances (2.52%), from the sign-off's frozen figures
   * - clock pins over 75 ps
     - fail at SS: 28 of 17,379 pins, worst 181.6 ps (TT and FF not run)
   * - scan shift through every chain
     - pass, self-test pass
   * - outputs known after reset
     - pass, self-test pass
   * - cells
     - pass: SLVT 19.1% of 88,498 cells, hold buffers 5,577 (3.43% of cell area)
   * - clock tree
     - fail: core_clk 309.9 to 414.5 ps, insertion 414.5 ps and skew 104.6 ps
   * - floorplan
     - pass: utilization 0.622
   * - registers against the RTL
     - pass: 12,120 paired, 14,597 points proved, self-test caught the planted register
