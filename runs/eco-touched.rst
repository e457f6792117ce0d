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
     - Peak (router)
   * - First
     - 5,695 and 1,251, stopped in the third pass
     - 54 minutes
     - 33.8 GB
   * - Second
     - 5,680, 1,238, 1,121, 945, 909, 905, 898, 898, 896, 895 and 894
     - 2 hours 1 minute
     - 35.6 GB

The whole make run took 2 hours 57 minutes. B0's route of every net took 1 hour 12 minutes at 12
threads and 37.0 GB, so the touched scope saves no time or memory here, because the router's first
pass still visits the whole block.

The route did not converge. The last pass left 298 metal spacing violations on M1, 525 on M2 and
61 shorts on M2. Most of them (about 760) lie between VSS and nets that kept A0's wires, nearly
all clock nets with the tree's non-default rule: the gated row clocks of the register window
(``u_window.g_limit[63].row_clk`` and its ``clknet_0_`` nets) and the tile clocks. The same wires
were clean in A0's route, and why the router flags them once they are loaded as fixed wires
without guides was not traced. The routed database therefore fails DRC, and the figures below are
for comparison only.

Of the 83,832 nets that kept A0's wires, 83,579 still carry exactly A0's wire data after the
route, and 253 were edited by the router without a change of more than 12 nm in length.
``net14488``, 146.4 um in b0-r10, is 20.8 um again.

Results
=======

Extraction by the flow's final report (``6_final.odb`` target of eco/eco.mk, 3.6 GB, 4 minutes),
then eco/report.tcl at SS and FF under B0's constraints. The same script was run on b0-r10's
database and parasitics, so both columns come from one tool. It gives b0-r10's sign-off figures
for worst setup, hold and slew exactly. Its setup TNS and endpoint count differ from the sign-off's
(-17.0 ns and 534 here, against -13.7 ns and 474). Clock pins are counted against 75 ps by a
session with the check of ``check-b0-clock-slew``.

.. list-table::
   :header-rows: 1

   * - Figure at SS unless given
     - b0-r10 (every net routed)
     - eco-touched
   * - Setup WNS
     - -112.4 ps
     - -99.6 ps
   * - Setup TNS, failing endpoints
     - -17.0 ns, 534
     - -25.7 ns, 1,007
   * - Hold at SS, at FF (10 ps uncertainty)
     - +9.6 ps, +0.5 ps
     - +13.6 ps, +2.8 ps
   * - Data pins over 100 ps
     - 1,223
     - 1,191
   * - Clock pins over 100 ps
     - 30
     - 45
   * - Clock pins over 75 ps
     - 71, worst ``clkbuf_leaf_26_core_clk/A`` 144.0 ps
     - 67, worst ``clkbuf_leaf_131_core_clk_regs/A`` 217.1 ps
   * - Pins over 100 ps at FF
     - 56
     - 52
   * - Route violations
     - 0
     - 894

The worst setup path improved by 12.8 ps, but twice as many endpoints fail. The ECO's setup repair
was done on global routes of every net, so that it sized the cells for wires that the kept nets
do not have. Which paths got worse was not looked at.

Data slew at SS
===============

Keeping A0's wires removed the detours, yet the data pins over 100 ps fell only from 1,223 to
1,191. The detours were therefore not the main cause of b0-r10's slew misses, as
runs/closure-4.rst had supposed. The repair step (eco/repair.tcl) finds 299 nets over their limit
on A0's extraction and offers them to ``repair_design``, but switches to placement estimates
first. On those estimates the repair sees only 86 violations (RSZ-0034) and buffers 75 nets. The remaining nets keep A0's wires and their slew. A
slew repair that sees the extracted or global-route wires is the next step. It was not tried.

Clock pins over 75 ps
=====================

B0's clock step resizes a driver one size up a round and reverts it if its pins are still over
70 ps at the largest size. The tree is built of BUFx12 SLVT, whose larger sizes are BUFx16f and
BUFx24, so seven drivers reached BUFx24 within two rounds, were still over, and went back, and
three stayed resized. The limit is read correctly (75 ps less the 5 ps margin), and the step times
on A0's extraction, which is the routed state. The cause lies in the wires. On A0's wires, as kept
here, the drivers themselves switch fast and the far loads do not:

.. list-table::
   :header-rows: 1

   * - Driver (BUFx12 SLVT)
     - Loads
     - Output slew
     - Worst load, as is
     - Worst load with BUFx24
   * - ``clkbuf_5_26_0_core_clk_regs``
     - 16
     - 36.1 ps
     - 217.1 ps (``clkbuf_leaf_131_core_clk_regs/A``)
     - 207.1 ps
   * - ``clkbuf_2_3_0_core_clk``
     - 6
     - 42.1 ps
     - 164.6 ps (``clkbuf_leaf_26_core_clk/A``)
     - 156.2 ps

In b0-r10 the route of every net rebuilt these wires from the ECO's global route, and the same
loads came to 89.5 ps and 144.0 ps, which the repair had not seen. The slew is set by the
resistance of the wire from the driver to the far leaf buffers, and no size of the driver brings
it under 75 ps. Within the rules, which allow clock buffers only to be resized in place, these
nets need other wires: the driver nets of the pins over the limit routed again on M5 to M7, or
with a wider non-default rule, for example by listing them for ``eco/touched.py --touch`` with a
layer range or rule set on the net first. No such route was run.

Not done
========

* The touched-scope route is not DRC clean (894 violations), and the cause was not traced.
* ``signoff run`` was not run on the result. The figures come from the flow's extraction and
  eco/report.tcl.
* The change list, GDS and views were not built from this database.
* ``ECO_ROUTE_SCOPE`` stays ``all`` for B0.
* eco/report.tcl counted transitions under a limit 1,000 times too large, because it took the
  SDC's limit for ns. It now reads it in ps and gives 1,236 pins over 100 ps at SS here.
