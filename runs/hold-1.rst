==========================================
hold-1: hold stage after the detailed route
==========================================

The flow repairs hold only on the global routes, and in r11 that repair ended with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin`` at -17.4 ps. After the
detailed route, sign-off signoff-5 read -16.4 ps at FF on 131 endpoints. The hold stage repairs
hold on the routed block, as the specification's hold margin of 10 ps (review case S5) asks, and
routes the block again.

The stage
=========

The stage sits between the flow's first detailed route (``5_3_fillcell.odb``) and ``5_route.odb``,
so that the flow's finish, GDS, views and sign-off read its result. It has three sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Script
     - Work
   * - 5_4_hold_extracted
     - flow/hold_repair.tcl
     - extraction of the first detailed route (the flow's RC rules), read at the slow and the fast
       corner; ``repair_timing -hold -hold_margin 10`` on it; the new cells legalized with every
       other cell locked
   * - 5_4_hold
     - flow/hold_groute.tcl
     - every wire removed, since the global router skips a net with wires; a global route with
       the flow's layer settings; then, each inside an incremental route with legalization, the
       flow's slew repair (``repair_design``), its repair of the worst setup path (400
       iterations) and hold again with 10 ps of margin
   * - 5_5_route
     - flow/hold_route.tcl
     - detailed route of every net with the flow's settings, fill and supply connections

The shared loading and the cell counts are in flow/hold_common.tcl. A stripped database cannot keep
the first route's wires on nets that the repair did not touch: the touched-scope route of B0's
ECO (runs/eco-touched.rst) ended with 894 violations, so every net is routed again.

Run r12 (commit d9eab1e)
========================

``make final NUM_CORES=12`` from r11's first detailed route. The global-route session then had no
slew repair.

.. code-block:: text

   hold stage extracted: slow setup -99.6 ps, hold 23.6 ps; fast setup 149.5 ps, hold -16.4 ps; 0 cells added
   [INFO RSZ-0046] Found 613 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 296 hold buffers.
   hold stage repaired on the extraction: slow setup -99.6 ps, hold 25.4 ps; fast setup 149.5 ps, hold 10.0 ps; 416 cells added

The extraction reads exactly the figures of signoff-5 (setup -99.6 ps at SS, hold -16.4 ps at FF).
The new global route read the worst setup path 56 ps worse than the extraction had, at -156.0 ps
(``u_engine.state[2]`` into tile 0's ``write_data[104]``, through a 127 ps repeater on a long wire).
A first try of the stage, without a setup repair at this point, was stopped in its detailed route
for that reason. With the worst-path repair the session ended at -90.2 ps, again on
``sweep_owed``, and hold at +10.1 ps at FF (45 endpoints repaired with 48 buffers).

The detailed route ended with 0 violations in 1 hour 15 minutes at 12 threads (37.1 GB), as the
first route had.

Sign-off signoff-6 (``make signoff-a0 NUM_CORES=8`` on r12): ``SIGNOFF OPEN`` with 24 passed and
rtl, slack, clocks and electrical open, the same four as signoff-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (r11)
     - signoff-6 (r12)
   * - setup at SS
     - -99.6 ps, 1,230 of 26,280 endpoints, -31.2 ns
     - -74.1 ps, 437 endpoints, -7.7 ns
   * - worst setup path
     - ``sweep_timer[1]`` into ``sweep_owed``
     - ``u_stash.binding[273]`` into ``u_stash.hit_mac_function_match``
   * - hold at SS, TT, FF
     - +23.6, +12.2, -16.4 ps
     - +24.4, +14.3, +9.0 ps
   * - port-register skew of core_clk
     - 67.5 ps at SS, 67.0 at TT, 67.2 at FF
     - 50.1 ps at SS (103 of 765), 42.0 at TT, 37.7 at FF
   * - clock pin slew at TT (clocks, 60 ps)
     - met
     - 90.0 ps at ``g_tile[5].u_tile.bank_address[0][0]``
   * - slew over 150 ps at SS
     - 14 pins, worst 320.4 ps (clock)
     - 93 pins, worst 409.4 ps (data pins ``_088704_/A`` to ``_088725_/A``)
   * - insertion and skew of core_clk at SS (own check)
     - 452.3 and 140.5 ps
     - 415.2 and 102.9 ps
   * - hold buffers, SLVT share (own check)
     - 3.17%, 18.4%
     - 3.43%, 19.0%
   * - power at SS, wire
     - 134.2 mW, 867,031 um
     - 134.3 mW, 876,939 um

Hold is met at every corner, and the new route of the clock nets brought insertion, skew and port
skew down. The slew misses are new. Most of them are inputs of repeaters (``wire*``) that the flow
placed for the first route's wires, and the new global route took other paths for those nets.
The global-route session had no slew repair, which the flow's own global route runs first, so
the stage got it for r13 (commit 5fb4717). The path excerpts are in ``runs/signoff-6-paths.txt``.

Run r13 (commit 5fb4717)
========================

``make final NUM_CORES=12`` from r12's extraction session, whose script had not changed in
substance (its database was marked current by hand after the split into two files). The
global-route session read the same -156.0 ps and -5.7 ps at FF as in r12. The slew repair found
124 violations on the new global routes (``[INFO RSZ-0034] Found 124 slew violations``) and
inserted 237 buffers in 124 nets, and the worst-path and hold repairs ended as in r12:

.. code-block:: text

   hold stage slew repaired on the global routes: slow setup -155.5 ps, hold 25.9 ps; fast setup 148.2 ps, hold -5.7 ps; 237 cells added
   hold stage setup repaired on the global routes: slow setup -90.2 ps, hold 21.2 ps; fast setup 147.8 ps, hold -5.7 ps; 242 cells added
   hold stage hold repaired on the global routes: slow setup -90.2 ps, hold 25.9 ps; fast setup 147.8 ps, hold 10.1 ps; 293 cells added

The detailed route ended with 0 violations in 1 hour 13 minutes at 12 threads (37.2 GB).

Sign-off signoff-7 (``make signoff-a0 NUM_CORES=12`` at commit 5fb4717 on r13): ``SIGNOFF OPEN`` with 24
passed and rtl, slack, clocks and electrical open, as in signoff-5 and signoff-6. The own checks
beside it passed 5 of 6, with check-clock failing on insertion and skew.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (r11)
     - signoff-6 (r12)
     - signoff-7 (r13)
   * - setup at SS
     - -99.6 ps, 1,230 endpoints, -31.2 ns
     - -74.1 ps, 437 endpoints, -7.7 ns
     - -79.5 ps, 717 endpoints, -15.7 ns
   * - hold at SS, TT, FF
     - +23.6, +12.2, -16.4 ps
     - +24.4, +14.3, +9.0 ps
     - +21.4, +12.7, +8.9 ps
   * - port-register skew of core_clk at SS
     - 67.5 ps
     - 50.1 ps
     - 49.5 ps (85 of 765), met at TT (41.4) and FF (37.2)
   * - clock pin slew at TT (60 ps)
     - met
     - 90.0 ps, one pin
     - 84.2 ps, the same pin
   * - slew over 150 ps at SS
     - 14 pins, worst 320.4 ps
     - 93 pins, worst 409.4 ps
     - 5 pins, worst 203.5 ps (``clkbuf_leaf_27_core_clk/A``), 3 at TT and FF
   * - insertion and skew of core_clk at SS (own check)
     - 452.3 and 140.5 ps
     - 415.2 and 102.9 ps
     - 411.0 and 99.5 ps
   * - hold buffers, SLVT share (own check)
     - 3.17%, 18.4%
     - 3.43%, 19.0%
     - 3.43%, 18.9%
   * - power at SS, wire
     - 134.2 mW, 867,031 um
     - 134.3 mW, 876,939 um
     - 134.3 mW, 876,398 um

With the slew repair, the data pins are back under the limit, and the five misses left at SS are
leaf buffers behind the clock-gate tree's long level-2 nets, as in r11 but at up to 203.5 ps in
place of 320.4 ps. Setup reads 5.4 ps worse than in r12, on the same stash path, with 717 failing
endpoints against 437. The path excerpts are in ``runs/signoff-7-paths.txt``.

Cost
====

The stage adds a second detailed route to the flow. In r13 the extraction session took 9
minutes, the global-route session 16 and the second detailed route 1 hour 13 minutes, so that the
flow from synthesis to GDS takes about 3 hours 50 minutes at 12 threads in place of 2 hours 15.
A route that keeps the first route's wires on untouched nets would save most of the second route,
and was not tried here.
