========================================================================
rotating-draws-1: the learn rate under three rotating flows, 4,096 draws
========================================================================

The bench's run ``alternating`` measures the learn rate under three flows that rotate cycle by
cycle in one group of each way over 16 draws from its own seed, and its worst draw, 53.8 cycles a
learn on RTL change 9 (run walk-bench-3), was listed as the figure of this miss. Draws of the same
traffic from other keys are slower, so 53.8 does not bound the traffic. This run measures the
spread over many draws.

The traffic
===========

Each draw is the traffic of run ``alternating``'s draws (runs/rtl-change-9.rst, section Tests),
from the same bench code (``rotating_draw`` in tb/lifou_sg_tb.sv):

1. Core reset, LIMIT 4096 for every function, FLAP_THRESHOLD 4, SWEEP_INTERVAL 0.
2. Random keys (random VLAN, IPv4 and MAC, function 0 to 59), one descriptor every 14 cycles,
   until 3,200 bindings are in the table (78%), then 2,000 idle cycles.
3. Three learned keys whose way-0 buckets lie in one group and whose way-1 buckets lie in one
   group, no two on a bucket.
4. For 6,400 cycles, counting i from 0, a new random key when i mod 8 is 4, and otherwise key
   i mod 3 of the three. Every cycle carries a descriptor.
5. Cycles a learn are 6,400 over the new keys answered learned (0x81).

The run
=======

``make rotating-draws NUM_CORES=4`` at commit de4a0f4 (RTL change 9), beside a layout run at 12
threads. ``scripts/rotating_draws.py`` builds the bench with Verilator (``--binary --timing``, the
project's behavioural models of the banks, the event queue and the clock gate cell) and runs the
bench's run ``rotating`` from seeds 1 to 128, 32 draws each, four at a time. Run ``rotating`` is
the draws of run ``alternating`` alone, from ``+seed`` and ``+rotating_draws``; it compares the
64 functions' counts with the bench's own after the last draw, as ``alternating`` does, and fails
a draw above the bench's bounds of 59.3 cycles a learn and 6 failed walks. The script accepts a
run whose only errors are those bounds, counts such draws, and gives no figure when any other
error appears, a draw line cannot be read or a run stops early (its self-test feeds it such logs).
The build took about 10 minutes and the 128 runs about 25.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 4,096 draws (seeds 1 to 128)
   * - Cycles a learn, least to worst
     - 35.6 to 68.1
   * - Mean, median
     - 47.2, 47.1
   * - 99th percentile
     - 58.2
   * - Draws above 55, above 59.3
     - 160, 22
   * - Worst draw
     - seed 112, draw 20: 94 of 800 new keys learned, RELOCATION_FAIL_COUNT +1
   * - New keys learned in a draw
     - 94 to 180, mean 136.5, standard deviation 11.6
   * - RELOCATION_FAIL_COUNT in a draw
     - +0 in 2,752 draws, +1 in 1,092, +2 in 218, +3 in 28, +4 in 6
   * - Worst of seeds 1 to 64, of seeds 65 to 128
     - 66.0, 68.1

No run stopped on any other error, so every draw ended with the 64 functions' counts equal to the
bench's. A first run of seeds 1 to 64 (2,048 draws, the same script before its default became 128
seeds) gave the same draws for those seeds.

Reading
=======

- 68.1 cycles a learn is the worst of 4,096 draws and is the figure now listed for this traffic.
  It is a worst of draws, not a bound: the worst of the first 2,048 draws was 66.0, and the
  slowest draws lie 3.6 standard deviations of the learned count below the mean, so more draws
  can give a slower one.
- Failed walks do not make the slow draws: the worst draw had one, and no draw had more than 4,
  within the bench's bound of 6. How many of a draw's new keys have a bucket in the flows' groups,
  and how full the free groups' buckets are, was not counted; these are what the draws differ
  in.
- The bench's bound of 59.3 cycles a learn holds on run ``alternating``'s 16 draws, and 22 of
  these 4,096 draws exceed it. Split into 256 sets of 16 draws, 22 sets have a worst above 59.3
  and the median worst is 54.7, so the bench passes that bound by the draws its seed gives. The
  bound still fails RTL change 8's engine on the bench's own draws (runs/rtl-change-9.rst).
- RTL change 7 and 8 were not run with this script.

The bench check on the bench with run ``rotating`` (``signoff run signoff/lifou_sg.toml --only
lock,design,bench,coverage,mutants -j 3`` at commit 0c8a9dc, run walk-bench-4) passes with the
figures of walk-bench-3: 16 of 16 bench items, lines 98.3%, branches 97.9%, 28 of 30 and 18 of
20 mutants, and 53.8 cycles a learn in run ``alternating``'s worst draw.
