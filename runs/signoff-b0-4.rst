=====================================
signoff-b0-4: B0 on r16 (run b0-r16)
=====================================

``make -f eco/eco.mk eco NUM_CORES=12`` built B0 on r16's routed database with eco/ of commit
389e007, which adds the clock buffer resizing of b0-clock-1 (``runs/b0-clock-1.rst``) to eco/ of
b0-r15. B0's sign-off ran ``signoff run signoff/lifou_sg_b0.toml -j 3 --out build/signoff/b0
--record``, the command of ``make -f eco/eco.mk signoff-b0``, by hand at commit 1024421 (eco/ as
in 389e007), beside A0's runs, and ``make -f eco/eco.mk own-checks-b0 NUM_CORES=2`` ran beside
it, started a few minutes earlier.

Verdict::

    SIGNOFF OPEN lifou_sg_b0 (not signed off): 26 passed; open: rtl, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every failed item was on the pending list. frozen passed, and equiv proved B0's netlist against
r16's.

The ECO
=======

.. list-table::
   :header-rows: 1

   * - Step (``eco step`` lines of the ECO's log)
     - Cells changed of 5,087
     - Setup
     - Hold
   * - start (A0's extraction, 10 ps of hold uncertainty)
     - 0
     - -85.1 ps
     - +0.3 ps
   * - clock drivers resized in place (3), then the clock tree step
     - 3
     - -84.7 ps
     - +0.2 ps
   * - hold, data slew, last hold
     - 2,296
     - -128.1 ps
     - -3.4 ps
   * - global route of every net
     - 2,296
     - -118.8 ps
     - +2.5 ps
   * - slew on the global routes
     - 2,792
     - -118.4 ps
     - +2.5 ps
   * - setup on the global routes
     - 3,503
     - -52.8 ps
     - +2.3 ps
   * - hold, legalization of 3,112 cells
     - 3,506
     - -53.2 ps
     - +2.3 ps

The clock tree step of b0-clock-1 read insertion 385.3 ps, skew 52.3 ps and every port register
within 44.5 ps on r16's extraction. No branch was past its aims, so it resized nothing. The last
hold repair of the first step again added most of the hold buffers (2,036) on placement estimates,
after the data slew repair left hold at -82.5 ps on them; how much of it the extraction needs was
not looked into.

The detailed route of every net ended with 0 violations in 1 hour 2 minutes at 12 threads
(36.6 GB). The change list counts 2,804 cells added (2,158 hold buffers and 646 repeaters), 702
resized (388 to another threshold voltage, 210 to another size, 101 to both, 3 clock buffers in
place), 153 moved and none removed: 3,659 of A0's 84,787 instances (4.32%).

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - B0 on r15 (signoff-b0-3)
     - A0 r16 (signoff-10)
     - B0 on r16 (signoff-b0-4)
   * - setup at SS
     - -61.8 ps, 312 endpoints, -5.9 ns
     - -85.1 ps, 970 endpoints, -23.3 ns
     - -66.7 ps, 362 of 26,684 endpoints, -6.9 ns
   * - setup at TT and FF
     - +73.4 and +132.2 ps
     - +74.8 and +134.9 ps
     - +83.4 and +144.7 ps
   * - hold at SS, TT, FF (B0 with 10 ps)
     - +17.4, +7.3, -7.8 ps
     - +25.4, +13.1, +5.3 ps
     - +16.6, +6.2, -0.7 ps (1 endpoint at FF)
   * - port-register skew of core_clk at SS, TT, FF
     - 62.2, 59.1, 57.1 ps (2 of 767)
     - 26.3, 23.9, 22.9 ps
     - 22.3, 22.8, 23.6 ps (0 of 767)
   * - register clock pin slew at TT (60 ps)
     - 213.7 ps, 27 pins
     - 48.1 ps
     - 50.6 ps at ``u_stash.binding[460]``, none over
   * - pins over 100 ps (B0) or 150 ps (A0) at SS
     - 1,002 (952 data, 50 clock); 48 at TT, 44 at FF
     - none
     - 963, worst 121.3 ps; 7 at TT, 4 at FF
   * - clock pins over 75 ps at SS (own check)
     - 73, worst 224.2 ps
     - not judged
     - 20, worst 108.3 ps
   * - core_clk insertion and skew (own check)
     - 434.4 and 110.1 ps
     - 385.3 and 52.3 ps
     - 386.7 and 52.8 ps
   * - static IR drop
     - VDD 1.96%, VSS 1.20%
     - VDD 1.96%, VSS 1.24%
     - VDD 1.96%, VSS 1.22%
   * - power at SS
     - 133.6 mW
     - 133.6 mW
     - 133.9 mW

The worst setup path at SS (``runs/signoff-b0-4-paths.txt``) runs from the engine's state register
``u_engine.state[3]`` into tile 0's write data, the path that led A0 on r14; the stash paths that
lead A0 on r16 were repaired under it. The hold miss at FF is one scan path between neighbours
(``desc_out_data[100]`` into the scan input of ``desc_out_data[101]``), 0.7 ps under B0's 10 ps,
which the ECO's hold repair had left at its 3 ps margin on estimates. The clocks item passes: the
clock steps of port-skew-1 and gated-leaves-1 in A0 removed both causes that signoff-b0-3 gives
for B0's port registers and register clock pins. The clock pins over 75 ps are all leaf buffer
inputs on level-5 nets of the register tree, whose drivers the ECO leaves at their size.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO budget
     - pass: 3,659 of 84,787 instances (4.32%), from the change list
   * - clock pins over 75 ps
     - fail at SS: 20 of 17,877 pins, worst 108.3 ps at ``clkbuf_leaf_363_core_clk_regs/A`` (TT
       and FF not run, since the check stops at the first corner that fails)
   * - scan shift through every chain
     - pass, self-test pass
   * - outputs known after reset
     - pass, self-test pass
   * - cells
     - pass: SLVT 18.8% of 87,574 cells, hold buffers 3,883 (2.77% of cell area)
   * - clock tree
     - fail: core_clk 334.0 to 386.7 ps, insertion 386.7 ps (met) and skew 52.8 ps
   * - floorplan
     - pass: utilization 0.626
   * - registers against the RTL
     - pass: 12,322 paired, 14,799 points proved, self-test caught the planted register

The command's rtl item reports 3,083 of 12,312 registers, as for A0, and stays a 'tool:' row.

Release run
===========

``signoff run signoff/lifou_sg_b0.toml --release -j 3 --out build/signoff/release-b0`` was
first started beside three other sign-off runs and B0's own checks, and the kernel killed it when
memory ran out. A second start at 3 jobs was stopped because it could not finish in the session. The run
at 14 jobs, alone on the machine at commit a7089b0 (``signoff run signoff/lifou_sg_b0.toml
--release -j 14 --out build/signoff/release-b0``), gave the same figures and::

    SIGNOFF FAIL lifou_sg_b0 (not signed off): 27 passed; failed: rtl, slack, electrical; not applicable: antenna, rebuilt, levels, faults

A release accepts no open item, so the three pending items fail it.
