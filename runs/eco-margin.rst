====================================================
eco-margin: a wider slew margin on the global routes
====================================================

B0 on r11 (runs/signoff-b0-2.rst) left 908 data pins between 100 and 118.1 ps at SS. The ECO
repairs slew on the global routes with a margin of 5%, so to 95 ps, and the extraction reads
these nets up to 118 ps. This trial repeated the ECO's global-route step with a margin of 25%
(75 ps), in a build folder of its own, from b0-r11's repair step, at 12 threads
(``make -f eco/eco.mk ECO_GROUTE_SLEW_MARGIN=25``, setting added for it; the default stays 5).

At 25% the repair stopped at once with ``[ERROR RSZ-3006] Failed to insert buffer before loads
for net u_core.g_tile\[2\].u_tile.g_held\[1\].u_held_gate.enable``, the fault that eco/gate_nets.tcl
works round for the hold repair. The trial's copy of eco/global_route.tcl (branch ``eco-margin``)
therefore also releases the clock gates around that ``repair_design``. Its repair step gave
b0-r11's figures again to the cell.

.. list-table::
   :header-rows: 1

   * - ``eco step`` at global route
     - b0-r11, 5%
     - trial, 25%
   * - slew violations seen (RSZ-0034)
     - 308
     - 2,384
   * - cells changed after the slew repair, setup
     - 1,106, -189.1 ps
     - 3,718, -266.9 ps
   * - after setup repair
     - 2,061, -78.8 ps
     - 5,012, -79.2 ps
   * - after hold repair and legalization
     - 2,083, -88.4 ps, hold +3.1 ps
     - 5,038, -80.9 ps, hold +3.3 ps (4,010 cells placed again)

The budget is 5,242 changes, 6% of A0's instances, and the cells that legalization moves count
too (118 in b0-r11, with 1,366 cells placed again against 4,010 here). At 25% the step used 96% of
the budget before those moves and gained nothing in setup, so the trial was stopped at the start
of its detailed route and not extracted. Whether the wider margin clears the data pins was
therefore not measured.

The margin that fits the budget lies between the two. A step that repairs only the nets over
100 ps on the global routes, with a wide margin on those nets alone, as the repair step already
does on A0's extraction, would spend far less. Neither was run.
