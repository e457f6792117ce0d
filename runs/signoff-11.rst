========================================================
signoff-11: r17, the first full sign-off of RTL change 7
========================================================

r17 is ``make final NUM_CORES=12`` from a clean build folder at commit 7de6730 (runs/r17.rst). The
sign-off is ``make signoff-a0 NUM_CORES=8 SIGNOFF_OUT=build/signoff/signoff-11`` at commit 78bb666,
which wrote A0's views and ran ``signoff run signoff/lifou_sg.toml -j 8 --out
build/signoff/signoff-11 --record`` with the own checks of ``make own-checks`` beside it, then
``make check-learn-rate``. It shared the machine with B0's first ECO steps at 6 threads and took
32 minutes. Build inputs (rtl/, flow/) are those of 7de6730.

Verdict::

    SIGNOFF OPEN lifou_sg (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item was on the pending list. The own checks passed 5 of 6 (check-clock fails), and
``make check-learn-rate`` fails on 59.3 cycles a learn.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (signoff-10, RTL change 6)
     - r17 (signoff-11, RTL change 7)
   * - setup at SS, endpoints, total
     - -85.1 ps, 970, -23.3 ns
     - -60.0 ps, 897 of 26,758, -11.8 ns
   * - setup at TT and FF
     - +74.8 and +134.9 ps
     - +76.5 and +133.4 ps
   * - hold at SS, TT, FF
     - +25.4, +13.1, +5.3 ps
     - +22.2, +14.3, +3.3 ps
   * - port-register skew at SS, TT, FF (44.45 ps)
     - 26.3, 23.9, 22.9 ps
     - 74.5, 60.6, 53.4 ps (8 of 805 over)
   * - register clock pin slew at TT (60 ps)
     - 48.1 ps
     - 45.2 ps
   * - slew at SS (150 ps)
     - none over
     - 3 clock buffer inputs over, worst ``clkbuf_leaf_384_core_clk_regs/A`` 167.0 ps
   * - core_clk insertion and skew at SS (``make check-clock``)
     - 385.3 and 52.3 ps
     - 449.9 and 130.4 ps
   * - power at SS, IR drop VDD and VSS
     - 133.6 mW, 1.96% and 1.24%
     - 133.4 mW, 1.96% and 1.16%
   * - bench on gates (synthesised and final netlists)
     - 24 of 24
     - 24 of 24
   * - bench on RTL, lines, branches, mutants
     - 16 of 16, 98.5%, 97.9%, pass
     - 16 of 16, 98.3%, 97.8%, pass (survivors 7, 15, 104, 105)
   * - equiv, lvs, drc (126 of 630 windows), routing, grid, crossings
     - pass
     - pass
   * - command's rtl item
     - 3,083 of 12,312 registers' next states differ
     - 3,080 of 12,349 registers' next states differ; 68 registers on each side without a partner
   * - own check-rtl
     - 12,322 registers paired, 14,799 points proved
     - 12,359 registers paired, 14,836 points proved, planted inverter caught

Setup
=====

``runs/signoff-11-paths.txt`` (``scripts/path_excerpt.sh``) holds the worst path of each corner.
The worst at SS starts at the reset input ``core_rst_n``, whose 355 ps input delay is taken at the
clock pin of ``u_policy.count[32][3]`` (360.9 ps), runs through 16 buffers, an OR5 and a NOR2 of
the reset logic across the block, and ends at ``g_tile[7].u_tile.forward_request[1]`` at the east
end (-60.0 ps). 124 of the 897 failing endpoints start at ``core_rst_n``. By unit, 425 failing
endpoints are in the policy counts and 267 in the stash, the rest in the engine and the tiles.
TT and FF are met; their worst paths also start at ``core_rst_n``.

Clock tree
==========

Read in a scratch OpenROAD session on r17's final database and extraction at SS:

- The late registers (tiles 0 and 1, up to 449.9 ps, and the port register
  ``g_tile[1].u_tile.maintenance_row[49]`` at 411.5 ps) sit behind the clock gates of tiles 0 and 1,
  which hang on one leaf of the gates' tree, ``clkbuf_leaf_28_core_clk``, at (71.8, 99.4) um. Its
  level-2 driver ``clkbuf_2_3_0_core_clk`` stands at (190.0, 93.2) um. The tree builder's own wire
  repair put three repeaters (``wire19143``, ``wire19142``, ``max_length19141``) on that 118 um,
  which take the clock from 189 ps to 351 ps at the leaf's output. The clock step moves a gate-tree
  leaf over 80 um from its driver to the register tree, but it measured from the last repeater
  (65 um away), so this leaf stayed.
- The three pins over 150 ps are on one net, ``clknet_3_4_0_core_clk_regs``: a level-3 buffer at
  (245.3, 117.5) um drives 11 loads over about 100 um, four level-5 buffers, the bank clock
  buffers of tiles 4 to 6 (``clkbuf_macro_8`` to ``clkbuf_macro_12``) and two leaves, one of them
  ``clkbuf_leaf_384_core_clk_regs`` 70 um west at (175.6, 116.1) um. The clock step's balancing
  moved 11 late leaves one level up, and which of them went to this net was not read.

Own checks
==========

check-scan, check-reset, check-cells, check-layout and check-rtl pass; check-clock fails on
insertion (449.9 ps) and skew (130.4 ps). check-rtl paired all 12,359 registers of the netlist by
name (7 registers of the RTL removed by synthesis and proved constant), proved 14,836 points in
937 s and caught its planted inverter. The scan chains are those of runs/r17.rst.

The command's rtl item, run again on this version (1.6d), reports 3,080 of 12,349 registers with
next states that differ and proves every output, clock, reset and macro input. It stays a 'tool:'
row on signoff/pending.

Release run
===========

``signoff run signoff/lifou_sg.toml --release -j 4 --out build/signoff/release-a0-2`` at commit
27fe7f2, beside B0's release run, gave the same figures and::

    SIGNOFF FAIL lifou_sg (not signed off): 25 passed; failed: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

A release accepts no open item, so the four pending items fail it.
