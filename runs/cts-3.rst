==================================================
cts-3: clock-tree trials on place-5 (scratch runs)
==================================================

Fifteen scratch runs of the clock step (hcts0 to hcts14) started from copies of r5's placed
database (place-5, RTL 2a6269f) at three threads, with trial copies of ``flow/clock.tcl`` and
``flow/clock_post.tcl``. Every figure is at SS with placement parasitics (clock wires estimated on
M5); no trial was global-routed or extracted. Insertion and skew are from
``scripts/check_clock_tree.tcl``; setup is the step's own ``report_worst_slack`` and
``report_tns`` after hold repair. Trial 14 became the committed clock step after the routed build of
route-2, which does not contain it.

Where the insertion delay and skew of r5 came from
==================================================

Arrival at each buffer input on the way to the latest register (``g_tile[7]`` ``lookup_row_s5``,
508.4 ps)::

    port core_clk at (0.0 128.8)
    wire9457   BUFx6f_SL  (31.1 129.1)  in  25.9   (port driver BUFx2 over 31 um)
    wire9454   BUFx6f_SL  (140.9 130.7) in 108.0
    clkbuf_regs_0_core_clk  BUFx12_L (169.9 130.7) in 132.1
    clkbuf_5_17_0           BUFx12_L (276.2 99.6)  in 311.1 out 368.2   (4 banks on its net)
    clkbuf_leaf_273         BUFx12_L (305.5 97.5)  in 441.3 out 506.7

- The 132 ps from the west pin to the root is distance: the root already sits at the centroid of
  the sinks (174.8, 130.2 um). A trunk of three BUFx24 SLVT saved 18 ps but made the tree
  builder see a single sink on the port net and stop moving the clock gates next to their
  registers (gated registers 353 to 491 ps); a buffer at the pin added 13 ps. Both were dropped.
- Seven BUFx12 LVT levels take about 280 ps; SLVT takes about 15% off each level.
- The tail from 460 to 508 ps is the banks. A bank's clock pin (0.025 pF) loads a net like about
  40 register clock pins, and the step hung each bank on the net above its nearest leaf, so one
  net carried four banks. The banks then arrived at 424 ps on average, after the registers, and
  1,686 of the 2,199 hold misses before repair were bank inputs.
- The 64 small window gates' registers arrived at 374 to 383 ps, the tiles' and stash gates'
  at 395 to 440 ps and the host gate's at 452 ps.
- The worst setup path, a stash entry's clock-gate enable, is checked at the gate's clock
  (264 ps) against a launch at 437 ps; the RVT ICGx1 needs 73.8 ps of enable setup, the SLVT one
  46.1 ps.

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk registers, ps
     - Skew, ps
     - Setup WNS / TNS
     - Hold buffers
   * - r5
     - flow as committed
     - 374.2 to 508.4
     - 134.3
     - -224.9 / -22.4 ns
     - 6,021
   * - 2
     - each bank on a BUFx12 of its own, fed from the net above its nearest leaf's driver
     - 374.2 to 453.4
     - 79.2
     - -224.9 / -22.0 ns
     - not repaired
   * - 3
     - 2 and a trunk of three BUFx24 SLVT to the centroid, gate clusters of 4 within 40 um
     - 353.4 to 490.6
     - 137.2
     - -214.5 / -24.0 ns
     - not repaired
   * - 5
     - 2 and a buffer ahead of each gate or leaf over 18 ps early against the 90th percentile
     - 400.2 to 453.4
     - 53.2
     - -201.8 / -22.6 ns
     - not repaired
   * - 7
     - SLVT tree buffers, late leaves moved up one level (over 15 ps), early gates and leaves
       padded (20 and 13 ps)
     - 371.3 to 400.5
     - 29.2
     - -192.2 / -19.5 ns
     - 1,701
   * - 9
     - 7 with the target at the 85th percentile and moves from 10 ps
     - 365.2 to 538.0
     - 172.8
     - -338.9 / -31.2 ns
     - not repaired
   * - 11
     - 7 with every clock gate in SLVT, gates never moved up
     - 359.0 to 449.0
     - 90.1
     - -184.2 / -17.8 ns
     - 2,272
   * - 12
     - 11, and no leaf moved onto a gate's output
     - 359.0 to 393.0
     - 34.1
     - -184.2 / -17.5 ns
     - 2,029
   * - 14
     - 12 with leaves padded from 7 ps early
     - 366.1 to 393.0
     - 26.9
     - -184.2 / -14.7 ns
     - 1,625

Trial 9 failed because a gate moved up hangs its clock pin on a long net of the gates' tree: 312
registers of such gates arrived at 500 to 538 ps. Trial 11 moved leaves of the host gate
directly onto the gate's output and spread the free leaves to 415 ps. Trials 1, 4, 6, 8, 10 and
13 were steps between these (a reference without hold repair, a faulty target, checks of the
patched scripts and a 10 ps padding threshold) and are in the same direction.

Trial 14 passes the project's clock check at placement (``core_clk registers: 10610 clock pins,
arrival 366.1 to 393.0 ps, skew 26.9 ps``, ``clock tree check PASS``), the banks arrive at 331 to
365 ps (mean 347 ps, about 30 ps before the registers, as planned), ring_clk at 95.3 to 99.6 ps,
and no clock pin is over the 150 ps slew limit (35 in r5). It adds 610 clock buffers (593
balancing pads and 17 bank buffers), raises the SLVT share from 14.1% to 17.5% of cells and
takes 698 s against 513 s.

Left open: seven bank clock pins at up to 103 ps of slew, since each bank's buffer sits on the
leaf driver in the logic band; the 17 gate-enable endpoints (worst -184 ps) and 654 register
endpoints (worst -105 ps) that still miss setup; and the skew after global route and
extraction, which no trial reached.

Global route of trial 14 (r6)
=============================

The committed clock step (commit c3b68e7) ran again on a copy of r5's placed database at six
threads and reproduced trial 14 (``lifou_sg branches balanced to 374.5 ps: 593 buffers added, 0
branches moved up``, ``Inserted 1625 hold buffers``). Its global route took 25 minutes against
47 for grt-2, with no overflow; hold repair found 294 endpoints against 1,268 and took 268 s
against 1,517::

    [INFO RSZ-0046] Found 294 endpoints with hold violations.
        final |       0 |      24 |            0 |    +0.1% |  -5.330 | -17.845 | u_core.u_stash.aux_decrement_function[2]$_DFF_P_/D
    worst slack max -228.58
    tns max -17445.07
    cells 70415, SLVT 12212 (17.3%), cell area 10140 um2, macros 23174 um2, core 56771 um2, utilization 58.7%
    cells: cells 70415, SLVT 12212 (17.3%), cell area 10140 um2, hold buffers 1997 (145.6 um2, 1.44% of cell area)

Against grt-2 on global-route parasitics: TNS -17.4 ns against -27.2 ns, 1,997 hold buffers
against 7,721, 5,100 fewer cells, but a worst setup slack of -228.6 ps against -226.8 ps. The
worst path is still a stash entry's clock-gate enable (``u_engine.state[3]`` to
``u_stash.g_entry[1].u_entry_gate``, -252.5 ps in ``flow/report_paths.tcl``), and the fast-corner
hold is -5.3 ps on a stash path into ``aux_decrement_function``. The clock check at this stage
reads placement parasitics (366.1 to 393.0 ps); the skew on global-route or extracted
parasitics was not measured, and r6 was not routed further.
