=========================================================
signoff-13: r19, the first full sign-off of RTL change 9
=========================================================

r19 is ``make final NUM_CORES=12`` at commit 5214b2a (runs/r19.rst). The sign-off ran the steps
of ``make signoff-a0`` side by side at commit 8ae3296, whose rtl/ and flow/ are r19's:
``signoff run signoff/lifou_sg.toml -j 10 --out build/signoff/signoff-13 --record``, with ``make
own-checks``, ``make views-a0`` and ``make pictures`` beside it at 2 threads, then ``make
check-learn-rate``. The command took 33 minutes.

Verdict::

    SIGNOFF FAIL lifou_sg (not signed off): 25 passed; failed: clocks; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks fails on the port-register skew at SS (47.7 ps against 44.45, 2 of 812 over), which had no
pending row, since r18 met it with the same flow. The row ``lifou_sg:clocks`` is now on
signoff/pending. The own checks passed 5 of 6 (check-clock fails), and ``make check-learn-rate``
fails on 53.8 cycles a learn.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 (signoff-12, RTL change 8)
     - r19 (signoff-13, RTL change 9)
   * - setup at SS, endpoints, total
     - -112.5 ps, 1,215 of 26,758, -29.6 ns
     - -175.0 ps, 2,500 of 26,772, -152.6 ns
   * - setup at TT and FF
     - +48.0 and +121.7 ps
     - +57.7 and +136.7 ps
   * - hold at SS, TT, FF
     - +23.0, +13.9, +8.6 ps
     - +27.2, +15.9, +3.9 ps
   * - port-register skew at SS, TT, FF (44.45 ps)
     - 23.7, 19.2, 17.8 ps (none over)
     - 47.7, 42.5, 40.2 ps (2 of 812 over at SS)
   * - register clock pin slew at TT (60 ps)
     - 32.7 ps
     - 33.9 ps
   * - slew at SS (150 ps)
     - none over
     - none over
   * - core_clk insertion and skew at SS (``make check-clock``)
     - 403.0 and 72.1 ps
     - 414.2 and 81.6 ps
   * - power at SS, IR drop VDD and VSS
     - 133.8 mW, 1.97% and 1.14%
     - 134.3 mW, 1.96% and 1.16%
   * - bench on gates (synthesised and final netlists)
     - 24 of 24
     - 24 of 24
   * - bench on RTL, lines, branches, mutants
     - 16 of 16, 98.3%, 97.9%, pass
     - 16 of 16, 98.3%, 97.9%, pass (28 of 30 and 18 of 20)
   * - equiv, lvs, drc, routing, grid, crossings, placement, macros, structure
     - pass
     - pass
   * - command's rtl item
     - 3,085 of 12,349 registers' next states differ
     - 3,930 of 12,317 registers' next states differ
   * - own check-rtl
     - 12,359 registers paired, 14,836 points proved
     - 12,366 registers paired, 14,843 points proved, planted inverter caught
   * - cells, SLVT, hold buffers (``make check-cells``)
     - 85,662, 20.0%, 2,117 (1.27% of cell area)
     - 86,437, 19.8%, 2,409 (1.44% of cell area)

Setup
=====

``runs/signoff-13-paths.txt`` (``scripts/path_excerpt.sh``) holds the worst path of each corner.
The worst at SS starts at the engine's state register ``u_engine.state[0]``, runs through the
decode of the table write's data source and a chain of 13 repeaters across the block into
``g_tile[0].u_tile.write_data[4]``, and arrives at 1,339 ps. Sorted by start and end unit from
the sign-off's own slack table, the failing endpoints are ``u_stash.aux_last`` into the policy
counts (900, worst -85.3 ps) and into the stash (485, -145.0 ps), the engine's state into the
tiles (554, -175.0 ps), the tiles into the engine (109, -128.1 ps), and smaller groups from the
reset input, ``clear_count``, the late reset register (40, -75.0 ps) and the relocation
registers (31, -131.7 ps). The reset input into the output registers is the worst path at TT and
FF, where it is met.

Own checks
==========

check-scan (17 chains, 761 and 762 flops on core_clk, 179 on ring_clk), check-reset,
check-cells, check-layout (utilization 62.3%) and check-rtl pass. check-clock fails on insertion
(414.2 ps against 400) and skew (81.6 ps against 30), with registers from 332.6 to 414.2 ps and
the macros from 311.3 to 347.7 ps. Which registers form the late and early ends was not read on
r19. check-rtl paired all 12,366 registers of the netlist by name (7 registers of the RTL removed
by synthesis and held constant), proved 14,843 points in 161 s and caught its planted inverter.

The command's rtl item reports 3,930 of 12,317 registers with next states that differ, and every
output, clock, reset and macro input proved, and stays a 'tool:' row on signoff/pending.

Views
=====

``make views-a0`` wrote r19's GDS, LEF abstract, Liberty for SS and FF (each in a session of its
own), netlist, SPEF and SDC to build/views/a0.
