==============================================
signoff-b0-5: B0 on r17 (run b0-r17)
==============================================

b0-r17 is B0's ECO on r17's routed database (RTL change 7) with eco/ of commit 78bb666, the first
ECO with ``eco/fit_in_place.tcl``: no start cell moves, and a grown cell keeps its size only where
it fits at its own location. Its repair and global route ran as ``make -f eco/eco.mk
.../eco_2_groute.odb NUM_CORES=6`` beside signoff-11, and the detailed route, extraction, GDS and
change list as ``make -f eco/eco.mk eco NUM_CORES=12``, beside two clock trials at 3 threads
(runs/cts-retap-1.rst). ``make -f eco/eco.mk frozen-except-b0`` then wrote the five clock tree
buffers that the change list names as resized in place into ``signoff/lifou_sg_b0.toml``
(commit d7e97b0), and ``make -f eco/eco.mk signoff-b0 NUM_CORES=12
ECO_SIGNOFF_OUT=build/signoff/signoff-b0-5`` ran the check of that list, the sign-off with
``--record`` and B0's own checks.

Verdict::

    SIGNOFF FAIL lifou_sg_b0 (not signed off): 25 passed; failed: clocks; open: rtl, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

clocks failed with no row on the pending list: B0 had met it on b0-r16. The own checks passed 6
of 8 (check-b0-clock-slew and check-b0-clock fail).

The ECO
=======

.. list-table::
   :header-rows: 1

   * - Step (``eco step`` lines of the ECO's log)
     - Cells changed of 5,159
     - Setup
     - Hold
   * - start (A0's extraction, 10 ps of hold uncertainty)
     - 0
     - -53.3 ps
     - -1.7 ps
   * - clock drivers for slew (none fit in place), clock tree step
     - 5
     - -53.3 ps
     - +1.1 ps
   * - hold, data slew, last hold
     - 1,219
     - -110.4 ps
     - +3.0 ps
   * - global route of every net
     - 1,219
     - -119.1 ps
     - -48.2 ps
   * - slew on the global routes
     - 1,893
     - -156.8 ps
     - -48.2 ps
   * - setup on the global routes
     - 2,733
     - -73.9 ps
     - -48.2 ps
   * - hold on the global routes
     - 3,126
     - -75.7 ps
     - +3.0 ps

The detailed route of every net ended with 0 violations in 1 hour 17 minutes at 12 threads
(37.4 GB), beside the trials. 3,126 of A0's 85,987 instances changed (3.64%): 2,308 added (1,353
hold buffers and 955 repeaters), 594 changed to another threshold voltage, 174 to another size and
45 to both, 5 clock buffers resized in place, none moved and none removed.

The clock step's resizing for slew found no larger buffer that fits in place for any of the
seven drivers whose loads are over 75 ps (``clkbuf_3_2_0_core_clk_regs``, ``clkbuf_5_8_0``,
``clkbuf_5_9_0``, ``clkbuf_5_15_0``, ``clkbuf_5_16_0``, ``clkbuf_2_0_0_core_clk`` and the
repeater ``wire19143``). Its tree step resized ``clkbuf_1_1_1_core_clk_regs``,
``clkbuf_3_4_0_core_clk_regs``, ``clkbuf_3_0_0_core_clk_regs`` and the first buffers of the trees
of tile 1's maintenance gate and the engine's host gate, and read the port registers as moving
from -37.7 and +79.7 ps to -30.1 and +77.0 ps around the mean on A0's extraction, with 2 of 805
outside 44.5 ps.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 r17 (signoff-11)
     - B0 b0-r17 (signoff-b0-5)
   * - setup at SS, endpoints, total
     - -60.0 ps, 897, -11.8 ns
     - -116.7 ps, 740 of 26,758, -12.7 ns
   * - setup at TT and FF
     - +76.5 and +133.4 ps
     - +25.5 and +100.3 ps
   * - hold at SS, TT, FF (B0: 10 ps uncertainty)
     - +22.2, +14.3, +3.3 ps
     - +17.4, +7.9, +1.3 ps
   * - port-register skew at SS, TT, FF (44.45 ps)
     - 74.5, 60.6, 53.4 ps (8 of 805 over)
     - 67.1, 66.1, 66.4 ps (8, 12 and 13 of 805 over)
   * - register clock pin slew at TT (60 ps)
     - 45.2 ps
     - 71.5 ps at ``u_stash.binding[417]/CLK``, 3 of 12,359 pins over
   * - slew at SS (A0 150 ps, B0 100 ps)
     - 3 pins over 150 ps
     - 1,267 pins over 100 ps (8 at TT, 7 at FF), worst ``clkbuf_leaf_384_core_clk_regs/A`` 159.5 ps
   * - clock pins over 75 ps at SS (``check-b0-clock-slew``)
     - 
     - 35, worst ``clkbuf_leaf_384_core_clk_regs/A`` 159.5 ps
   * - core_clk insertion and skew at SS (own clock check)
     - 449.9 and 130.4 ps
     - 451.6 and 128.0 ps (323.6 to 451.6 ps)
   * - power at SS, IR drop VDD and VSS
     - 133.4 mW, 1.96% and 1.16%
     - 133.6 mW, 1.96% and 1.14%
   * - cells, SLVT, hold buffers
     - 85,970, 19.0%, 1.84% of cell area
     - 88,278, 19.3%, 4,400 (2.92% of cell area)
   * - frozen
     - 
     - passes: ports, logic, clock tree (5 buffers excepted), placement, pins, pin order, outline,
       and layers M8, M9, V7 and V8 unchanged
   * - bench on gates, equiv, lvs, drc, routing, IR, macros, crossings
     - pass
     - pass
   * - command's rtl item
     - 3,080 of 12,349 differ
     - 3,080 of 12,349 differ ('tool:')
   * - own check-b0-rtl
     - 
     - 12,359 registers paired, 14,836 points proved, planted inverter caught

Setup
=====

``runs/signoff-b0-5-paths.txt`` (``scripts/path_excerpt.sh``) holds the worst path of each corner.
The worst at SS is A0's: ``core_rst_n`` into ``g_tile[7].u_tile.forward_request[1]``. Against
A0 it loses 57 ps. The data slew repair put two repeaters (``wire24492``, ``wire24491``) on the
reset logic's long net between ``wire3025`` and ``wire3023``, where A0 had one stage of 47.6 ps
and B0 has three of 119.3 ps in all. The launch reference, the clock pin at which the 355 ps input
delay is taken, is 8.3 ps later (369.2 ps, ``g_tile[6].u_tile.write_data[79]``), and the capture
clock 14.6 ps later, through the resized ``clkbuf_1_1_1_core_clk_regs`` whose driver
``clkbuf_1_1_0_core_clk_regs`` now takes 61.1 ps against 32.9 ps. The ECO's last step read the
worst slack at -75.7 ps on the global routes, 41 ps better than the extraction.

Clocks
======

The port-register item was met on b0-r16 and fails on b0-r17. The worst port register is now
``g_tile[4].u_tile.write_request[1]``, 67.1 ps after the mean at SS, which the ECO's tree step
had read at +43.2 ps after resizing its drivers; its leaf net is as in A0 (17.5 and 18.0 um of
wire), and where the rest of the lateness comes from was not traced. The three register clock pins
over 60 ps at TT, worst ``u_stash.binding[417]``, hang on the leaf net of stash entry 3's gated tree
(``clkbuf_4_12__f_u_core.u_stash.g_entry[3].entry_clock``), whose wire grew from 55.2 um in A0 to
103.5 um in B0 (read from both databases by a scratch OpenROAD script): B0's detailed route of
every net routes the clock nets again as well, and this one took a longer way. The ECO's
``ECO_ROUTE_SCOPE=touched`` keeps A0's wires on the nets that it does not change, and was not used. Both the insertion delay and the skew stay at
A0's figures, since the tree step resized only the five buffers above.

Frozen
======

B0's present [frozen] table ran for the first time: placement, the M8 and M9 grid with their
vias, and the clock tree with only the five buffers of the change list excepted. All 12 items pass,
and the check's own note says that the except list allows 5 changes. No run has shown the
check failing on a moved or rewired tree buffer, since the sign-off command's checks are not the
project's to test.

Scan chains
===========

B0's netlist (``scripts/scan_shift.py``, shift through every chain passes) has A0's chains: 0 to
15 hold 761 flops each, except 3, 7, 11 and 15 with 762, and chain 16 on ``ring_clk`` 179. The
chains of 761 and 179 invert and those of 762 do not.

Release run
===========

``signoff run signoff/lifou_sg_b0.toml --release -j 4 --out build/signoff/release-b0-2`` at commit
27fe7f2, beside A0's release run, with the pending row for B0's clocks item now in place, gave the
same figures and::

    SIGNOFF FAIL lifou_sg_b0 (not signed off): 26 passed; failed: rtl, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults
