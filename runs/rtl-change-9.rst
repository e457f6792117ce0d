====================================================
RTL change 9: the length of a relocation walk's wait
====================================================

RTL change 8 withdrew a relocation walk's read, step write and placement write after the same 8
to 15 cycles as any other access, and a withdrawn walk ends through the failed walk's path: its
binding takes the kept stash entry as a pending victim and is committed again from its reads.
Under three flows that rotate cycle by cycle in one group of each way, those groups are free to
the engine only in the cycles in which a new key's lookup uses the other group of that way, about
one cycle in 16 for each way. A wait of 8 to 15 cycles often gave up shortly before the grant
would have come, each failed walk cost a second commit and held a stash entry meanwhile, and more
new keys found the stash full. Learning under that traffic became slower than on RTL change 7,
whose walks waited without a limit.

Change
======

In rtl/lsg_engine.sv (commit 4c9be55) a walk's read of the next bucket, the write of a step and
the placement write are offered for 64 to 71 cycles (``WALK_WAIT`` of 64 and the LFSR's 3-bit
draw) before they are withdrawn, in the states ``STATE_WALK_READ`` and ``STATE_WALK_PLACE``.
Every other access keeps 8 to 15 cycles. The wait counter is 7 bits wide, counts while any
request is open, and sets a short and a long time-out flag. A walk's first read is offered
together with its commit's write, so its wait counts from that write. What a withdrawn walk does
is unchanged from RTL change 8. Rule 8 of the specification states both lengths.

Tests
=====

The traffic of the bench check, in run ``alternating`` after its own phases, is drawn 16 times,
each after a core reset with LIMIT 4096, FLAP_THRESHOLD 4 and SWEEP_INTERVAL 0:

1. Random keys (random VLAN, IPv4 and MAC, a function from 0 to 59) are learned one every 14
   cycles until 3,200 bindings are in the table (78%), then 2,000 idle cycles follow.
2. Three learned keys whose way-0 buckets lie in one group and whose way-1 buckets lie in one
   group, no two on a bucket, are the flows.
3. For 6,400 cycles, counting i from 0, a new random key is sent when i mod 8 is 4, and
   otherwise flow i mod 3. Every cycle carries a descriptor.
4. Cycles a learn are 6,400 over the new keys answered learned (verdict 0x81).
   RELOCATION_FAIL_COUNT, INSERT_COUNT and STASH_OVERFLOW_COUNT are read before and after.

A draw fails above 59.3 cycles a learn, the figure that RTL change 7 gave for such flows, or when
RELOCATION_FAIL_COUNT rises by more than 6 in its window. The figure
``rotating_learn_interval_cycles`` is the worst draw. Counts of all 64 functions are compared
after the last draw only, since reading them takes about 6,000 cycles.

The bench's earlier single window under these flows followed the alternating phase at 82.9% load
and counted INSERT_COUNT, which counts a failed walk's binding a second time when it is committed
again. Its figure (49.8 on RTL change 8, 59.3 on RTL change 7) therefore rewarded failed walks.
The 16 draws replace it.

Results of the 16 draws, on the same keys for both engines (RTL change 8 from a scratch copy of
the tree with the engine of commit 765024f, not committed):

.. list-table::
   :header-rows: 1

   * - Engine
     - Cycles a learn, worst
     - Best
     - Mean
     - Draws over 59.3
     - RELOCATION_FAIL_COUNT a window
   * - RTL change 9
     - 53.8
     - 40.3
     - 46.2
     - 0
     - 0 to 2
   * - RTL change 8
     - 69.6
     - 42.4
     - 54.5
     - 3 (63.4, 67.4, 69.6)
     - 17 to 45

On RTL change 8 every draw fails the bound on failed walks, and the run fails. STASH_OVERFLOW_COUNT
rose by 19.9 more a window on average than on RTL change 9.

Scratch builds outside the repository, with a bench copy that takes a seed for this traffic and
counts learn verdicts, gave over 32 draws: RTL change 7 39.3 to 56.6 cycles a learn (mean 47.0),
RTL change 8 43.2 to 66.7 (mean 54.3, four draws over 59.3) and RTL change 9 40.0 to 55.2 (mean
47.2). The same copies, counting learn verdicts in the earlier window after the alternating phase
(82.9% load, about 6,700 cycles, 8 seeds), gave 51.5 to 75.3 on RTL change 7, 60.9 to 78.8 on RTL
change 8 and 52.3 to 59.3 on RTL change 9. A copy with a walk wait of 32 to 39 cycles gave 38.1 to
56.6 over 16 draws and 51.1 to 72.8 in the later window, and one of 120 to 127 gave 40.0 to 55.2
and 52.3 to 59.3, within 0.2 cycles of 64 to 71 in the means. These copies were run after the
length of 64 had been set, and neither a shorter nor a longer wait did better.

Run ``walk_wait`` keeps the failing case of RTL change 8, a walk whose next bucket the flows never
leave free: the host delete in the free groups finishes while the flows run. Its eight rounds that
hold a walk's step write (4) or placement write (4) now place the one free cycle 24 to 59 cycles
after the new key, inside the read's 64 to 71 cycles, hold the flows at least 120 cycles after
it, and require RELOCATION_FAIL_COUNT to rise while they run. The delete is written 9 to 43
cycles after the free cycle, while the walk's write still waits, and a round fails if it is
written later. A scratch copy of the engine with a message at each withdrawal showed the step
write withdrawn first in the four step rounds and the placement write in the four placement
rounds. A copy whose placement write is never withdrawn fails the four placement rounds.

``make formal`` at commit 4c9be55: both proofs pass and the five broken copies fail. The protocol
models were not run again. They let a walk give up in any cycle and hold no wait length.

Results
=======

``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 3`` on main at
commit b648b64 (run walk-bench-3, beside a detailed route at 12 threads):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     7 of 7 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 695 s

Lines are at 98.3% and branches at 97.9%, and 28 of 30 and 18 of 20 mutants are caught, with the
four survivors of RTL change 8. The 16 draws give 40.3 to 53.8 cycles a learn (mean 46.2) with
RELOCATION_FAIL_COUNT rising by 0 to 2 a window, and about 660 of a draw's 800 new keys are
quota drops on a full stash. The other bench figures are unchanged: 25.1 cycles a learn in
workload, 19 in heavy_flow and 31.8 in alternating. The alternating run took 7.6 s of simulation.
``make check-learn-rate`` on this run fails as listed: 53.8 cycles a learn against 32.

The same command on the bench branch's last commit f40956e (run bench9-full, in a separate
checkout, where lock had no locked copy to compare) passed design, bench, coverage and mutants
with the same figures. Its twelve runs took 29 to 31 s of simulation in all on a quiet machine
and 37 to 47 s beside layout runs, against 23 s before.

Open after this change
======================

- The step and placement rounds rest on the walk's read being offered about 15 cycles after the
  new key. The count check would also pass if the walk's read were withdrawn in place of its
  write; only the scratch probe showed which access was withdrawn.
- The draws take their keys from the bench's random generator, which ring accesses also use, so
  a bench change that adds or removes a register access changes later draws.
- Counts of the 64 functions are compared after the last draw only.
- Three rotating flows still miss the statement of work's one learn per 32 cycles.
