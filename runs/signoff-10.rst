=========================================================================
signoff-10: r16, the clock steps of port-skew-1 and gated-leaves-1 routed
=========================================================================

r16 is r15's placed block with the clock step on main: the level-5 buffers and gate-tree leaves
of port-skew-1 (commit 2d837f3) and the leaf buffers of gated-leaves-1 (commit 64b23ca), both
measured before only at global route. Synthesis, floorplan and placement are r15's (RTL of commit
71061ae), whose inputs are the same files on main. The clock step, both detailed routes, the hold
stage and the final stage ran with ``make final NUM_CORES=12`` at commit dfb0e0e. The sign-off is
``signoff run signoff/lifou_sg.toml -j 4 --out build/signoff/full --record`` at commit 3396fac,
the command of ``make signoff-a0``, and the own checks of ``make own-checks`` ran beside the first
sign-off at commit 389e007 (see Runs).

Verdict::

    SIGNOFF OPEN lifou_sg (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item was on the pending list.

Flow
====

The clock step gave what gated-leaves-1 t1 gave on the same placement: three leaves split and five
moved across the event queue, seven gate-tree leaves moved to the register tree, eight port
registers moved to a nearer leaf, and port registers -10.5 to +32.2 ps from the mean. The global
route's repair ended at -77.9 ps and -5.2 ns, the figure of t1. The first detailed route ended with
0 violations in 1 hour 8 minutes at 12 threads (38.1 GB). The hold stage then read:

.. code-block:: text

   hold stage extracted: slow setup -83.9 ps, hold 20.3 ps; fast setup 142.3 ps, hold -1.0 ps; 0 cells added
   hold stage repaired on the extraction: slow setup -83.9 ps, hold 25.1 ps; fast setup 142.3 ps, hold 10.0 ps; 57 cells added
   hold stage global route: slow setup -108.0 ps, hold 2.3 ps; fast setup 92.1 ps, hold -16.9 ps; 0 cells added
   hold stage slew repaired on the global routes: slow setup -133.7 ps, hold 2.3 ps; fast setup 118.2 ps, hold -16.9 ps; 250 cells added
   hold stage setup repaired on the global routes: slow setup -82.1 ps, hold 2.3 ps; fast setup 133.2 ps, hold -16.9 ps; 253 cells added
   hold stage hold repaired on the global routes: slow setup -82.1 ps, hold 26.3 ps; fast setup 133.2 ps, hold 10.0 ps; 347 cells added

The second detailed route ended with 0 violations in 1 hour 6 minutes (37.0 GB). Sign-off read
-85.1 ps, 3 ps worse than the stage's estimate on global routes.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (signoff-9)
     - r16 (signoff-10)
   * - setup at SS, endpoints, total
     - -95.7 ps, 691 of 26,684, -12.0 ns
     - -85.1 ps, 970 of 26,684, -23.3 ns
   * - setup at TT and FF
     - +70.7 and +132.6 ps
     - +74.8 and +134.9 ps
   * - hold at SS, TT, FF
     - +19.5, +2.2, -7.6 ps
     - +25.4, +13.1, +5.3 ps
   * - port-register skew at SS, TT, FF (44.5 ps)
     - 49.4, 47.5, 45.9 ps (1 of 767)
     - 26.3, 23.9, 22.9 ps (0 of 767)
   * - register clock pin slew at TT (60 ps)
     - 137.4 ps, 10 pins
     - 48.1 ps, none over
   * - slew at SS (150 ps)
     - 13 clock leaf inputs over, worst 199.8 ps
     - none over, worst 121.1 ps (``u_engine.engine_key[31]/D``)
   * - core_clk insertion and skew at SS (``make check-clock``)
     - 416.0 and 86.6 ps
     - 385.3 and 52.3 ps
   * - cells, hold buffers, SLVT
     - 85,039, 1.34%, 18.5%
     - 84,770, 1.11%, 18.9%
   * - power at SS, IR drop VDD and VSS
     - 133.3 mW, 1.96% and 1.18%
     - 133.6 mW, 1.96% and 1.24%

The clocks and electrical items pass, and so do the insertion delay and hold at every corner. Setup
at SS, the clock skew and the command's rtl item remain.

Setup
=====

The worst path (``runs/signoff-10-paths.txt``) starts at ``u_stash.binding[65]`` of stash entry 7,
clocked at 377.7 ps behind the entry's gate and the gate's own three-level tree, runs through the
stash's move compare, and ends at ``u_stash.hit_move_count[2]``, clocked at 312.1 ps behind a leaf
of ``clkbuf_5_26_0_core_clk_regs``. The path has 872 ps of logic and wire and loses 66 ps to the
clock. ``hit_move_count[0]`` follows, then the enables of stash entry gates 2, 0 and 1 at -80.4,
-69.9 and -68.4 ps, r15's first miss. The total grew from -12.0 to -23.3 ns. The global route's
repair read -77.9 ps here against -84.9 ps on r15, and which endpoints make up the larger total
was not read.

Clock tree
==========

Every port register lies within 26.3 ps of the mean, and no leaf net crosses the event queue, so
the register clock pins read 48.1 ps at TT at most. The early end of the tree is the engine's
registers on the register tree's leaves ``clkbuf_leaf_84_core_clk_regs`` and
``clkbuf_leaf_87_core_clk_regs`` (333.0 ps). The late end is the registers of stash entries 2, 4
and 5 behind their gates' own trees (385.3 ps). That gives an insertion delay of 385.3 ps, inside
the 400 ps limit, and a skew of 52.3 ps against 30 ps.

Own checks
==========

check-scan, check-reset, check-cells, check-layout and check-rtl pass; check-clock fails on skew
(52.3 ps) alone. check-rtl paired all 12,322 registers by name, proved 14,799 points and caught
its planted inverter.

The command's rtl item reports 3,083 of 12,312 registers with next states that differ and proves
every output, clock, reset and macro input. It stays a 'tool:' row on signoff/pending.

Runs
====

The first sign-off of r16, ``make signoff-a0 NUM_CORES=6`` at commit 389e007, gave the same
figures and ``SIGNOFF FAIL``, since signoff/pending still held rows for the clocks, electrical and
insertion items, under which nothing failed any more. Commit 3396fac removed those rows. A second run at 3 threads beside
B0's detailed route was stopped before it finished, to keep memory for the router, and the run
above was made after the route, beside the release runs of both revisions and B0's sign-off.

Release run
===========

``signoff run signoff/lifou_sg.toml --release -j 4 --out build/signoff/release-a0`` at commit
3396fac, beside the run above, gave the same figures and::

    SIGNOFF FAIL lifou_sg (not signed off): 27 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults

A release accepts no open item, so the two pending items fail it. An earlier release run at commit
389e007 had also failed clocks and electrical, on their stale pending rows.
