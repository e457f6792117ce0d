====================================================
route-2: global and detailed route at the frozen RTL
====================================================

The build of this record is ``make final`` at RTL 2a6269f: synthesis, floorplan, placement
(place-5) and the clock tree (cts-4) are those of the r5 run, whose flow inputs are those of
commit bd9ec1e up to the clock step (only a comment in ``flow/clock_post.tcl`` differs). Global
route ran at eight threads, detailed route at twelve, with the route bounded at ten passes and
two antenna rounds (``flow/config.mk``).

Global route (grt-2)
====================

Global route finished without overflow in 47 minutes. Hold repair on its parasitics took 25
minutes, against 51 in the release build, since the clock step had left fewer misses (1,268
endpoints and -5.0 ns, against 2,249 and -22.7 ns)::

    Total          6177472       1451792           23.50%             0 /  0 /  0
    [INFO RSZ-0046] Found 1268 endpoints with hold violations.
        final |       1 |      51 |            0 |    +0.4% | -15.664 | -107.833 | u_core.g_tile[5].u_tile.summary_function[3]$_DFF_P_/SI
    Took 1517 seconds: repair_timing -hold -hold_margin 10 -verbose

The repair's buffer column and its closing count (51) wrap; ``scripts/check_cells.py`` counts
7,721 hold buffers in the database. The repair left scan shift paths short by up to 15.7 ps at
the fast corner, all of them between neighbouring flops of one chain.

From ``flow/report_place.tcl``, ``flow/report_paths.tcl``, ``scripts/check_clock_tree.tcl`` and
``scripts/check_cells.py`` on the global-routed database (the clock check estimates placement
parasitics where no SPEF exists, so its lines read as they did after the tree)::

    worst slack max -226.81
    tns max -27154.69
    cells 75538, SLVT 10341 (13.7%), cell area 10415 um2, macros 23174 um2, core 56771 um2, utilization 59.2%
    core_clk registers: 10610 clock pins, arrival 374.2 to 508.4 ps, skew 134.3 ps
    core_clk macros: 17 clock pins, arrival 384.0 to 475.3 ps, skew 91.3 ps
    ring_clk registers: 181 clock pins, arrival 110.7 to 115.1 ps, skew 4.4 ps
    cells: cells 75538, SLVT 10341 (13.7%), cell area 10415 um2, hold buffers 7721 (562.9 um2, 5.40% of cell area)

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Worst path
     - Slack
   * - setup, slow (global-route parasitics)
     - ``g_tile[7].u_tile.maintenance_row[6]`` to the clock-gate enable of ``u_stash.g_entry[1]``
     - -301.5 ps
   * - hold, slow
     - ``u_stash.binding[619]`` to ``u_stash.binding[61]`` (scan shift)
     - +23.7 ps
   * - setup, fast
     - ``core_rst_n`` to ``u_core.desc_out_data[123]``
     - +122.9 ps
   * - hold, fast
     - ``g_tile[5].u_tile.summary_function[2]`` to ``summary_function[3]`` (scan shift)
     - -15.3 ps

Against the release build's global route (RTL 5f003f2), total negative slack fell from -158 ns
to -27.2 ns, and the worst path is still the stash entry's clock-gate enable.

Detailed route (drt-2)
======================

Detailed routing at twelve threads ended clean in its eighth pass, 2 hours 12 minutes after it
started, with a peak of 35.3 GB::

    [INFO DRT-0199]   Number of violations = 32323.    elapsed time = 00:31:54
    [INFO DRT-0199]   Number of violations = 7361.     elapsed time = 00:39:46
    [INFO DRT-0199]   Number of violations = 5974.     elapsed time = 00:28:07
    [INFO DRT-0199]   Number of violations = 289.      elapsed time = 00:17:16
    [INFO DRT-0199]   Number of violations = 27.       elapsed time = 00:04:06
    [INFO DRT-0199]   Number of violations = 5.        elapsed time = 00:01:17
    [INFO DRT-0199]   Number of violations = 5.        elapsed time = 00:01:09
    [INFO DRT-0199]   Number of violations = 0.        elapsed time = 00:08:24
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

The fourth pass, which the release build's route never reached, took the count from 5,974 to
289, so the first three passes are no measure of convergence on this block. The bound of ten
passes was not reached, and no antenna round ran. The route stage as a whole took 2 hours 19
minutes and the final stage (fill, extraction, the flow's reports and the GDS) 10 minutes.

The flow's own drop analysis in the final report (``analyze_power_grid`` with the tool's default
feed points and power, not the bump plan) reads::

    Worstcase IR drop: 6.69e-02 V
    Percentage drop  : 10.62 %
    Worstcase IR drop: 9.01e-02 V
    Percentage drop  : 14.30 %

for VDD and VSS, against a limit of 3%. ``scripts/congestion_map.py`` on the final database
gives 23.5% of the free tracks used on M2 to M7, no gcell above 100% and 14.9% of 5 um tiles
above 80% on their worst layer (``doc/images/congestion.png``); ``doc/images/route.png`` is the
routed block drawn by ``scripts/route_picture.py``.

Sign-off groups on the clock-tree database
==========================================

While the router ran, ``signoff run --only function,logic`` ran at four threads on a copy of the
configuration whose ``odb`` was cts-4's database (36 minutes). Its findings:

- crossings failed on 85 crossings of the register window with no ``[[crossing]]`` entry. The
  configuration now lists the two synchronizers and the command and answer registers that they
  qualify; ``--only crossings`` then passed 5 of 5 (commit bd9ec1e).
- gatesim passed 24 of 24 on the clock-tree netlist at the frozen RTL (1,720 s). The earlier pass
  was on the old RTL's global-routed netlist only.
- equiv passed 6 of 6; bench 16 of 16, coverage 7 of 7 and mutants 2 of 2.
- rtl failed: 6,254 of 10,860 registers and 146 of 2,299 macro inputs not shown equal to the
  RTL. Its ``points.txt`` gives 5,366 registers unmatched, 888 that differ, 48 undecided and 527
  RTL registers found only in the RTL. The registers found only in the RTL include the bank
  address registers of six tiles, which synthesis merged into those of tiles 3 and 7; the
  unmatched ones include registers that the netlist names after a wire they drive
  (``u_stash.binding`` for ``u_stash.g_entry[*].stored``). The 848 registers that differ are the
  held rows of tiles 4 to 7, fed from banks whose address inputs are among the unmatched. This
  run did not show whether any difference is functional; the gate-level bench on the same
  netlist passes. Keeping the tiles' address registers apart and the flops' RTL names through
  synthesis is the next step, and needs a new synthesis.
