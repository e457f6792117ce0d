================================================
port-skew-1: clock arrival at the port registers
================================================

The sign-off's clocks item holds every core_clk register on a port path to within 44.5 ps (5% of
the period) of the mean clock arrival at every corner. r14 missed it at SS with 48.0 ps (53 of 768,
worst ``u_core.data[0][220]`` early, signoff-8). This record measures r15's tree at the port
registers, traces the spread to three clock nets, and gives two trials of a changed clock step.
Both trials ran ``make cts`` and ``make global-route`` at three threads on a copy of r15's placed
database (RTL and flow 71061ae), so they are judged at global route only.

Measurement
===========

The port registers are found in the functional constraints as the registers at the end of a path
from an input port (clocks aside) or at the start of a path to an output port. A register's figure
is the mean of its early and late arrival at SS, and the reference is the mean of that figure over
every core_clk clock pin, which ``mean_clock_arrival`` also gives. Read this way on r14's routed
database with its SPEF, the rule gives signoff-8's figures exactly: 768 port registers, mean
352.5 ps, worst 48.0 ps at ``u_core.data[0][220]``, 53 outside. On global routes the same session
reads the parasitics with ``estimate_parasitics -global_routing``.

.. list-table:: Port registers against the mean, ps (figure as sign-off reads it)
   :header-rows: 1

   * - Database
     - Port registers
     - Mean
     - Range against the mean
     - Outside 44.5 ps
   * - r14, extraction (signoff-8)
     - 768
     - 352.5
     - -48.0 to +45.5
     - 53 (52 early)
   * - r14, global route
     - 768
     - 393.7
     - -54.2 to +66.2
     - 128 (121 early)
   * - r15, clock step (20 ohm/um)
     - 767
     - 344.0
     - -12.8 to +30.7
     - 0
   * - r15, global route
     - 767
     - 365.1
     - -28.7 to +71.9
     - 8 (all late)

On r15 the early side that failed r14 is gone. The descriptor input registers ``u_core.data[0]``
at the west edge average +13.5 ps at global route (r14 -49.6 ps), because the clock step of cts-6
aims at the median of the ungated registers instead of the 90th percentile. The 485 registers that
the synchronous reset ``core_rst_n`` reaches are spread over the whole block, so the port registers
sample the whole tree, and their range is the tree's.

Cause
=====

All eight registers outside the limit on r15's global route (``u_core.count_*``,
``u_core.valid[0][7]``, ``u_stash.aux_last_remove``, +53.1 to +71.9 ps) hang on leaves of
``clkbuf_5_26_0_core_clk_regs``. The tree builder placed this level-5 buffer, with
``clkbuf_5_24_0`` and ``clkbuf_5_27_0``, at x = 216.6 um on the east edge of the event queue macro
(x 198.7 to 215.4 um, y 128.6 to 170.6 um), while its 12 leaves stand west of the macro at x 172 to
195 um. The cts-6 rule left it there, since its input wire would have grown. The placement estimate
runs the net straight over the macro. The router took it 30 um south around the macro's end::

    Net clknet_5_26_0_core_clk_regs
     Wire capacitance: 14.01-14.01      (clock step, placement estimate)
     Wire capacitance: 33.04-33.04      (global route)
                231.1   76.2  867.0 v clkbuf_leaf_179_core_clk_regs/A (BUFx12_ASAP7_75t_SL)

The stage from the level-5 input to its leaves took 49.1 ps on the estimate and 109.2 ps on the
route, and the leaves saw 220 to 240 ps of transition. No other stage of the tree is misread by more
than 41 ps. r14's tree had the same net in the same place (227 ps at global route, 131 ps at
extraction).

The next late port register, ``g_tile[7].u_tile.g_held[1].stored[2]`` (+40.7 ps), is behind
``clkbuf_leaf_20_core_clk`` of the gates' tree. That leaf hangs 111.6 um from its driver
``clkbuf_2_2_0_core_clk`` (193.8 ps of transition at global route). cts-6 moves such leaves to the
input net of the nearest level-3 buffer of the register tree within 40 um, and the nearest one,
``clkbuf_3_5_0_core_clk_regs``, is 49.1 um away.

Change
======

In ``flow/clock_post.tcl``:

- A level-5 buffer over 15 um from the centre of its loads also moves there when a macro lies
  between them, and the tree builder's dummy loads (``clkload*``) on its net move with it.
- A far leaf of the gates' tree may move to a level-3 input net up to 50 um away (40 um before).

A new file ``flow/clock_ports.tcl``, sourced after the balancing, finds the port registers with
scan_en held at 0 and prints their range against the mean of all core_clk registers. A port register
over 20 ps from the mean moves to the nearest ungated leaf within 15 um whose registers lie within
8 ps of the mean, at most four to a leaf. Registers behind a clock gate stay. The figures of this
step are late arrivals on the placement estimate.

Trials
======

A first run of the clock step alone found 783 port registers, because scan_en was free. The file
now holds scan_en at 0 for the search, and both trials found 767.

- t1: the macro rule, the dummy loads and the port-register pull, with the 40 um tap.
  ``lifou_sg clkbuf_5_26_0_core_clk_regs moved 33.2 um to the centre of its 13 loads, across a
  macro``, the same for ``clkbuf_5_27_0``, ``lifou_sg port registers over 20 ps from the mean: 120,
  13 moved to a leaf nearer it, 0 behind clock gates``.
- t2: the change as committed. ``lifou_sg gate tree leaf clkbuf_leaf_20_core_clk moved from 111.6
  um of wire to clknet_1_1_1_core_clk_regs, 49.1 um away``, ``lifou_sg branches balanced to 365.5
  ps: 210 buffers added at gates, 162 at leaves, 8 branches moved up``, ``lifou_sg core_clk port
  registers: 767, 359.1 to 401.8 ps against the mean of 369.5 ps (-10.5 and +32.3 ps)``.

.. list-table:: Clock step and global route on r15's placement
   :header-rows: 1

   * - Figure
     - r15
     - t1
     - t2
   * - port registers at the clock step, late arrival against the mean, ps
     - -13.7 to +33.3
     - -14.2 to +33.7
     - -10.5 to +32.3
   * - pads of the clock step (gates, leaves), hold buffers
     - 421 (184, 237), 1,348
     - 430 (184, 246), 1,372
     - 372 (210, 162), 1,251
   * - port registers at global route against the mean, ps
     - -28.7 to +71.9
     - -31.1 to +79.7
     - -16.5 to +42.4
   * - port registers outside 44.5 ps
     - 8
     - 1
     - 0
   * - core_clk registers at global route (``check_clock_tree.tcl``), ps
     - 357.6 to 469.8, skew 112.2
     - 357.6 to 482.1, skew 124.5
     - 363.8 to 443.8, skew 79.9
   * - clock cell inputs over 100 ps at global route, worst
     - 21, 240.5 ps
     - 11, 314.5 ps
     - 3, 125.0 ps
   * - setup after the route's repair: WNS, TNS, endpoints
     - -84.9 ps, -46.0 ns, 1,648
     - -59.0 ps, -14.1 ns, 815
     - -54.6 ps, -11.9 ns, 677
   * - hold after the route's repair
     - +10.0 ps, 677 buffers
     - +10.0 ps, 302 buffers
     - +10.0 ps, 285 buffers
   * - overflow, wire
     - 0, 1,029,653 um
     - 0, 1,031,038 um
     - 0, 1,025,902 um
   * - cells after global route
     - 84,645
     - 84,351
     - 84,116

t1 cleared the leaves of ``clkbuf_5_26_0``, but failed on the gates' tree. Its route took the net of
``clkbuf_2_2_0_core_clk`` longer than r15's did, and ``clkbuf_leaf_20_core_clk`` saw 314.5 ps of
transition, so the tile 7 register came +79.7 ps late. t2 moved that leaf, and every port register
is within the limit at global route. The worst are ``u_engine.sweep_remaining[17]`` and ``[24]``
(+42.4 ps) below ``clkbuf_5_27_0`` and the ``u_core.count_*`` registers (+37.2 to +40.4 ps) below
``clkbuf_5_26_0``. The moved level-5 buffers now take their input wire around the macro and see
120.6 and 123.2 ps of transition there, which the estimate again misses, and the balancing gave
their leaves pads that the route shows were not needed. The margin of 2.1 ps is therefore small,
although r14 read this part of the tree about 28 ps earlier at extraction than at global route. The
worst setup endpoint after the route's repair is still
``u_core.u_stash.g_entry[2].u_entry_gate.u_cell/ENA``. The latest core_clk register of t2 is a
stash entry register, ``u_stash.binding[314]`` (443.8 ps), on a leaf of its entry gate 26 um away.

The port-register pull moved 13 and 8 registers and did not change the range at the clock step,
because most registers over 20 ps (the west edge ``u_core.data[0]`` bank) have no fitting leaf
within 15 um. The gain of t2 comes from the two tree rules.

Not run
=======

- Neither trial was routed in detail, extracted or signed off, so the clocks item at SS, TT and FF,
  the register clock pin slew at TT and the slew of ``clkbuf_leaf_20_core_clk`` (160.9 ps in
  signoff-8's electrical miss, 60.1 ps on t2's global route) are not known at sign-off.
- The input wires of the moved level-5 buffers around the macro were not given a repeater, and
  the balancing still reads them on the placement estimate.
- No trial separates the share of the port-register pull from the tree rules.
