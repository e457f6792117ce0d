=============================================
route-1: global and detailed route (release)
=============================================

The release build is a clean clone of commit 70557e9 built with ``make final`` at eight threads,
taken again from global placement at commit 810d6b4 and through the clock tree at 23b02da (the
synthesis and floorplan inputs are the same at all three). Its RTL is that of 5f003f2, before the
timing changes of 2a6269f.

Global route
============

Global route finished without overflow. Hold repair on its parasitics took 51 minutes and added
3,710 buffers to the 3,953 of the clock step::

    Total          6153329       1409756           22.91%             0 /  0 /  0
    [INFO RSZ-0046] Found 2249 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3710 hold buffers.
    Took 3063 seconds: repair_timing -hold -hold_margin 10 -verbose

``scripts/congestion_map.py`` on its database (``doc/images/congestion.png``) gives 23.0% of the
free tracks used on M2 to M7, 12.6% of 5 um tiles above 80% on their worst layer and none above
100%. The channels between the banks of a tile carry M5 at 93 to 100%, and the banks of
neighbouring tiles abut, so those channels are the only ones. The engine and window area in the
north-west and the policy unit in the north-east run at 90 to 100% on M2 and M3.

From ``flow/report_place.tcl`` and ``flow/report_paths.tcl`` on the global-routed database::

    worst slack max -219.55
    worst slack min 9.28
    tns max -158200.17
    cells 74000, SLVT 9702 (13.1%), cell area 10262 um2, macros 23174 um2, core 56626 um2, utilization 59.0%

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Worst path
     - Slack
   * - setup, slow (global-route parasitics)
     - ``g_tile[7].u_tile.maintenance_row[33]`` to the clock-gate enable of ``u_stash.g_entry[1]``
     - -251.5 ps
   * - hold, slow
     - ``u_window.host_ipv4[31]`` to ``u_engine.host_key_held[31]``
     - +24.6 ps
   * - setup, fast
     - ``core_rst_n`` to ``u_core.desc_out_data[123]``
     - +19.4 ps
   * - hold, fast
     - ``g_tile[3].u_tile.write_data[78]`` to ``g_tile[3].u_tile.g_held[1].stored[78]``
     - +8.8 ps

The worst setup path leaves a bank register in tile 7 at 450 ps, crosses 200 ps of repeaters to
the centre, and reaches a stash entry's clock-gate enable at 1,323 ps, against a gate clock that
arrives with the root's first branches. Its groups that fail most are the output registers (from
the reset port), the decrement select and the count array, which commit 2a6269f changes.

``scripts/check_clock_tree.tcl`` (placement parasitics) and ``scripts/check_cells.py`` on the
same database::

    core_clk registers: 10609 clock pins, arrival 391.4 to 539.7 ps, skew 148.2 ps
    core_clk macros: 17 clock pins, arrival 404.0 to 489.2 ps, skew 85.2 ps
    ring_clk registers: 181 clock pins, arrival 113.8 to 124.5 ps, skew 10.6 ps
    cells: cells 74000, SLVT 9702 (13.1%), cell area 10262 um2, hold buffers 7663 (558.6 um2, 5.44% of cell area)

Detailed route
==============

Detailed routing used up to 32.5 GB at eight threads (the router's own peak figure). A trial on
place-3's tree (r3) was stopped in its first pass so that two routers would not share the memory.
The release route converged in its first passes and was still running when the session's runs
were stopped::

    [INFO DRT-0199]   Number of violations = 30134.
    [INFO DRT-0199]   Number of violations = 6059.
    [INFO DRT-0199]   Number of violations = 4919.

The first three passes took 40, 50 and 40 minutes (the router's elapsed times), and the fourth
was under way at the stop. The third pass removed only 1,140 violations, so the route would have
needed many more passes; the hot channels between the banks are the first place to look. No
routed database, GDS, hand-off view or ``make signoff`` run came out of this build, so the
layout, decks, power and IR checks have not been run on any database.
