=====================================
r17: first layout of RTL change 7
=====================================

r17 is ``make final NUM_CORES=12`` from a clean build folder at commit 7de6730, the RTL of RTL
change 7 with the flow of r16 (commit dfb0e0e onward: the clock steps of port-skew-1 and
gated-leaves-1). It is the first build since r15 that was placed anew.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
   * - synthesis, floorplan, placement
     - 14 minutes
     - -44.5 ps after placement (report of stage 3)
   * - clock tree
     - 7 minutes
     - -138.7 ps, -29.3 ns
   * - global route with repair
     - 37 minutes
     - -84.5 ps, -6.7 ns, 0 overflow
   * - first detailed route
     - 1 hour 46 minutes, 38.6 GB
     - 0 violations
   * - hold stage on the extraction
     - about 15 minutes
     - -96.4 ps before its repair, -61.1 ps after (estimates)
   * - second detailed route
     - about 1 hour 25 minutes
     - 0 violations

Both detailed routes shared the machine with bench runs, mutants and a CI check at 3 threads,
so their times are longer than r16's (1 hour 8 and 1 hour 6 minutes).

Timing sign-off
===============

``signoff run signoff/lifou_sg.toml --only timing -j 12 --out build/signoff/r17-timing`` on r17's
final database (run r17-timing). It is not the full sign-off, which was not run on r17.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 246 s
   FAIL  electrical   7 of 13 items passed, 246 s
           fail slew/func/SS: 3 pins over; worst clkbuf_leaf_384_core_clk_regs/A 0.167 ns (at most 0.15), clkbuf_macro_8/A 0.1567 ns (at most 0.15)
   OPEN  slack        35 of 36 items passed, 247 s
           fail setup/func/SS: -0.059992 ns (at least 0), core_rst_n to u_core.g_tile[7].u_tile.forward_request[1]$_SDFF_PN0_/D; 897 of 26758 endpoints miss, by 11.8 ns in all
   PASS  corners      11 of 11 items passed, 247 s
   PASS  constrained  19 of 19 items passed, 515 s
   FAIL  clocks       13 of 16 items passed, 516 s
           fail port_skew/func/SS/core_clk: 0.074456 ns (at most 0.04445), u_core.g_tile[1].u_tile.maintenance_row[49]$_DFF_P_/CLK at 0.4115, mean 0.337; 8 of 805 port registers over
   PASS  exceptions   3 of 3 items passed, 516 s
   PASS  sdc          23 of 23 items passed, 516 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (signoff-10, RTL change 6)
     - r17 (r17-timing, RTL change 7)
   * - Setup at SS
     - -85.1 ps, 970 endpoints, -23.3 ns
     - -60.0 ps, 897 endpoints, -11.8 ns
   * - Setup at TT, FF
     - +74.8, +134.9 ps
     - +76.5, +133.4 ps
   * - Hold at SS, TT, FF
     - +25.4, +13.1, +5.3 ps
     - +22.2, +14.3, +3.3 ps
   * - Port-register skew at SS, TT, FF
     - 26.3, 23.9, 22.9 ps
     - 74.5, 60.6, 53.4 ps (8 of 805 over 44.45)
   * - Pins over 150 ps at SS
     - none
     - 3, all clock buffer inputs

The worst setup path now starts at the reset input ``core_rst_n``, whose input delay of 355 ps is
taken at the mean register arrival, and crosses the block through about 17 buffers and the reset
logic into tile 7's ``forward_request`` at the east end. The stash's move compare, r16's limiter, is
no longer first. The clock misses are new on r17: the clock steps of port-skew-1 and gated-leaves-1
were tuned on r15's placement, and r17 is placed anew. Their cause on r17's tree has not been read.

Scan chains of r17
==================

``scripts/scan_shift.py`` on r17's final netlist (shift through every chain passes, with its
self-test) gives the chain lengths. A chain of odd length inverts, since every scan flop has only
an inverting output and no inverter stands between the flops.

.. code-block:: text

   netlist: chain lengths (i inverting) 0:761i, 1:761i, 2:761i, 3:762, 4:761i, 5:761i, 6:761i, 7:762, 8:761i, 9:761i, 10:761i, 11:762, 12:761i, 13:761i, 14:761i, 15:762, 16:179i

Layout checks
=============

``signoff run signoff/lifou_sg.toml --only crossings,structure,placement,macros,routing,antenna,grid,ir
-j 12 --out build/signoff/r17-layout`` (run r17-layout): placement, structure, grid, macros,
crossings (the window's answer now also gates WIN_RDATA's load), routing and ir (VDD 1.96%, VSS 1.16%) pass; antenna is
not applicable (the kit has no antenna rules).

Full sign-off
=============

The runs above came first. The full sign-off of r17 is signoff-11 (``runs/signoff-11.rst``), with
the own checks and the hand-off views, and B0's ECO on r17 is b0-r17 (``runs/signoff-b0-5.rst``).

Own checks on r17
=================

Run by their commands, beside r17-timing, on r17's final database and extraction:

.. code-block:: text

   core_clk registers: 12180 clock pins, arrival 319.5 to 449.9 ps, skew 130.4 ps
   core_clk macros: 17 clock pins, arrival 291.2 to 371.6 ps, skew 80.4 ps
   ring_clk registers: 179 clock pins, arrival 81.8 to 85.6 ps, skew 3.9 ps
   miss: core_clk insertion 449.9 ps, limit 400 ps
   miss: core_clk skew 130.4 ps, limit 30 ps
   clock tree check FAIL
   cells: cells 85970, SLVT 16361 (19.0%), cell area 12096 um2, hold buffers 3047 (222.2 um2, 1.84% of cell area)
   cell check PASS

r16 gave 333.0 to 385.3 ps on the same check. A scratch OpenROAD session on the same database and
extraction sorted the core_clk register clock pins by arrival. The early end is the pipeline's data
registers on ``clknet_leaf_34_core_clk_regs`` (319.5 ps). The late end is about 1,250 registers
from 400 to 450 ps behind the gated trees of tiles 0 and 1 (``g_tile[0].u_tile.data_clock`` and
``g_tile[1].u_tile.maintenance_clock``), up to 449.9 ps at ``g_tile[0].u_tile.write_data[0]``.
Arrivals by 10 ps bin:

.. code-block:: text

   320: 817  330: 1612  340: 2215  350: 2496  360: 2383  370: 622  380: 667
   390: 116  400: 263   410: 79    420: 116   430: 548   440: 247

So the tree's own branches land within about 60 ps, and the gated branches of the two west tiles
are 50 to 90 ps later. Why those two gates' trees are deeper on r17 than on r16 was not read.
