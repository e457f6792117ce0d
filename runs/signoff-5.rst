=========================================
signoff-5: sign-off of r11 (RTL change 4)
=========================================

``make signoff-a0 NUM_CORES=12`` at commit 6e91329 on r11's routed database. r11 was built at
commit d16f6c4 (RTL change 4, port buffers at their pins, clock trunk of three BUFx24), and the
commits after it touch only records. Make wrote A0's views to build/views/a0 and ran
``signoff run signoff/lifou_sg.toml -j 12 --out build/signoff/full --record`` with the own checks
beside it. The run took 33 minutes and wrote A0's rows of ``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN lifou_sg (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four open checks were on the pending list with r10's figures. The hold miss at FF is new and
was not on it. Passed: lock, placement, size, design, structure, grid, crossings, bench (16 of 16),
equiv, coverage (lines 98.5%, branches 97.9%), macros, parasitics, corners, lvs, constrained,
exceptions, sdc, power, ir, routing, gatesim (24 of 24), drc, mutants (28 of 30 and 18 of 20) and
goals (learn intervals 21.9, 19.6 and 31.8 cycles, die 58,973 um2).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-4 (r10)
     - signoff-5 (r11)
   * - setup at SS
     - -123.6 ps, 1,306 of 25,903 endpoints, -43.5 ns
     - -99.6 ps, 1,230 of 26,280 endpoints, -31.2 ns
   * - setup at TT and FF
     - +30.5 and +112.4 ps
     - +66.1 and +141.1 ps
   * - hold
     - +14.6 ps at SS, +10.8 at TT, +4.9 at FF
     - +23.6 ps at SS, +12.2 at TT, -16.4 at FF (131 endpoints, -0.83 ns)
   * - port-register skew of core_clk
     - 51.6 ps at SS (143 of 752)
     - 67.5 ps at SS (285 of 765), 67.0 at TT (138), 67.2 at FF (66)
   * - slew over 150 ps
     - 18 pins at SS, worst 217.5 ps
     - 14 pins at SS, 13 at TT and FF, worst ``clkbuf_leaf_27_core_clk/A`` at 320.4 ps
   * - static IR drop
     - VDD 1.97%, VSS 1.33%
     - VDD 1.96% (12.3 mV at the tile-7 bank), VSS 1.20%
   * - rtl
     - 3,814 of 11,922 registers
     - 3,890 of 12,071 registers; outputs, macro inputs, clocks and resets proved
   * - power at SS
     - 138.0 mW
     - 134.2 mW
   * - wire
     - 839,669 um
     - 867,031 um

Worst paths
===========

The excerpts are in ``runs/signoff-5-paths.txt`` (``scripts/path_excerpt.sh``).

Setup at SS now ends at ``u_core.u_engine.sweep_owed``. It starts at ``sweep_timer[1]`` and runs
through fourteen levels of OR gates, the timer's compare, for about 800 ps of logic. RTL change 4
took the row and the stash compare out of the sweep path as intended, and the next sweep path
is the timer compare inside the engine. Its launch clock is also 113 ps later than its capture
clock. The launch register hangs on ``clkbuf_5_27_0_core_clk_regs``, a level-5 buffer whose net
takes 85 ps. A registered compare, the timer's terminal count taken a cycle early, is the RTL
answer. It was not made.

Hold at FF fails from ``maintenance_row[73]`` to ``write_data[73]`` in tile 0. The capture clock
passes ``clkbuf_2_3_0_core_clk`` and then ``clkbuf_leaf_27_core_clk``, which takes 136 ps with
320 ps at its input, so that the capture register is clocked 128 ps after the launch register.
The hold repair at global route ended with ``[WARNING RSZ-0064] Unable to repair all hold checks
within margin`` at -17.4 ps in its own table, on another endpoint. Whether it saw this path, and
how far its global route of the level-2 net differs from the extraction, was not read.

Clock-gate tree
===============

Six of the 14 slew misses, the hold miss and the latest port registers share one cause. The
clock-gate tree of core_clk (117 sinks, mostly clock gates) was clustered in groups of four with
up to 168 um across (``[INFO CTS-0029] Macro sinks will be clustered in groups of up to 4 and
with maximum cluster diameter of 168.0 um``), which left 30 sinks and an H-tree of two levels.
Each level-2 buffer then drives up to nine leaf buffers over a quarter of the block.
``clknet_2_3_0_core_clk`` runs from (180.7, 93.4) um to leaves as far as (72.3, 99.6) um:

.. list-table::
   :header-rows: 1

   * - ``clknet_2_3_0_core_clk``
     - r10
     - r11
   * - routed length
     - 224.2 um
     - 221.2 um
   * - extracted resistance, summed
     - 4,292 ohm
     - 5,691 ohm
   * - extracted capacitance
     - 35.5 fF
     - 44.1 fF
   * - worst leaf input slew at SS
     - under 217.5 ps
     - 320.4 ps

The other eight misses are leaf inputs of the register tree at 153 to 171 ps, on level-5 nets as
in r10. The next step is a deeper clock-gate tree: smaller clusters, so that the H-tree gets a
third level, or buffers along its branches. Trials of both ran at global route and are recorded
in ``runs/cts-5.rst``.

Own checks
==========

``make own-checks`` beside the run, on r11's database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - pass, self-test pass
   * - outputs known after reset (four-state)
     - pass, self-test pass
   * - cells
     - pass: SLVT 18.4% of 87,366 cells, hold buffers 3.17% of cell area
   * - clock tree
     - fail: core_clk insertion 452.3 ps against 400 ps, skew 140.5 ps against 30 ps
   * - floorplan
     - pass: die 58,973.2 um2, utilization 0.620

Correlation
===========

Global route read -121.1 ps after its repair, 21.5 ps worse than sign-off, at the same endpoint
(``sweep_owed``). That is inside the 25 ps aimed at for the worst path. Other paths were not
compared.
