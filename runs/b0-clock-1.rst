==========================================================
b0-clock-1: clock buffers resized for the B0 clock classes
==========================================================

B0 keeps A0's clock tree, and the ECO may only resize a clock buffer in place. On b0-r15
(signoff-b0-3) the clocks item, the insertion and skew check and the clock slew check all miss.
This record reads the cause of each on b0-r15 and on A0 r15, adds a resizing step for them to
``eco/repair.tcl`` after the clock slew step and before hold, and runs the changed eco_1_repair
stage once on r15's routed database.

Measurement
===========

The figures come from OpenROAD sessions of this record, one corner a session, on r15's
``6_final.odb`` with its ``6_final.spef`` and on b0-r15's with its own SPEF. The constraints are
the ECO's (``lifou_sg_flow.sdc`` over B0's functional set, scan_en free). Insertion and skew are
taken as ``scripts/check_clock_tree.tcl`` takes them, over the late arrivals at the core_clk
register clock pins. Port registers are found and judged as in port-skew-1, on the mean of early
and late arrival against the mean over every core_clk register. Clock pins over 75 ps are counted
as ``scripts/check_clock_slew.tcl`` counts them. On b0-r15 these sessions give signoff-b0-3's
figures exactly: 434.4 and 110.1 ps, port registers 62.2 ps at SS with 2 of 767 outside, 73 clock
pins over 75 ps, worst 224.2 ps. On r15 they give 416.0 and 86.6 ps and, at TT, signoff-9's
47.5 ps and 137.4 ps.

Causes
======

Insertion and skew
------------------

On r15, 1,095 of the 1,125 registers later than 395 ps hang below one level-2 buffer of the
clock-gate tree, ``clkbuf_2_2_0_core_clk``, whose net carries 36.1 fF of wire over 150 um. Its
far leaves feed tiles 5 and 7, and the late end is tile 7's held data behind
``clkbuf_leaf_20_core_clk``, 107 um from the driver::

    clkbuf_2_2_0_core_clk/A        arr 146.3/167.8 slew  25.3  BUFx12_ASAP7_75t_SL at 192.3 95.6
    clkbuf_leaf_20_core_clk/A      arr 230.7/263.6 slew 199.8  net clknet_2_2_0_core_clk (6 pins)
    ...g_held[1].stored[32]/CLK    arr 361.6/416.0 slew  22.0

The other 30 hang below ``clkbuf_5_26_0_core_clk_regs``, which stands east of the event queue
macro with its leaves west of it (24.5 fF of wire). The early end is the engine's queue gates 3, 6
and 7, whose leaf ``clkbuf_leaf_0_core_clk`` the clock step moved onto the register tree. They
arrive at 329.4 to 335 ps, and every other register after 335 ps.

On b0-r15 the late end moves to stash entries 5 and 0 (434.4 ps). Their leaf buffers stand at
x = 196.7 um, at the ends of their rows next to the event queue, with their registers east of the
macro. The ECO's route of every net took these leaf nets around the macro. Entry 5's leaf net has
11.9 fF of wire on r15 and 27.9 fF on b0-r15, and its registers read 214 ps of transition and
99 ps in the last stage. The B0 figures are therefore set by the ECO's new clock routes as much as
by A0's tree, and a resizing step that reads A0's extraction cannot see them.

Port registers
--------------

Only the late side misses. On r15 the worst are ``g_tile[7].u_tile.g_held[1].stored[2]`` at
+49.4 ps, behind ``clkbuf_leaf_20_core_clk`` as above, and ``u_stash.aux_last_remove`` at
+42.6 ps below ``clkbuf_5_26_0_core_clk_regs``. On b0-r15 the same two read +62.2 and +50.4 ps.
The early side is -27.3 ps on r15 and -29.2 ps on b0-r15.

Clock pin slew
--------------

The existing step resizes the drivers of clock pins over 70 ps one size a round and puts a driver
back when its pins are still over at its largest size. Three kinds of driver stay over:

- Drivers of long nets, where the wire sets the far end at every size: ``clkbuf_2_2_0_core_clk``
  (leaves 20, 22 and 23), ``clkbuf_5_26_0`` and ``clkbuf_5_27_0`` (leaves across the event queue),
  ``clkbuf_5_16_0`` and ``clkbuf_5_18_0``. On ``clknet_2_2_0_core_clk`` a BUFx24 is even slower
  than a BUFx16f (insertion 412.5 against 409.8 ps), because its input loads the stage above.
  Putting such a driver back also drops the delay that the middle size gains.
- The stash entry leaf buffers at x = 196.7 um. Entries 1 and 3 are over the limit on r15, and
  no larger size ends inside their rows. On b0-r15 entries 0, 5 and 6 are over as well, after the
  new route, and neither fits any larger size. Even if one did, entry 5 at BUFx16f would take
  the late end from 434.4 to 431.3 ps only, with its registers still over the limit.
- In b0-r15 the step grew ``clkbuf_3_4_0_core_clk_regs`` to BUFx24 over ``clkbuf_pad_275``,
  which the legalization then moved by 0.162 um. A clock buffer moved, which B0's rules forbid.

The register clock pins over 60 ps at TT (10 on r15, worst 137.4 ps) are the registers of the
stash entry 1 and 3 leaves, and those over 100 ps at SS on b0-r15 add the leaves of entries 0, 5
and 6.

Change
======

In ``eco/repair.tcl``:

- A larger clock buffer must still end inside its row and must not cover another clock tree cell.
  This applies to the slew step too, so ``clkbuf_3_4_0_core_clk_regs`` now keeps its size.
- Late branches: the registers later than 395 ps (the insertion limit less a 5 ps margin) and the
  port registers later than 39.5 ps after the mean give a set of ancestors. Those that drive clock
  pins over the slew limit step up one size at a time while the latest register below them gets
  earlier by 0.5 ps or more and neither the insertion delay nor the latest port register gets
  later.
- Port registers still late get the buffers between them and their clock gate stepped up one size
  each, from the nearest, under the same conditions and with no more clock pins over the limit.
- Early branch: the highest buffer above the earliest register whose registers all arrive before
  the mean goes to the next slower threshold voltage when the skew falls by 0.5 ps or more.
- One line for each class is printed (``clock class ...``) and the step counts as ``eco step
  tree``.

``eco/eco.mk`` passes ``ECO_CLOCK_INSERTION`` (400), ``ECO_PORT_SKEW`` (44.5), ``ECO_CLOCK_MARGIN``
(5), ``ECO_CLOCK_GAIN`` (0.5) and ``ECO_CLOCK_EARLY_ROUNDS`` (1). The step decides on late arrivals
at SS, with the slow and fast corners loaded as the ECO loads them.

On r15 it resized five buffers, all at their own origin::

    clock late branch clkbuf_2_2_0_core_clk: BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, latest register below 409.8 ps
    clock late branch clkbuf_5_26_0_core_clk_regs: BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, latest register below 401.5 ps
    clock port register u_core.g_tile[7].u_tile.g_held[1].stored[2]$_DFF_P_/CLK: BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, +47.6 to +43.3 ps from the mean
    clock port register u_core.u_stash.aux_last_remove$_SDFF_PN0_/CLK: BUFx12_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL, +40.7 to +36.3 ps from the mean
    clock early branch clkbuf_leaf_0_core_clk: BUFx12_ASAP7_75t_SL to BUFx12_ASAP7_75t_L, skew 79.8 to 74.7 ps

The two port-register lines sized ``clkbuf_pad_312`` and ``clkbuf_pad_240``. The stash entry 3
leaf was a candidate and kept its size.

Results
=======

The table applies the slew step's two resizes and then the new step's five to r15's database,
which keeps A0's wires and extraction.

.. list-table:: r15 with A0's extraction, ps
   :header-rows: 1

   * - Figure
     - r15
     - slew step (main)
     - slew and tree steps
   * - core_clk insertion at SS (400)
     - 416.0
     - 416.0
     - 409.2
   * - core_clk skew at SS (30)
     - 86.6
     - 86.6
     - 74.7
   * - port registers at SS, from the mean (44.5)
     - -27.3 to +49.4, 1 outside
     - -27.1 to +49.6, 1 outside
     - -22.0 to +40.6, 0 outside
   * - port registers at TT
     - -23.9 to +47.5, 1 outside
     - -23.8 to +47.6, 1 outside
     - -21.0 to +41.1, 0 outside
   * - port registers at FF
     - -22.4 to +45.9, 1 outside
     - -22.3 to +46.0, 1 outside
     - -20.3 to +41.3, 0 outside
   * - clock pins over 75 ps at SS, worst
     - 66, 199.8
     - 61, 199.8
     - 61, 195.4
   * - register clock pins over 60 ps at TT, worst
     - 10, 137.4
     - 10, 137.4
     - 10, 137.4
   * - setup WNS at SS
     - -106.6
     - -106.6
     - -102.5
   * - hold WNS at FF (10 ps uncertainty)
     - -25.0
     - -25.0
     - -19.3
   * - hold WNS, the ECO's session (SS and FF)
     - +2.8
     - +1.2
     - +0.4

At TT the insertion and skew go from 337.3 and 81.0 ps to 332.2 and 71.5 ps, and at FF from 294.6
and 77.9 ps to 290.7 and 71.3 ps. Setup at FF stays at +147.0 ps. The worst hold endpoint at FF
is the scan input of ``g_tile[7].u_tile.g_held[1].stored[2]`` in both columns, and it improves
because its clock now arrives earlier.

The same five resizes on b0-r15's database, with its own route and SPEF, give 434.4 to 428.2 ps of
insertion, 110.1 to 98.4 ps of skew, port registers from -29.2 and +62.2 ps (2 outside) to -23.3
and +53.0 ps (1 outside), 73 to 71 clock pins over 75 ps, and setup at SS from -104.0 to -97.8 ps.

The eco_1_repair stage
======================

``make -f eco/eco.mk ECO_WORK=<build folder> FLOW_RESULTS=<r15's results> NUM_CORES=3`` built
``eco_1_repair.odb`` alone, in 7 minutes::

    eco step clock: added 0, resized 2, 2 of a budget of 5103; setup -106.6 ps, hold 1.2 ps
    clock class insertion: 416.0 to 409.2 ps (limit 400 ps)
    clock class skew: 86.6 to 74.7 ps
    clock class port registers: 767, -28.7 and +52.6 ps to -23.1 and +43.2 ps from the mean, 2 to 0 outside 44.5 ps
    clock class slew: 73 to 71 clock pins over 70 ps
    eco step tree: added 0, resized 7, 7 of a budget of 5103; setup -102.5 ps, hold 0.4 ps
    eco step final: added 2043, resized 14, 2057 of a budget of 5103; setup -132.6 ps, hold 3.0 ps

The class lines judge port registers on late arrivals alone, which is why they differ from the
table. ``eco/changes.py`` on this database against r15's counts 2,043 cells added, 14 resized and 7
moved, 2,064 of 85,056 instances (2.43%). A comparison of the two databases' clock trees, traced
from core_clk and ring_clk through buffers, inverters and clock gates, finds the same 2,812 cells
and 1,897 nets with the same pins on each net, no cell moved, and exactly the seven resizes above.
The 7 moved cells are logic cells under grown clock buffers. The same comparison on b0-r15's
``eco_1_repair.odb`` reports ``clkbuf_pad_275`` as moved.

Outcome by class
================

- Insertion delay: 416.0 to 409.2 ps on r15. The rest sits in the wire of
  ``clknet_2_2_0_core_clk`` and in the ECO's new routes, and in-place resizing does not reach
  400 ps.
- Skew: 86.6 to 74.7 ps. The branches differ by far more than 30 ps in their placement, so 30 ps
  is out of reach for resizing.
- Port registers: within 44.5 ps at SS, TT and FF on A0's wires, with 3.9 ps to spare at SS. On
  b0-r15's route the same resizes leave +53.0 ps.
- Clock pin slew: 5 fewer pins over 75 ps at SS, from the slew step. The long nets and the stash
  leaves at the row ends cannot be repaired by resizing, and the TT register pins are unchanged.

Not run
=======

Global route, detailed route, extraction and sign-off were not run on this change, so none of the
figures above is a B0 sign-off figure. With every net routed again, the clock nets will take new
routes, as the stash leaves did in b0-r15, and part of the gain can be lost there. The step's
choices were not checked against a second database. Hold at TT was not looked at, and the
difference between the hold read in a one-corner session and in the ECO's two-corner session was
not traced.
