===============================================
eco-touched: B0 routed on A0's wires (r10)
===============================================

B0's route of every net (run b0-r10, runs/closure-4.rst) sent unchanged nets on long detours, and
these gave most of its 1,253 pins over 100 ps at SS. The touched scope keeps A0's wires on every
net that the ECO did not change and routes only the others. It was run on copies of r10's routed
database and of b0-r10's ``eco_2_groute.odb``, so repair, global route and setup repair were not
run again.

The step
========

``eco/touched.py`` starts from A0's routed database and replays the ECO's changes onto it: fill
cells are removed, new cells are created with their master, place, orientation and status,
resized cells change master, moved cells are placed again, and every pin is connected to the net
that the ECO's database gives it. A net is touched when it is new, when its pins changed, or when
it has a pin on a cell that was added, moved or resized to another footprint. Touched nets lose
their wires and get the guides of the ECO's global route. Every other net keeps A0's wires and
has no guides.

A threshold-voltage swap keeps its nets' wires when the two masters have the same size, pin shapes
and metal and cut obstructions. The ASAP7 variants differ only in their implant obstructions
(``RVTN`` against ``SLVTN``, for example), which the first comparison included, so that it found no
swap with the same pins. Note that ``lsg_layout_of`` in eco/repair.tcl compares the same way and
also counts every swap as a change of pins.

The step checks what it wrote against both inputs. It reads the result back and compares every
instance (master, place and orientation) and every net (its pins, by name) with the ECO's
database, compares the raw wire data of every untouched net with A0's, and compares 20 of them
shape by shape. With ``--selftest`` it then moves one cell by a site and removes one kept wire, and
both must be caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - Fill cells removed
     - 133,515
   * - Cells added, resized to another footprint, moved
     - 232, 220, 3
   * - Threshold-voltage swaps with the same pins
     - 652
   * - Nets new, with other pins
     - 232, 379
   * - Nets to route (touched)
     - 815, with 13,361 guides
   * - Untouched nets with A0's wire data
     - 83,835, 20 also shape by shape, 0 differ
   * - Differences to the ECO's netlist and placement
     - 0
   * - Self-test (a moved cell, a lost wire)
     - both caught

Route
=====

``make -f eco/eco.mk ECO_ROUTE_SCOPE=touched ECO_CORES=8`` with ``ECO_WORK`` and ``FLOW_RESULTS``
on the copies, the detailed route at 8 threads. The first route stopped early in its third pass::

    [ERROR DRT-1231] Pin u_core.g_tile\[0\].u_tile.maintenance_row\[55\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_core.g_tile\[6\].u_tile.maintenance_row\[85\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_core.g_tile\[6\].u_tile.g_held\[1\].stored\[97\]$_DFF_P_/SI does not have access point

All three are scan inputs of flops that the ECO did not touch, on nets that kept A0's wires. The
make rule added the three nets to ``eco_route_again.txt``, ran the step again (818 nets to route)
and started the route again, which ran all eleven passes to the end.

.. list-table::
   :header-rows: 1

   * - Route
     - Violations after each pass
     - Time
     - Peak
   * - First
     - 5,695 and 1,251, stopped in the third pass
     - 50 minutes
     - 33.8 GB
   * - Second
     - 5,680, 1,238, 1,121, 945, 909, 905, 898, 898, 896, 895 and 894
     - 1 hour 57 minutes
     - 35.6 GB

The whole make run, the first route included, took 2 hours 57 minutes, with 36.4 GB of peak
resident memory. B0's route of every net took 1 hour 12 minutes at 12 threads, so the touched
scope is not faster here. Its first pass still visits the whole block.

The route did not converge. The last pass left 298 metal spacing violations on M1, 525 on M2 and
61 shorts on M2, and from the fourth pass on the count hardly moved. None of them was traced to
its shapes yet.
