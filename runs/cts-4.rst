===================================================
cts-4: skew, leaf slew and insertion of r10's tree
===================================================

r10 was signed off with core_clk registers at 391.7 to 511.7 ps at SS (skew 120.0 ps,
insertion 511.7 ps), against the specification's 30 ps and 400 ps, and with 18 leaf buffer inputs
over the 150 ps slew limit. This record traces those figures to their causes on r10's own
databases and gives the change to the clock step that followed, with scratch trials of the clock
step and global route from r10's placed database (3_place.odb of commit 42e66c7). No trial was
routed in detail or extracted.

Of the change below, only the trunk of three BUFx24 went into the flow (``flow/clock_post.tcl`` at
commit d16f6c4, built as r11). The cloning of overloaded leaf drivers stays on branch
``clock-tree`` (commit 740cebf) and is not in the flow, for the reasons under trial t1.

Where r10's skew comes from
===========================

Register clock arrivals were read on copies of r10's databases at SS: 4_cts.odb on placement
estimates, 5_1_grt.odb on its global routes, and 6_final.odb with its SPEF. Macros are left out, as
in ``scripts/check_clock_tree.tcl``.

.. list-table::
   :header-rows: 1

   * - Registers
     - Pins
     - Clock step, ps
     - Global route, ps
     - Extraction, ps
   * - free (register tree)
     - 5,827
     - 465.2 to 551.4
     - 444.4 to 558.9
     - 391.7 to 494.9
   * - behind a clock gate
     - 5,926
     - 526.7 to 567.7
     - 464.3 to 562.1
     - 413.2 to 511.7
   * - all
     - 11,753
     - 465.2 to 567.7 (102.5)
     - 444.4 to 562.1 (117.6)
     - 391.7 to 511.7 (120.0)

The skew is already in the clock step's database. Routing shifts it and widens the gated part.

Free registers. Right after the tree builder (a scratch copy of the step, before the step's own
changes) the 32 level-5 buffers of the register tree see their inputs within 19 ps (450 to 469 ps),
but their registers' means run from 533 to 594 ps. The spread comes from the last buffer stage.
``clkbuf_5_26_0_core_clk_regs`` and ``clkbuf_5_27_0_core_clk_regs`` stand at x = 216.6 um while
their 15 and 22 leaves lie at x = 170 to 195 um, so each drives 45 to 70 um of wire. At sign-off
the leaves of the first see up to 217.5 ps and its registers arrive at 475 to 495 ps, the latest
free ones. The step balances to the 90th percentile of the arrivals (534.5 ps in r10), which this
tail sets.

Gated registers. Against that target the balancing put two to five buffers ahead of most clock
gates, and its six passes were spent on the gates before the free leaves were padded once. At the
clock step the gated registers then averaged 539 ps and the free ones 506 ps. At sign-off the
stash entry gates' registers (three pads each) arrive at 478 to 512 ps and the tiles' gates at
420 to 509 ps, so that the latest gated branches set r10's insertion.

The estimate. Per tree stage (buffer input to the next buffer input), r10's figures are:

.. list-table::
   :header-rows: 1

   * - Stage length
     - Stages
     - Placement estimate, ps
     - Global route, ps
     - Extraction, ps
   * - under 20 um
     - 1,916
     - 31.2
     - 30.5
     - 29.3
   * - 20 to 40 um
     - 307
     - 57.4
     - 48.7
     - 46.0
   * - 40 to 60 um
     - 51
     - 79.4
     - 68.3
     - 62.9
   * - 80 to 100 um
     - 6
     - 92.8
     - 66.2
     - 60.2

The placement estimate puts 10 to 45 ps too much on every long stage, and the gates' tree is made
of long stages (306 um of wire per sink on average in the tree builder's report). Balancing on it
therefore pads the gated branches by more than the routed tree needs.

Trunk. The tree builder's repair of the root net placed eight BUFx2 to BUFx4f repeaters about
23 um apart between the west pin and the roots (``[INFO RSZ-0048] Inserted 8 buffers in 1 nets``).
At sign-off they take 161 ps of the insertion, nearly all of it cell delay. The extracted trunk
nets have 19 ohm per um (447 ohm and 2.4 fF on 23.8 um), against the 57 of the clock estimate.

Change
======

``flow/clock_post.tcl`` gets two steps ahead of the balancing:

- A buffer that drives leaf buffers or clock gates, whose loads see over 75 ps (the flow's own
  aim for clock pins) on placement estimates, is cloned onto the same input net. Its loads are
  halved across the longer side of their box, and each buffer is placed amid its own half. Three
  passes at most. Levels higher up are not moved: a trial that moved every buffer to its loads
  stretched the upper branches to 370 ps of slew and spread the free registers over 196 ps.
- The repeaters between the core_clk pin and the two roots are removed and replaced by a BUFx24
  SLVT 5 um from the pin and one after every 57 um (three for 176.6 um).

The macros' clock pins, the delay buffer removal, the balancing rule, the port budgets and scan
are unchanged.

Trial t1
========

Clock step and global route of commit 323b9aa at two threads (``lifou_sg overloaded tree buffers
cloned: 27``, ``lifou_sg trunk of 176.6 um: 8 repeaters replaced by 3 BUFx24``, ``lifou_sg
branches balanced to 475.0 ps: 1286 buffers added``). Insertion and skew are from
``scripts/check_clock_tree.tcl`` through the flow's run target, slews from the clock pins'
``slew_max`` at SS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 clock step
     - t1 clock step
     - r10 global route
     - t1 global route
   * - core_clk registers, ps
     - 465.3 to 567.7
     - 463.8 to 502.8
     - 444.4 to 562.1
     - 352.7 to 468.4
   * - skew, ps
     - 102.5
     - 39.0
     - 117.6
     - 115.7
   * - worst tree buffer input slew, ps
     - 257.2
     - 246.1
     - 260.1
     - 204.9
   * - worst register clock pin slew, ps
     - 37.2
     - 34.7
     - 42.1
     - 42.4
   * - setup WNS / TNS
     - -202.4 / -70.5 ns
     - -196.0 / -71.4 ns
     - -96.3 / -21.3 ns
     - -109.0 / -17.2 ns
   * - hold (margin 10 ps)
     - +8.9
     - +5.7
     - +10.0
     - +0.6 (RSZ-0064)
   * - clock buffers
     - 2,179 (953 pads)
     - 2,534 (1,286 pads, 27 clones)
     - 2,179
     - 2,534
   * - hold buffers added
     - 3,333
     - 2,553
     - 618
     - 9

At the clock step the change does what it was meant to: skew 39.0 ps on placement estimates and
65 ps less insertion. At global route the trunk now reaches the roots at 115 ps against 194 ps,
but the skew is back at 115.7 ps. Tile 0's gated registers arrive at 353 to 368 ps and tile 4's at
440 to 469 ps, the same pattern of long gate branches that the stage table shows, so padding on
placement estimates still does not hold. The worst slew moved up one level. After the level-5
buffers moved to their leaves, ``clkbuf_3_4_0_core_clk_regs`` drives two banks' buffers and two
level-5 buffers about 50 um west of it, and they see 198 to 205 ps on the global routes (r10 had
121 to 130 ps on that net).

Level-3 splitting (t2 and t4, failed)
=====================================

Two clock-step trials also split the buffers one level up, the drivers of level-5 buffers and
banks' buffers, to clear the 205 ps on ``clkbuf_3_4_0_core_clk_regs``. On placement estimates
nearly every level-3 net of the register tree is over 75 ps, and most are over 150 ps, because
these are the tree's long branches. Both trials stopped after the clock step.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule at level 3
     - Clones
     - Balanced to
     - Setup WNS / TNS
     - Hold, hold buffers
   * - t1
     - none
     - 27
     - 475.0 ps
     - -196.0 / -71.4 ns
     - +5.7, 2,553
   * - t2
     - over 75 ps
     - 142
     - 526.8 ps
     - -247.5 / -215.1 ns
     - -5.0, 9,476
   * - t4
     - over 150 ps
     - 106
     - 508.7 ps
     - -212.8 / -121.4 ns
     - -27.2, 7,612

Splitting there halves the long branches' loads but moves their drivers off the H-tree's taps,
which lengthens the level-1 nets and delays every register. The level-3 slew is left open.

Balancing again at global route (t3, failed)
============================================

Because the global routes are within 6 ps per stage of the extraction, trial t3 took the clock
step's padding buffers out at global route and balanced the branches again on the global routes,
each pass routed incrementally before the next was timed, ahead of setup repair. It started from
t1's clock-step database. The removal ran (``lifou_sg padding buffers of the clock step removed:
1286``), but the first new pad stopped the step::

    Error: global_route.tcl, 121 can't read "::env(CTS_BUF_LIST)": no such variable

The flow sets the tree's buffer list in the clock step only. The pads would need to take the master
of the buffer that drives their branch. That version was not run, so balancing on the global
routes is untried, and it is not in the flow.

Open
====

- The skew at global route (115.7 ps) misses the specification, and t1's insertion (468.4 ps at
  global route) is not yet under 400 ps. Neither was extracted, and no trial reached a detailed
  route or sign-off.
- Balancing on the global routes, the likely fix for the gated branches, is untried (t3).
- Level-3 nets of the register tree over 150 ps at global route, which sign-off would count.
- Hold at global route ended 0.6 ps above zero, short of the 10 ps margin.
- The worst setup path at global route is the sweep compare into ``u_engine.sweep_expire[0]``
  (-109.0 ps), which the clock change does not address.
