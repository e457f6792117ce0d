=====================================
r19: first layout of RTL change 9
=====================================

r19 is ``make final NUM_CORES=12`` at commit 5214b2a, the RTL of RTL change 9 (commit 4c9be55,
runs/rtl-change-9.rst) with r18's flow and one change at placement. It was placed anew.

Placement
=========

The first build of RTL change 9 (run r19-first, from a clean build folder at commit 4c9be55) was
stopped in the repair of global route. Placement's setup repair had stalled at -140.7 ps with
-197 ns over 3,500 endpoints, against -49.0 ps and -8.2 ns over 1,275 on r18. Its worst path ran
from the late reset register ``core_reset_late_n``, which takes its input from the reset pin, to
the window's limit rows: global placement had left the register at (20.9, 128.4) um beside the
pin on the west edge, 190 um from the mean of its loads, and repair of its slew had strung 18
buffers along that wire before the reset tree. Resizing cannot shorten such a path, and the
repair spent its passes on it (-616 ps before repair, against -387 ps on r18, whose register
stood at the same place). Global route's repair stood at -249.7 ps after 384 iterations when the
run was stopped.

The register's input from the pin has most of a cycle to spare, since the pin's 355 ps budget is
the only delay before it. ``flow/place_repair.tcl`` now removes the buffers on the register's
output, moves the register to the mean of its loads and buffers the net again before the setup
repair. On r19-first's resized placement, in a scratch session, the repair then ended at -53.0 ps
and -24.0 ns over 1,720 endpoints. r19 was built from that step on, with synthesis, floorplan and
global placement kept from r19-first (the same inputs).

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
   * - synthesis, floorplan, global placement (r19-first)
     - 11 minutes
     - n/a
   * - buffering, move of the late reset register, setup repair, legalization
     - 6 minutes
     - -50.8 ps, -20.3 ns after placement (report of stage 3); the register moved to (181.8,
       150.8) um, 201 loads, 67 buffers removed
   * - clock tree
     - 6 minutes
     - -132.1 ps
   * - global route with repair
     - 22 minutes
     - -129.8 ps, -18.4 ns over 2,490 endpoints, 0 overflow (25.4% of free tracks on M2 to M7)
   * - first detailed route
     - 1 hour 16 minutes, 38.4 GB, 12 threads
     - 0 violations
   * - hold stage on the extraction
     - 19 minutes
     - -148.7 ps on the extraction before its repair, -139.5 ps on global routes after it
   * - second detailed route
     - about 1 hour 26 minutes, 12 threads
     - 0 violations

The first detailed route shared the machine with a bench run at 3 threads and a CI check at 3
threads, the second ran alone.

Result
======

The full sign-off is signoff-13 (runs/signoff-13.rst). Setup at SS is -175.0 ps over 2,500
endpoints, against -112.5 ps over 1,215 on r18 with the same flow but for the late reset move.
The engine's state register into the tiles' write data, and ``u_stash.aux_last`` into the policy
counts and the stash, are high-fanout control paths whose repeater chains cross the block on this
placement. On r18 the global route's repair ended at -148.5 ps and the extraction read -109.5 ps;
on r19 they read -129.8 and -148.7 ps, so the global-route estimate did not foresee the loss. The
late reset register's paths, r19-first's worst, end at -75.0 ps in the sign-off (40 endpoints).
No other layout of RTL change 9 was made.

Second build (r19-again)
========================

The build folder of r19 was not kept, so r19 was built again from a clean build folder with
``make final NUM_CORES=12`` at commit 6999989, whose rtl/ and flow/ are those of r19 (run
r19-again). Every figure that the stages print and that this record gives came out the same:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure (equal to r19's)
   * - synthesis, floorplan, global placement
     - 8 minutes
     - n/a
   * - buffering, move of the late reset register, setup repair, legalization
     - 8 minutes
     - register moved from (20.9, 128.4) to (181.8, 150.8) um, 201 loads, 67 buffers removed
   * - clock tree
     - 9 minutes
     - -132.1 ps
   * - global route with repair
     - 35 minutes, beside bench runs at 4 threads
     - -129.8 ps, -18.4 ns over 2,490 endpoints
   * - first detailed route
     - 1 hour 37 minutes, 38.2 GB, 12 threads, beside a bench check and a CI check at 3 threads
     - 0 violations
   * - hold stage on the extraction
     - 27 minutes
     - -148.7 ps on the extraction, -139.5 ps on global routes after its repair
   * - second detailed route, final report and GDS
     - 1 hour 52 minutes, 12 threads
     - 0 violations

The whole build took 4 hours 57 minutes. ``signoff run signoff/lifou_sg.toml --release -j 8``
on it at commit 210c60a (run release-a0-3, beside ``make views-a0`` and B0's repair and global
route at 6 threads) gives signoff-13's setup at SS (-175.0 ps from ``u_core.u_engine.state[0]``
into ``u_core.g_tile[0].u_tile.write_data[4]``, 2,500 of 26,772 endpoints, -152.6 ns) and its
port-register skew (47.7 ps, ``u_core.count_move``, 2 of 812 over). A release run accepts no open
item, so slack and clocks fail there. When these figures were written, after 52 minutes, 22 checks had passed (lock, design, size,
structure, placement, grid, equiv, crossings, bench, coverage, lvs, parasitics, electrical,
corners, macros, exceptions, constrained, sdc, power, ir, gatesim, routing), slack and clocks had
failed, frozen, rebuilt and antenna were not applicable, and drc, mutants, rtl and the project
checks had not ended. The run was stopped there, so it has no verdict.

Third build (r19-third)
=======================

The build folder did not carry over again, so r19 was built a third time from a clean build
folder with ``make final NUM_CORES=12`` at commit c1b535f, whose rtl/ and flow/ are those of r19
(run r19-third), alone on the machine. Every figure below came out equal to r19's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure (equal to r19's)
   * - synthesis, floorplan, global placement
     - 6 minutes
     - n/a
   * - buffering, move of the late reset register, setup repair, legalization
     - 5 minutes
     - -50.8 ps, -20.3 ns after placement; register moved from (20.9, 128.4) to (181.8, 150.8)
       um, 201 loads, 67 buffers removed
   * - clock tree
     - 7 minutes
     - -132.1 ps
   * - global route with repair
     - 27 minutes
     - -129.8 ps, -18.4 ns over 2,490 endpoints
   * - first detailed route
     - 1 hour 20 minutes, 38.5 GB, 12 threads
     - 0 violations
   * - hold stage on the extraction
     - 23 minutes
     - -148.7 ps on the extraction, -139.5 ps on global routes after its repair
   * - second detailed route
     - 1 hour 30 minutes (router 1 hour 26 minutes, 37.3 GB), 12 threads
     - 0 violations
   * - final report and GDS
     - 7 minutes
     - n/a

The whole build took 4 hours 4 minutes.

``make own-checks NUM_CORES=4`` on r19-third, beside the release run below, gives signoff-13's own
check figures: 5 of 6 pass; scan shift through every chain, outputs known after reset, the floorplan
check (62.3% of the core) and the cell check (86,437 cells, 19.8% SLVT, 2,409 hold buffers, 1.44%
of cell area) pass, check-rtl pairs 12,366 registers and proves 14,843 points, and the clock tree
check fails with registers from 332.6 to 414.2 ps (insertion 414.2 ps against 400, skew 81.6 ps
against 30).

``signoff run signoff/lifou_sg.toml --release -j 6 --out build/signoff/release-a0-4`` on
r19-third at commit c1b535f (run release-a0-4, 70 minutes, beside B0's repair and global route at
6 threads and the own checks at 4) ends::

    SIGNOFF FAIL lifou_sg (not signed off): 26 passed; failed: rtl, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

A release run accepts no open item, so the open rows fail there. slack gives signoff-13's setup
at SS (-175.0 ps from ``u_core.u_engine.state[0]`` into ``u_core.g_tile[0].u_tile.write_data[4]``,
2,500 of 26,772 endpoints, -152.6 ns) and hold (+27.2, +15.9 and +3.9 ps at SS, TT and FF); clocks
its port-register skew (47.7 ps, ``u_core.count_move``, 2 of 812 over); rtl, tried again, reports
3,927 of 12,317 registers' next states differing (3,930 in signoff-13), with 116 registers on each
side that it does not pair. Every other check passes, drc, lvs, gatesim (24 of 24) and mutants
among them; power 134.3 mW and IR drop 1.96%.
