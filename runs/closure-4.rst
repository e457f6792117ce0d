=========================================
closure-4: RTL change 3 routed, B0 on it
=========================================

This round built RTL change 3 (the tiles' own copies of the lookup fields) from synthesis to GDS
as r10, signed it off (signoff-4), changed B0's ECO after trials on r9, and ran the ECO on r10.

r10
===

``make global-route NUM_CORES=12`` and then ``make final NUM_CORES=12``, started at commit 42e66c7 (RTL
and flow as in commit 02d27ed). Make rebuilt from synthesis. From synthesis to GDS the build took
1 hour 50 minutes. Scratch trials of the ECO ran beside the detailed route on up to three more
threads, so that stage's time is not a clean figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 57,872 cells, 11,932 flops, 30,601 um2
   * - Placement (placement estimate)
     - setup -54.9 ps at SS, TNS -7.9 ns, as the trial t10
   * - Clock step
     - setup -203.1 ps, TNS -70.5 ns; hold +8.9 ps after hold repair; branches balanced to
       534.5 ps with 953 buffers
   * - Global route (17.9 minutes)
     - 0 overflow, 23.4% of free tracks; setup -96.3 ps after repair, TNS -21.3 ns, worst at
       ``u_engine.sweep_expire[0]``; hold +10.0 ps at the margin
   * - Detailed route (12 threads)
     - 0 violations after eight passes in 1 hour 9 minutes, peak 36.4 GB (33,933, 7,322, 6,126,
       257, 12, 2, 2 and 0 violations); 976,828 vias
   * - Sign-off (signoff-4)
     - setup -123.6 ps at SS, 1,306 of 25,903 endpoints, -43.5 ns; 18 clock pins over the slew
       limit; port skew 51.6 ps; runs/signoff-4.rst

Against r9 the worst slack at SS moved from -140.9 to -123.6 ps and the total from -40.0 to
-43.5 ns. The table compare that change 3 addresses is no longer among the worst paths. The worst
path now starts at a tile's maintenance row register (``g_tile[7].u_tile.maintenance_row[22]``)
and runs through the core's row select and the stash's sweep compare into
``u_engine.sweep_expire[0]``.

The clock tree came out worse than r9's. The step balanced the branches to 534.5 ps, and one
level-5 buffer (``clkbuf_5_26_0_core_clk_regs``, BUFx12 SLVT) drives 16 leaf buffers over a box of
45 by 24 um, so that the farthest leaf inputs see 217 ps of transition at SS. Those 18 pins are
r10's electrical misses; r9 had only the output port ``scan_out[15]`` over the limit. The tree
step was not changed between r9 and r10, so the difference comes from the new placement.

The congestion map script stopped on r10's final database, because between 2 and 23 gcells of
181,194 on each layer (M2 to M6) hold more guides than the router's stored usage, a leftover of
the incremental route after timing repair. The script now takes such gcells as unblocked and
prints their count, and still stops when more than one gcell in a thousand disagrees.

B0's ECO, changed between r9 and r10
====================================

Three changes to eco/ came from trials on a copy of r9's routed database. None of the trials ran a
detailed route, so each figure below is the step's own timing.

Route scope
-----------

Two runs of the touched-net route on r9 had stopped in the router's third pass with DRT-1231 on
the D pin of a flop that the repair had not touched (runs/closure-3.rst). A pin-access run on the
ECO's database gives that pin, and every other pin of the block, a preferred access point, so the
stop lies in the router's own state and was not traced further. The ECO now removes every wire
and routes the whole block again from its global route (``ECO_ROUTE_SCOPE = all`` in
eco/eco.mk). The touched scope is still there and is not used. B0 therefore does not keep A0's
wires on the nets it did not change, and ``nets_rerouted`` in sign-off's frozen check counts every
net.

Output ports
------------

``repair_design`` gives an output port no slew limit, only its load, so it never split the 145 um
wire from the port buffer ``output736`` to ``scan_out[15]``. The slew step now puts a buffer at
each offered output port's pin and repairs the wire behind it. On r9 at SS with placement
estimates, ``scan_out[15]`` came from 356.9 to 45.7 ps for 6 added cells.

Where setup is repaired
-----------------------

The global router skips a net that still has wires. The ECO's global route used to run with A0's
wires in place, and its timing then read r9's worst path at -11.1 ps. With the wires removed
first, the same step reads:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - A0 extraction (signoff-3)
     - Placement estimate
     - Global route, wires removed
   * - ``u_engine.sweep_expire[0]``
     - -140.9 ps
     - not among the worst
     - -113.1 ps
   * - ``table_mac_function_match``
     - -138.4 ps
     - -178.4 ps
     - -171.7 ps
   * - ``desc_out_data[10]``
     - not among the worst
     - -184.5 ps
     - -122.7 ps

Setup repair on placement estimates (sizing only, r9, 814 resizes) ended at -191.9 ps on those
estimates, and with buffering allowed at -176.2 ps. Setup is now repaired after the global route
instead, as A0's flow does: 600 iterations on 20% of the failing endpoints, sizing and buffering
without cloning or pin swaps, then hold with the 10 ps uncertainty, then legalization of the new
and grown cells only. On r9, at one thread, the step took the global-route figure from -171.7 to
-110.0 ps, and to -116.9 ps after legalization and hold (+3.5 ps), for 1,308 changes of a budget
of 4,929 (22 minutes). Setup repair on A0's extraction, which would avoid the estimate altogether,
crashed the tool twice in this OpenROAD (signal 11 in ``repair_timing -setup`` after
``read_spef``, once with and once without an estimate before it).

B0 on r10
=========

``make -f eco/eco.mk`` on r10's routed database at commit 1f6bfd5, the repair and the global
route at 4 threads and the detailed route at 12, started by the same script as r10's sign-off.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Start (A0's parasitics from the flow's final stage, B0's constraints)
     - setup -123.6 ps, as signoff-4; hold -0.1 ps with the 10 ps uncertainty
   * - Clock buffers
     - 3 resized in place
   * - Hold
     - 13 buffers, hold +3.2 ps
   * - Data slew over 95 ps
     - 299 nets offered, 1 output port buffered at its pin; 158 cells added and 19 resized in the
       step; setup -141.8 ps on placement estimates
   * - Global route, every wire removed first
     - setup -209.2 ps and hold -25.1 ps on the global routes
   * - Setup at global route
     - 1,138 resizes by the repair (773 by threshold voltage); -99.8 ps
   * - Hold at global route and legalization
     - 35 hold buffers, 452 new or grown cells placed; setup -100.3 ps, hold +3.4 ps
   * - Detailed route (12 threads)
     - 0 violations after nine passes in 1 hour 12 minutes, peak 37.0 GB (34,352, 7,389, 5,901,
       145, 16, 3, 2, 2 and 0)
   * - Change list (``changes.tsv``)
     - 232 added, 872 resized, 99 moved, 0 removed: 1,203 of 83,354 instances (1.44%)

The change list by kind: 58 hold buffers, 173 repeaters from the slew and setup repairs and one
output-port buffer were added; 652 cells changed only their threshold voltage, 217 their size,
and 3 clock buffers were resized where they stand; 99 cells were moved by legalization.
B0's abstract LEF equals A0's but for its date (compared line by line).

B0's detailed route made some unchanged nets much longer. The net from ``wire14506`` to
``wire14505``, 20.8 um in A0, is 146.4 um in B0, and the net into ``wire7649`` grew from 81.4 to
172.8 um. Its guides already wander 40 um south and back, so the detour comes from the ECO's global
route. That route ran the whole block once and then three incremental passes (after setup repair,
hold repair and legalization), each rerouting every net whose cells were resized, on a grid whose
other nets were already fixed. In A0 the same nets kept the routes of the flow's global route, where
fewer cells changed after the first pass. The ECO's global route printed no GRT messages, so its
overflow is not known. B0's total wire (838,151 um) is close to A0's (839,669 um), so the detours
are local. They are the likely cause of B0's 1,253 pins over 100 ps at SS (runs/signoff-b0-1.rst).
They were found after the run, and no fix was tried. The next tries are one global route after
all the repairs instead of incremental passes, and a slew repair on the global routes before the
detailed route.
