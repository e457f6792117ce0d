======================================
signoff-8: r14, RTL change 5 routed
======================================

r14 is the first build of RTL change 5 (sweep timer as a down-count, the tiles' write cancel at
S3), with the flow of r13 and its hold stage. It was built from a clean build folder with
``make final NUM_CORES=12`` at commit 6c1f0fd and signed off with ``make signoff-a0
NUM_CORES=12`` at commit a06992e. The sign-off gives ``SIGNOFF OPEN``: 24 checks passed, and rtl,
slack, clocks and electrical open. Setup at SS is worse than r13's, and the cause is a path that
RTL change 5 did not touch.

Hold stage abort
================

The hold stage's setup repair on the new global routes aborted OpenROAD at its 400th iteration,
in the last-gasp phase::

    odb::dbDatabase::commitEco(odb::dbBlock*)
    rsz::Resizer::journalEnd()
    rsz::RepairSetup::repairSetup_LastGasp(...)
    Signal 6 received

r13 ran the same script without the abort. The repair now runs with ``-skip_last_gasp``
(``flow/hold_groute.tcl``, commit a06992e), and the stage was restarted from its extracted
database. The worst path before the last-gasp phase was -123.6 ps, and the stage ended there.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (signoff-7)
     - r14 (signoff-8)
   * - setup at SS, endpoints, total
     - -79.5 ps, 717, -15.7 ns
     - -129.6 ps, 1,774, -65.5 ns
   * - setup at TT and FF
     - met
     - +35.0 and +109.7 ps
   * - hold at SS, TT, FF
     - +21.4, +12.7, +8.9 ps
     - +16.4, +10.4, +8.1 ps
   * - port-register skew at SS, TT, FF
     - 49.5, 41.4, 37.2 ps
     - 48.0, 37.5, 32.6 ps
   * - register clock pin slew at TT (clocks check, 60 ps)
     - 84.2 ps
     - 57.6 ps
   * - slew over 150 ps at SS
     - 5 clock leaf inputs, worst 203.5 ps
     - 5 data pins of one net, worst 172.0 ps, and 2 clock leaf inputs, worst 160.9 ps
   * - core_clk insertion and skew (``make check-clock``)
     - 411.0 and 99.5 ps
     - 429.4 and 103.4 ps
   * - global route of the flow, worst and total setup
     - -121.1 ps, -44.7 ns (r11's route)
     - -134.1 ps, -80.5 ns
   * - cells, hold buffers, SLVT
     - 88,064, 3.43%, 18.9%
     - 85,466, 2.46%, 20.1%
   * - power at SS, IR drop VDD and VSS
     - 134.3 mW, 1.96% and 1.20%
     - 137.8 mW, 1.96% and 1.61%
   * - detailed routes at 12 threads
     - 1 h 12 min and 1 h 13 min
     - 1 h 11 min and 1 h 9 min, 0 violations

Worst setup path
================

The worst path (``runs/signoff-8-paths.txt``) starts at ``u_engine.state[0]``, fans out through
the select buffers of the engine's write data, and runs through seven repeaters across the west
half of the block into ``g_tile[0].u_tile.write_data[82]``. Its launch register is clocked at
378.7 ps through two balancing pads, while tile 0's data clock, behind its clock gate and without
pads, reaches the capture register at 293.0 ps. The path loses 86 ps to the clock and about
240 ps to the wire. Tiles 0 and 1's write data and maintenance index from the engine fill the
rest of the list. r13's worst paths, from the stash entries, are below these.

RTL change 5 moved the tiles' write cancel, not the write data, and the engine-to-tile write
data path was also the worst one on r13's fresh global route (-156 ps before repair). The
clock step of cts-6 balances gated and ungated registers to the same median and, at global
route on r13's placement, brings the gated and ungated means within 2.2 ps, which is the
part of this path that the clock owes. It has not been routed.

Slew
====

The five data pins over the limit are the inputs of one net that the hold stage's slew repair
built (``load_slew23417``, a BUFx12f with 33.6 fF, absent from ``5_3_fillcell.odb``). Its setup
repair then sized up the loads (``_078542_`` from BUFx3 to BUFx6f), and the stage repaired no slew
after it. Commit ad0b008 adds a slew repair after the setup repair; it has not been run. The two clock leaf inputs are on the clock-gate tree's level-2 nets,
as in r13.

Own checks
==========

check-scan, check-reset, check-cells and check-layout pass. check-clock fails on insertion
(429.4 ps) and skew (103.4 ps). check-rtl failed in its self-test beside the sign-off run,
because the planted inverter took an escaped net name without the blank that ends it, and
yosys stopped on the copy. The self-test now writes the blank (``scripts/check_rtl_registers.py``),
and ``make check-rtl`` on r14 then passed in 492 s: 12,124 registers paired by name, 7 removed by
synthesis and held constant, 14,601 points proved, and the planted inverter caught.

The command's rtl item reports 2,930 of 12,114 registers with next states that differ, and
proves every output, clock, reset and macro input. It stays a 'tool:' row on signoff/pending.

Not run
=======

B0's ECO was not run on r14; B0 stays b0-r11. ``signoff run --release`` was not run on r14.
