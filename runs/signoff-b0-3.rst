=====================================
signoff-b0-3: B0 on r15 (run b0-r15)
=====================================

``make -f eco/eco.mk eco NUM_CORES=12`` built B0 on r15's routed database with eco/ of commit
4acccdf. B0's sign-off ran ``signoff run signoff/lifou_sg_b0.toml -j 12 --out build/signoff/b0
--record``, the command of ``make -f eco/eco.mk signoff-b0``, by hand at commit 6b0472b (eco/ as in 4acccdf), with
``make -f eco/eco.mk own-checks-b0 NUM_CORES=2`` beside it instead of after it, to save time.

Verdict::

    SIGNOFF OPEN lifou_sg_b0 (not signed off): 25 passed; open: rtl, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

Every failed item was on the pending list. frozen passed, and equiv proved B0's netlist against
r15's.

The ECO
=======

The ECO stopped twice on r15 before it ran through, and eco/ got a fix for each.

- The repair step resized stash entry 1's leaf clock buffer from BUFx12 to BUFx16f in place. The
  buffer stands at the end of a row, next to the event queue macro's channel, and the larger cell
  ran past the row's end, so the placement check stopped the step (``[ERROR DPL-0033] detailed
  placement checks failed``, ``Placed in rows check failed``). A clock buffer is now resized only
  to a size that still ends inside its row (commit 61f8b76). Stash entries 1 and 3's leaf buffers
  keep their size, and their pins stay over the limit.
- The slew repair on the global routes stopped with ``[ERROR RSZ-3006] Failed to insert buffer
  before loads for net u_core.u_stash.g_entry\[0\].u_entry_gate.enable``, because the clock gates
  were locked with the other clock cells. That repair now releases the gates and keeps the clock
  nets instead, as the hold repair does (commit 4acccdf).

.. list-table::
   :header-rows: 1

   * - Step (``eco step`` lines of the ECO's log)
     - Cells changed of 5,103
     - Setup
     - Hold
   * - start (A0's extraction, 10 ps of hold uncertainty)
     - 0
     - -106.6 ps
     - +2.8 ps
   * - clock drivers resized in place (3)
     - 3
     - -106.1 ps
     - +0.8 ps
   * - hold, data slew (380 nets offered, 130 violations seen), last hold
     - 2,054
     - -127.7 ps
     - +3.0 ps
   * - global route of every net
     - 2,054
     - -190.0 ps
     - -51.4 ps
   * - slew on the global routes (298 violations seen)
     - 2,620
     - -222.8 ps
     - -51.4 ps
   * - setup on the global routes
     - 3,425
     - -51.3 ps
     - -51.4 ps
   * - hold, legalization of 2,974 cells
     - 3,460
     - -62.2 ps
     - +3.0 ps

The last hold repair of the first step added 1,786 cells (r11: 75). The data slew repair before it
runs on placement estimates and left hold at -66.2 ps on them. How much of that hold repair the
extraction needs was not looked into.

The detailed route of every net ended with 0 violations in 1 hour 14 minutes at 12 threads
(37.4 GB). The change list counts 2,697 cells added (1,965 hold buffers and 732 repeaters), 763
resized (485 to another threshold voltage, 159 to another size, 116 to both, 3 clock buffers in
place), 149 moved and none removed: 3,609 of A0's 85,056 instances (4.24%).

B0's own checks were first started with the make target ``own-checks-b0``, whose recipe called
make on the main Makefile. Since the clock step changed after r15 (port-skew-1 and
gated-leaves-1), that make began to rebuild A0 from the clock tree in A0's build folder. It was
stopped in its global route, after it had replaced r15's ``4_cts.odb`` and removed the databases
between it and the final stage. r15's final database, GDS, netlist and parasitics were untouched,
and the sign-off above had already read them. The recipe now calls make on the makefile that it
was started from (commit 7737c09), and ``make -f eco/eco.mk own-checks-b0`` then ran the checks on
B0's database alone.

Results
=======

.. list-table::
   :header-rows: 1

   * - Check
     - B0 on r11 (signoff-b0-2)
     - A0 r15 (signoff-9)
     - B0 on r15 (signoff-b0-3)
   * - setup at SS
     - -90.8 ps, 593 endpoints, -12.0 ns
     - -95.7 ps, 691 endpoints, -12.0 ns
     - -61.8 ps, 312 of 26,684 endpoints, -5.9 ns
   * - setup at TT and FF
     - +102.2 and +164.7 ps
     - +70.7 and +132.6 ps
     - +73.4 and +132.2 ps
   * - hold at SS, TT, FF (B0 with 10 ps)
     - +17.1, +7.2, +1.9 ps
     - +19.5, +2.2, -7.6 ps
     - +17.4, +7.3, -7.8 ps (5 endpoints at FF)
   * - port-register skew of core_clk at SS, TT, FF
     - 48.6, 44.7, 46.1 ps
     - 49.4, 47.5, 45.9 ps
     - 62.2, 59.1, 57.1 ps (2 of 767)
   * - register clock pin slew at TT (60 ps)
     - 74.8 ps
     - 137.4 ps, 10 pins
     - 213.7 ps, 27 pins
   * - pins over 100 ps (B0) or 150 ps (A0) at SS
     - 926 (908 data, 18 clock)
     - 13 clock leaf inputs
     - 1,002 (952 data pins, worst 116.6 ps; 50 clock pins, worst 224.2 ps); 48 at TT, 44 at FF
   * - clock pins over 75 ps at SS (own check)
     - 28, worst 181.6 ps
     - not judged
     - 73, worst 224.2 ps
   * - core_clk insertion and skew (own check)
     - 414.5 and 104.6 ps
     - 416.0 and 86.6 ps
     - 434.4 and 110.1 ps
   * - static IR drop
     - VDD 1.96%, VSS 1.20%
     - VDD 1.96%, VSS 1.18%
     - VDD 1.96%, VSS 1.20%
   * - power at SS
     - 134.4 mW
     - 133.3 mW
     - 133.6 mW

The worst setup path at SS runs from ``u_stash.binding[590]``, behind stash entry 2's gate, through
the stash lookup into ``u_stash.hit``, and the stash entries' gate enables of A0's list are
repaired under it. The hold misses at FF end at stash registers of entry 0, whose clock pins see
213 ps of transition on a leaf net that the router takes around the event queue macro, so their
clock arrives late. The same nets carry B0's worst register clock pins at TT. The ECO routes every
net again, and these leaves read more transition than in A0 (213.7 against 137.4 ps at TT). Their
buffers end their rows at the
macro's channel, so the ECO could not size them up in place. The excerpts are in
``runs/signoff-b0-3-paths.txt``.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO budget
     - pass: 3,609 of 85,056 instances (4.24%), from the change list (the sign-off's report was not
       yet written when the check ran)
   * - clock pins over 75 ps
     - fail at SS: 73 of 17,963 pins, worst 224.2 ps at ``clkbuf_leaf_20_core_clk/A`` (TT and FF
       not run)
   * - scan shift through every chain
     - pass, self-test pass
   * - outputs known after reset
     - pass, self-test pass
   * - cells
     - pass: SLVT 18.6% of 87,736 cells, hold buffers 4,046 (2.82% of cell area)
   * - clock tree
     - fail: core_clk 324.3 to 434.4 ps, insertion 434.4 ps and skew 110.1 ps
   * - floorplan
     - pass: utilization 0.626
   * - registers against the RTL
     - pass: 12,322 paired, 14,799 points proved, self-test caught the planted register

The command's rtl item reports 3,077 of 12,312 registers, as for A0, and stays a 'tool:' row.

Not run
=======

``signoff run --release`` was not run on b0-r15 or r15, so no release was declared on them.
