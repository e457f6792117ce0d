==============================================
signoff-9: r15, RTL change 6 and cts-6 routed
==============================================

r15 is the first routed build of RTL change 6 (per-entry MAC and function compare in the stash,
stored table indices) with the clock step of cts-6 and the hold stage's second slew repair
(commit ad0b008). Synthesis, placement, the clock step and the global route ran from a clean
build folder at commit 71061ae (``make global-route NUM_CORES=12``). The detailed routes, the
hold stage and the final stage ran at commit 116df9a with ``make final NUM_CORES=12`` on that
build, whose inputs up to the global route are the same files at both commits; only
``flow/hold_groute.tcl`` differs, and its stage ran at 116df9a. The sign-off is ``make
signoff-a0 NUM_CORES=12`` at commit f80c04b: ``SIGNOFF OPEN``, 24 checks passed, and rtl, slack,
clocks and electrical open.

Flow
====

The first detailed route ended with 0 violations in 1 hour 5 minutes at 12 threads (37.9 GB).
On its extraction the hold stage read -93.4 ps of setup at SS and -0.6 ps of hold at FF and
added 75 hold buffers. On the new global routes it read -125.4 ps, and its repairs ended as
follows:

.. code-block:: text

   hold stage global route: slow setup -125.4 ps, hold -15.9 ps; fast setup 68.9 ps, hold -32.9 ps; 0 cells added
   hold stage slew repaired on the global routes: slow setup -133.8 ps, hold -15.9 ps; fast setup 68.9 ps, hold -32.9 ps; 201 cells added
   hold stage setup repaired on the global routes: slow setup -120.7 ps, hold -15.9 ps; fast setup 73.8 ps, hold -32.9 ps; 202 cells added
   hold stage slew repaired after the setup repair: slow setup -120.7 ps, hold -15.9 ps; fast setup 73.8 ps, hold -32.9 ps; 206 cells added
   hold stage hold repaired on the global routes: slow setup -120.7 ps, hold 25.4 ps; fast setup 73.8 ps, hold 10.1 ps; 320 cells added

The second detailed route ended with 0 violations in 1 hour 8 minutes (36.8 GB). Sign-off read
-95.7 ps, 25 ps better than the stage's estimate on global routes (r14: 6 ps worse).

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (signoff-8)
     - r15 (signoff-9)
   * - setup at SS, endpoints, total
     - -129.6 ps, 1,774, -65.5 ns
     - -95.7 ps, 691 of 26,684, -12.0 ns
   * - setup at TT and FF
     - +35.0 and +109.7 ps
     - +70.7 and +132.6 ps
   * - hold at SS, TT, FF
     - +16.4, +10.4, +8.1 ps
     - +19.5, +2.2, -7.6 ps (1 endpoint at FF)
   * - port-register skew at SS, TT, FF
     - 48.0, 37.5, 32.6 ps (53 of 768 at SS)
     - 49.4, 47.5, 45.9 ps (1 of 767 at each corner)
   * - register clock pin slew at TT (clocks check, 60 ps)
     - 57.6 ps
     - 137.4 ps, 10 pins
   * - slew over 150 ps at SS
     - 5 data pins and 2 clock leaf inputs, worst 172.0 ps
     - 13 clock leaf inputs, worst 199.8 ps
   * - core_clk insertion and skew (``make check-clock``)
     - 429.4 and 103.4 ps
     - 416.0 and 86.6 ps
   * - cells, hold buffers, SLVT
     - 85,466, 2.46%, 20.1%
     - 85,039, 1.34%, 18.5%
   * - power at SS, IR drop VDD and VSS
     - 137.8 mW, 1.96% and 1.61%
     - 133.3 mW, 1.96% and 1.18%

Setup
=====

The worst path (``runs/signoff-9-paths.txt``) starts at the engine's relocation register
``relocation_binding[95]``, clocked at 362.9 ps behind its gate and two balancing pads, and ends
at the clock gate enable of stash entry 1, whose clock pin is reached at 220.1 ps. The gate sits
above its own tree, so a gating check loses the whole depth of that tree (about 140 ps here)
before the 805 ps of logic and wire are counted. The engine's write data into tile 0, r14's worst
path, is no longer in the first place. The stash entries' enables, the engine's request rows and
the policy queue follow, as at r15's global route.

Clock slew, port skew and hold
==============================

The misses of the clocks and electrical items and the hold miss come from three clock nets:

- ``clkbuf_leaf_20_core_clk`` and ``clkbuf_leaf_22_core_clk`` hang on a level-2 net of the gates'
  tree about 110 um from their driver, and their inputs read 199.8 and 183.4 ps at SS. Leaf 20
  clocks tile 7's held-row gate. Behind it ``g_tile[7].u_tile.g_held[1].stored[2]`` is 49.4 ps
  after the mean at SS (the one port register over 44.5 ps), and the same register misses hold
  by 7.6 ps at FF on the path from ``scan_in[8]``.
- The 11 other inputs over 150 ps are leaves of ``clkbuf_5_26_0_core_clk_regs`` and its
  neighbour, placed east of the event queue macro with their leaves west of it. The router takes
  the net around the macro.
- The register clock pins over 60 ps at TT sit on the leaf net of stash entry 3's gated clock
  (``clkbuf_4_13__f_u_core.u_stash.g_entry[3].entry_clock``), whose eight registers span 30 um
  across the event queue macro (x 194.8 to 225.1 um, macro 198.7 to 215.4 um).

The first two are the causes that run port-skew-1 found at r15's global route; its clock step
(not in r15) moves such leaves onto the register tree and level-5 buffers across the macro. The
third is not covered by that change.

Own checks
==========

check-scan, check-reset, check-cells, check-layout and check-rtl pass; check-clock fails on
insertion (416.0 ps) and skew (86.6 ps). check-rtl paired all 12,322 registers by name (7 removed
by synthesis and held constant), proved 14,799 points and caught its planted inverter.

The command's rtl item reports 3,077 of 12,312 registers with next states that differ and
proves every output, clock, reset and macro input. It stays a 'tool:' row on signoff/pending.

Not run
=======

``signoff run --release`` was not run on r15 in this record.
