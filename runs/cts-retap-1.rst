=============================================================
cts-retap-1: two clock step rules for r17's clock misses
=============================================================

signoff-11 traces r17's clock misses to two rules of the clock step (``flow/clock_post.tcl``):

- A gate-tree leaf over 80 um from its driver moves to the register tree, but its wire was
  measured from the nearest driver. On r17 the tree builder's own wire repair had put three
  repeaters (``wire19143``, ``wire19142``, ``max_length19141``) between the level-2 buffer
  ``clkbuf_2_3_0_core_clk`` and the leaf ``clkbuf_leaf_28_core_clk`` of the clock gates of tiles 0
  and 1, 118 um apart, so the leaf stayed, and the gated registers of those tiles came up to
  100 ps after the median.
- A late leaf moves one level up whatever the distance. On r17 ``clkbuf_leaf_384_core_clk_regs``
  moved 71.1 um to ``clknet_3_4_0_core_clk_regs``, which also carries four level-5 buffers and the
  bank clock buffers of tiles 4 to 6, and its input read 167.0 ps at sign-off.

Two options of the clock step, both off by default, try the two answers:

- ``LSG_CLOCK_SKIP_REPEATERS=1``: a gate-tree leaf's wire counts from the tree buffer ahead of any
  ``wire*`` or ``max_length*`` repeaters, and repeaters left without a load are removed.
- ``LSG_CLOCK_MOVE_UP_UM=40``: a late leaf moves up only to a driver within 40 um.

Runs
====

Each trial ran the flow's clock step and global route stage (``do-cts``, ``do-5_1_grt``) at 3
threads on a copy of r17's placed database (``3_place.odb``, RTL of commit 7de6730) in a work
folder of its own, with the flow at commit 651ad10. The clock figures at global route are
``scripts/check_clock_tree.tcl`` on the stage's database with global-route parasitics, run on r17's
global-route database the same way. They are estimates: on r17 this check read 353.5 to 491.6 ps
at global route and 319.5 to 449.9 ps on the extraction of the routed block.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (options off)
     - t1 (skip repeaters)
     - t2 (skip repeaters, move up within 40 um)
   * - gate-tree leaves moved to the register tree, repeaters removed
     - 2, 0
     - 6, 2
     - 6, 2
   * - balance target, buffers at gates and leaves, leaves moved up
     - 355.7 ps, 151 and 179, 11
     - 363.7 ps, 183 and 220, 6
     - 363.7 ps, 183 and 183, 4
   * - port registers after the clock step against their mean
     - -18.0 to +49.4 ps
     - -11.3 to +42.0 ps
     - -11.2 to +19.9 ps
   * - core_clk registers at global route (skew)
     - 353.5 to 491.6 ps (138.1)
     - 362.2 to 435.8 ps (73.7)
     - 361.6 to 480.5 ps (119.0)
   * - macros at global route
     - 319.7 to 388.0 ps
     - 332.8 to 375.9 ps
     - 337.4 to 420.2 ps
   * - clock buffer inputs over 100 ps at global route, worst
     - 13, ``clkbuf_leaf_384_core_clk_regs/A`` 147.8 ps
     - 9, ``clkbuf_macro_16/A`` 131.3 ps (``clkbuf_leaf_384`` under 100 ps)
     - 7, ``clkbuf_macro_16/A`` 167.6 ps
   * - setup after the global route's repair, total
     - -84.5 ps, -6.7 ns
     - -128.0 ps, -7.2 ns
     - -77.0 ps, -6.5 ns
   * - worst setup path at global route
     - ``core_rst_n`` into ``g_tile[7].u_tile.forward_request[1]``
     - ``core_rst_n`` into ``g_tile[7].u_tile.forward_request[0]``
     - ``u_stash.aux_last_remove`` into ``u_stash.binding[270]``
   * - hold repair at global route (10 ps margin)
     - ends at +10.0 ps
     - ends at +10.0 ps
     - ends at -15.6 ps on ``u_stash.hit_static`` (RSZ-0064)
   * - stage time at 3 threads (global route)
     - 37 minutes at 12 threads
     - 33 minutes
     - 45 minutes

t0, the same stages with both options off at commit 651ad10, gave a clock-step database with the
sha1 of r17's (a40fea9f…), which r17's flow made at 12 threads: off, the options leave the flow as
it built r17.

Reading
=======

t1 brings the gated registers of tiles 0 and 1 back to the others and halves the spread at
global route. Its worst setup path is r17's, from the reset input, whose 355 ps input delay is
taken at the mean register arrival: the moved leaves add load to two register-tree nets, the
balance target rises by 8 ps, 41 more early leaves are padded up to it, and the input delay ends
38 ps later (767.7 against 729.5 ps) while the rest of the path moves by under 5 ps.

t2 keeps 28 late leaves in place whose upper drivers are 46.4 to 83.7 um away, so the late end
stays (480.5 ps), and its hold repair at global route leaves one endpoint 25.6 ps short of its
margin. It has the best setup at global route, which was not traced further.

The clock buffer inputs were read at global route by a scratch OpenROAD session on each stage
database (global-route parasitics, slow corner), which reads lower than the extraction: r17's
``clkbuf_leaf_384_core_clk_regs/A`` read 147.8 ps there and 167.0 ps at sign-off. In t1 that
leaf's input is under 100 ps, and the worst clock buffer input is the event queue's bank clock
buffer ``clkbuf_macro_16`` with two level-5 buffers on the same net (131.3 ps). In t2 that net
reads 167.6 ps.

Neither was routed. Both options stay off, r17 and b0-r17 are built without them, and the next
layout has to weigh t1's tree against the reset input's budget and the event queue's clock net.
