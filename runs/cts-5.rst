=================================
cts-5: the clock-gate tree of r11
=================================

r11's sign-off (runs/signoff-5.rst) traced a hold miss at FF, six of its slew misses and its
latest port registers to one part of the clock tree: the tree of core_clk that feeds the clock
gates. The tree builder clusters these 117 sinks in groups of up to four, each up to 168 um
across, and builds an H-tree of two levels over the 30 clusters. Each level-2 buffer then drives
up to nine leaf buffers over a quarter of the block, and the farthest leaves of
``clknet_2_3_0_core_clk`` see 320 ps at SS.

The global route already shows it. On r11's global routes (``5_1_grt.odb``, the flow's wire RC
for global routes, read at SS through the flow's run target):

.. list-table::
   :header-rows: 1

   * - Figure on r11
     - Global route
     - Sign-off (extraction)
   * - ``clkbuf_leaf_27_core_clk/A`` slew
     - 299.1 ps
     - 320.4 ps
   * - worst hold slack
     - -16.9 ps
     - -16.4 ps at FF
   * - worst setup slack
     - -121.1 ps
     - -99.6 ps
   * - core_clk registers (``scripts/check_clock_tree.tcl``)
     - 342.3 to 476.4 ps, skew 134.1 ps
     - 311.8 to 452.3 ps, skew 140.5 ps

The flow repairs no clock net after the clock step, so the global route's view of these nets
cannot change them, and the hold repair at global route stopped short of its margin
(RSZ-0064). The fix therefore belongs in the clock step.

Trials
======

Both trials ran the clock step and global route of r11 again from its placed database
(``3_place.odb`` of commit d16f6c4), in folders of their own at two threads, with the tree
builder's options given through ``CTS_ARGS``.

- t14: ``-macro_clustering_size 2 -macro_clustering_max_diameter 50``. The gate tree's sinks are
  clustered in pairs, 60 clusters, so the H-tree gets more levels (``Created 72 clock buffers``,
  four in the shortest path, against 36 and three in r11).
- t15: ``-macro_clustering_max_diameter 50 -distance_between_buffers 40``, the clusters of four
  kept. The tree builder built the same tree as r11 (36 buffers, three in the shortest path), as
  the size of four and not the diameter bounds the clusters, and the buffer distance changed
  nothing. It was stopped during its global route.

Results at global route, read as for r11 above (setup and hold after the global route's own
repair, t14 at two threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - t14
   * - gate tree buffers, shortest path
     - 36, 3
     - 72, 4
   * - balancing pads of the clock step
     - 367 (balanced to 484.6 ps)
     - 1,257 (balanced to 473.2 ps)
   * - hold buffers of the clock step
     - not read
     - 3,854
   * - core_clk registers
     - 342.3 to 476.4 ps, skew 134.1 ps
     - 359.3 to 602.5 ps, skew 243.1 ps
   * - worst gate-tree leaf input slew
     - 299.1 ps (``clkbuf_leaf_27_core_clk/A``)
     - 389.6 ps (``clkbuf_leaf_49_core_clk/A``)
   * - worst setup, TNS
     - -121.1 ps, -47.6 ns
     - -169.1 ps, -151.9 ns
   * - worst hold
     - -16.9 ps
     - -80.0 ps

t14 failed. Smaller clusters gave more leaves but not shorter branches. The H-tree stops
dividing once a region holds at most 15 sinks (``[INFO CTS-0032] Stop criterion found. Max
number of sinks is 15``), so each last-level buffer still drives its leaves across a large part
of the block, now with more of them and more pads behind the late branches. Neither trial is in
the flow.

The tree builder's options do not reach the cause.

Trial t16 took the clock step's own script instead: the cloning step of branch ``clock-tree``
(``flow/clock_post.tcl`` of commit 740cebf, runs/cts-4.rst trial t1), which splits each buffer
whose leaf-buffer or clock-gate loads see over 75 ps into clones placed amid their own loads, on
r11's placed database at three threads (``lifou_sg overloaded tree buffers cloned: 22``,
``branches balanced to 456.7 ps: 893 buffers added, 8 branches moved up``, 5,674 hold buffers at
the clock step). At global route:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - r11
     - t16
   * - core_clk registers
     - 342.3 to 476.4 ps, skew 134.1 ps
     - 324.2 to 493.1 ps, skew 169.0 ps
   * - worst clock buffer input slew
     - 299.1 ps (gate tree)
     - 272.9 ps (``clkload20/A``), gate-tree leaves no longer among the worst
   * - clock pins over 100 ps
     - 19
     - 33
   * - worst setup, TNS
     - -121.1 ps, -47.6 ns
     - -123.9 ps, -102.4 ns
   * - worst hold
     - -16.9 ps
     - -47.6 ps (RSZ-0064)

t16 failed as well. The clones took the gate tree's long nets apart, but the balancing then
padded more branches (893 pads against 367), the spread of the registers widened by 35 ps and
hold got worse. The clones' upper nets were not read. A tree whose gate branches are balanced on
the global routes, with the clones, is the attempt left; it was not run. None of the three
trials is in the flow.
