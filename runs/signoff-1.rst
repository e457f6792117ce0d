============================================
signoff-1: first whole sign-off of the block
============================================

``make signoff NUM_CORES=12`` at commit bd9ec1e (RTL 2a6269f) on the routed database of route-2:
hand-off views (the two corners' Liberty, the LEF abstract, netlist, SPEF, SDC and GDS), then
``signoff run signoff/lifou_sg.toml -j 12 --record`` and the project's own checks beside it. The
sign-off run took 45 minutes and wrote ``runs/signoff.csv``. A first start of the same run was
stopped after five minutes, when it failed the antenna and placement checks only because
``signoff/pending`` still held the rows of checks not yet run; the rows were replaced by the
misses that earlier runs had shown, and the run started again.

Verdict::

    SIGNOFF FAIL lifou_sg (not signed off): 23 passed; failed: electrical; open: rtl, ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, design, structure, grid, crossings, equiv, bench (16 of 16),
coverage, macros, parasitics, corners, lvs (7 of 7), exceptions, constrained, power (125.4 mW),
sdc, gatesim (24 of 24 on the routed netlist, 1,832 s), routing, drc (3 of 3), mutants and
goals. The kit has no antenna rules, so antenna is not applicable.

Misses
======

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack, setup at SS
     - -325.7 ps; 2,413 of 23,621 endpoints, -125.7 ns in all
   * - slack, hold at FF (both modes)
     - -10.4 ps; 11 endpoints, -55 ps in all
   * - clocks, port skew of core_clk
     - 98.6 ps at SS against 44.5 ps (13 of 711 port registers), 90.8 ps at TT, 85.7 ps at FF
   * - electrical, slew
     - 1,311 pins over 150 ps at SS, 73 at TT, 64 at FF; worst 311.5 ps at a clock leaf
       buffer's input
   * - ir, VDD
     - 5.18% (32.6 mV) at the tile-7 bank at (330.4, 44.1) um against 3%; VSS 2.40%
   * - rtl
     - 6,254 of 10,860 registers and 146 of 2,299 macro inputs not shown equal to the RTL
       (runs/route-2.rst gives the diagnosis)

Electrical failed as a miss that no pending row named; ``signoff/pending`` now lists it. At TT,
setup passes by 1.0 ps on the same path as the SS miss; FF setup passes by 125.9 ps.

Worst paths
===========

From ``build/signoff/full/timing/func/CORNER/{setup,hold}.rpt``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -325.7 ps, ``g_tile[7].u_tile.maintenance_row[6]`` to the enable of
       ``u_stash.g_entry[1].u_entry_gate``
     - +21.6 ps, ``u_window.host_vlan[6]`` to ``u_engine.host_key_held[38]``
   * - TT
     - +1.0 ps, the same path as at SS
     - +9.0 ps, ``u_stash.binding[628]`` to ``u_stash.aux_decrement_function[5]``
   * - FF
     - +125.9 ps, ``core_rst_n`` to ``u_core.desc_out_data[123]``
     - -10.4 ps, ``u_stash.binding[422]`` to ``u_stash.aux_decrement_function[5]``

The setup miss at SS, shortened (times in ns)::

    0.3028 ^ clkbuf_leaf_18_core_clk/Y (BUFx12_ASAP7_75t_L)
    0.3441 ^ u_core.g_tile[7].u_tile.u_maintenance_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
    0.4241 ^ u_core.g_tile[7].u_tile.maintenance_row[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4972 ^ u_core.g_tile[7].u_tile.maintenance_row[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.7636 ^ wire4292/Y (BUFx3_ASAP7_75t_L)             seven repeaters from tile 7
    1.1478 v _71591_/Y (BUFx6f_ASAP7_75t_SL)
    1.4070 v u_core.u_stash.g_entry[1].u_entry_gate.u_cell/ENA (ICGx1_ASAP7_75t_SL)
    1.1315 ^ clkbuf_leaf_24_core_clk/Y (BUFx12_ASAP7_75t_L)    capture, next edge
    1.1332 ^ u_core.u_stash.g_entry[1].u_entry_gate.u_cell/CLK (ICGx1_ASAP7_75t_SL)
   -0.0480    library setup time
    1.0813    data required time
   -0.3257    slack (VIOLATED)

The launch register sits behind a clock gate and arrives at 424 ps; the gate that checks the
enable is clocked from the gates' tree at 244 ps (1,133 ps at the next edge). 180 ps of the miss is that
skew. The hold miss at FF, shortened::

    0.1989 ^ u_core.u_stash.binding[422]$_DFF_P_/CLK     behind the entry's gate
    0.2716 v u_core.u_stash.aux_decrement_function[5]$_DFF_P_/D
    0.2775 ^ u_core.u_stash.aux_decrement_function[5]$_DFF_P_/CLK   free register tree
    0.2821   data required time
   -0.0104   slack (VIOLATED)

Own checks
==========

``build/signoff/own_checks.log``: the shift through every chain (315 s, with its self-test) and
the four-state reset simulation (80 s, with its self-tests) pass on the routed netlist. The cell
check passes: 75,538 cells, 13.7% SLVT, 7,721 hold buffers at 5.40% of cell area. The clock check
fails: core_clk registers arrive at 340.5 to 489.7 ps at SS, 149.2 ps apart (insertion 489.7 ps
against 400, skew against 30); ring_clk 97.9 to 103.2 ps.

The layout check failed in this run: its chain walker followed at most eight buffers between two
stages, and the routed database has up to 13 in a row from wire and hold repair, so it lost
chains 1 to 8 (``chain 1 does not reach scan_in[1] from scan_out[1]``). The shift simulation on
the same netlist had passed every chain. With the bound raised to 64 (the commit that adds this record),
``make check-layout`` on the same database passes: utilization 59.2% of the core, 10,791 scan
flops, chains of 663 and 664 flops and 181 on ring_clk, each reaching its ports, and the
self-test still fails its broken copy.
