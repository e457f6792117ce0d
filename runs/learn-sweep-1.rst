=====================================================
learn-sweep-1: learn rate against the sweep interval
=====================================================

The workload run measures cycles a learn (``FIGURE learn_interval_cycles``) from INSERT_COUNT read
twice, about 4,070 cycles apart, while new keys and lookups of random present keys arrive on every
cycle at 79.3% load. Its options select the new-key rate, a SWEEP_INTERVAL written after the
preload, and the seed:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Plusarg
     - Default
     - Effect
   * - ``+new_key_every=N``
     - 16
     - a new key on every *N*-th cycle, a lookup of a present key on the others
   * - ``+sweep_interval=N``
     - not written, so the sweep stays stopped
     - SWEEP_INTERVAL written once the preload is in, then EXPIRE_COUNT and REFRESH_LOST_COUNT
       read after the last checkpoint
   * - ``+seed=N``
     - the run's own seed
     - the run's generator started from *N*

Other runs end in BENCH FAIL when given one of these, and so does ``+new_key_every=0`` (both were
run, with ``+seed=5`` on run host). With the defaults the twelve runs give the same ``FIGURE``
lines and cycle counts as the bench of commit 21850b8 (workload 21.5 cycles a learn in 59,357
cycles, heavy_flow 19.4, alternating 31.8, rotating 59.3), compared from the logs of
``signoff run signoff/lifou_sg.toml --only bench -j 3`` on each. The workload log gains one note
with the learned and quota-drop verdicts since its traffic started, and reads no register more.
The twelve runs took 41.2 s in all against 30.3 s before, and the bench check noted that over 40 s
makes gatesim and mutants slow. Every run was slower, those that the change does not touch too,
while a detailed route shared the machine, so the time was not compared again on an idle one.

Runs
====

The RTL is that of commit 21850b8 (RTL change 7) and the bench that of commit 57b5b63. The bench
was built and its twelve runs checked by the sign-off command, and the sweep runs used that
build, from the project's root, with the plusargs of the bench check:

.. code-block:: text

   signoff run signoff/lifou_sg.toml --only bench -j 3 --out build/signoff/ls0
   build/signoff/ls0/bench/obj/bench +verilator+seed+1 +test=workload +new_key_every=8 \
       [+sweep_interval=N] [+seed=S] +period_ns=0.889

*N* was left out (stopped) or 1024, 256, 64 and 1, and *S* left out (the run's own seed) or 11, 22
and 33, twenty runs in all. Every run ended in BENCH PASS, with 58,941 to 59,543 cycles.

Results
=======

Cycles a learn, and inserts in the window, by seed:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - SWEEP_INTERVAL
     - own seed
     - 11
     - 22
     - 33
     - mean
     - RTL change 6
   * - stopped
     - 23.3 (175)
     - 24.5 (166)
     - 24.7 (165)
     - 24.4 (167)
     - 24.2
     - 22.4 to 24.8
   * - 1,024
     - 25.8 (158)
     - 28.1 (145)
     - 26.4 (154)
     - 22.4 (182)
     - 25.7
     - 22.1 to 24.5
   * - 256
     - 29.9 (136)
     - 30.4 (134)
     - 27.3 (149)
     - 31.5 (129)
     - 29.8
     - 25.4 to 27.1
   * - 64
     - 43.3 (94)
     - 42.8 (95)
     - 46.2 (88)
     - 44.2 (92)
     - 44.1
     - 33.9 to 39.5
   * - 1
     - 46.8 (87)
     - 47.9 (85)
     - 52.2 (78)
     - 48.4 (84)
     - 48.8
     - 42.8 to 46.8

The last column is the earlier measurement, on the RTL of commit f576fa9 with an uncommitted copy of
the run that had equivalent options and the same four seeds. It was not run again. Stopped, the
rate is unchanged. By the means, it is now 2.4 cycles slower at 1,024, 3.8 at 256, 8.2 at 64 and
3.5 at 1. One RTL change 7 mend places every refresh request that the old queue lost to a removal
in the same cycle, so more refreshes are now served, but no run here separates that mend from
the others.

Under 32 cycles a learn the rate holds at 256 and above, the worst run being 31.5 at 256, and it
misses at 64 and 1.

What limits it
==============

Of the 558 new keys sent in each run from the start of the traffic, 91 to 209 were learned and
the rest were given quota drop. The learned count exceeds the window's inserts by only 13 to 31,
which the 300 cycles before the window and the eight stash entries account for. Learns are
therefore taken only as fast as the engine inserts them, and the figure is the engine's insert
rate, not the offered rate.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - SWEEP_INTERVAL
     - REFRESH_LOST_COUNT at the end
     - EXPIRE_COUNT at the end
   * - 1,024 and 256
     - 0 in all eight runs
     - 0
   * - 64
     - 349 to 388
     - 0
   * - 1
     - 1,868 to 1,999
     - 0

At 64 and 1 the refresh queue (8 requests) is full for much of the run, so the engine is offered
more refreshes than it serves while learns also wait. A permit of a binding whose age is not 0
requests a refresh, and the sweep's visits raise those ages. No binding expired. At 64 and above no
pass ends within the run (a pass is 1,024 intervals). At 1 the lost requests hold expiries for
their pass and the next, and how many passes ended is not seen at the ports.

The visits alone do not explain the loss at 64. About 64 visits fall due in the 4,070-cycle
window, each one bucket read and one write, while the window has about 75 fewer inserts than with
the sweep stopped, each about four bucket accesses. The rest is most likely taken by the refresh
write-backs, each a reread of the bucket and a write. When a commit, a refresh and a visit
all wait, the engine starts them in turn (``class_turn`` in ``lsg_engine``), so a commit then gets
one start in three. How the engine's cycles divide between refreshes and visits cannot be seen at
the ports. It was not measured, since the RTL was not instrumented.

The sweep starts at the write after the preload, and the checkpoint before the window takes about
7,250 cycles with no traffic (6.44 us at 1,024, 256 and 64, 6.68 us at 1). About 113 visits are
therefore owed at 64 before the window opens, and at 1 the sweep has every engine start of those
cycles once the preload's commits are done. The figures at short intervals depend on that lead-in as
well as on the interval.
