=========================================================
RTL change 7: engine, stash and ring node repairs
=========================================================

Eight faults of RTL change 6 were seen at the ports: two lose engine work, three break a rule of
the stash or the counts, two stop maintenance while lookups hold a group, and one overwrites
WIN_RDATA. Each mend is its own commit, and each fault has a bench phase that fails on the RTL of
commit 9817a88 and passes on the mended RTL (commit 648a678). The block's cycle at the ports is
unchanged otherwise: latency stays 7 cycles in every run.

Faults and mends
================

.. list-table::
   :header-rows: 1
   :widths: 22 30 28 20

   * - Rule broken
     - Cause
     - Mend
     - Bench phase, and what it reported on 9817a88
   * - A refresh request is lost only to a full queue
     - The removal of the served refresh entry and the placement of a new request wrote the queue's
       valid bits in one clocked block, and the removal won
     - One write of the valid bits a cycle, removal and placement merged; a request for the slot
       being served takes an entry of its own
     - refresh_aging, refresh pairs: verdict 81 where 10 was due, EXPIRE_COUNT one high
   * - A key has at most one copy, and a binding in relocation is always found
     - A walk's placement did not wait for the other way's open write, and the core drives both
       ways' engine write data from one row
     - The placement waits for the other way's write (``~request_open[~walk_way]``), as the walk
       step does; an assertion in the core holds that two binding writes never meet at S2
     - relocation, walks under lookups: learned-again verdicts (01) for bound keys, COUNT one high,
       and the stash's own assertion
   * - A replaced entry that was not yet in the table returns its reservation
     - The settle state pushed the decrement only on the one-cycle replacement pulse, not on the
       flag that the commit write set when the replacement came earlier
     - The settle state pushes on the flag or the pulse
     - refresh_aging, moves during a waiting commit: COUNT[3] reads 4, expected 1
   * - One stash entry is always kept for a failed walk's victim
     - The learn's free-entry count took a walk's own entry as free once the walk's first write
       had landed
     - An entry released while a relocation register is valid stays unavailable to S7, host
       inserts and STATUS until the walk ends
     - relocation, sixteen keys on one bucket pair: 8 entries in use, the 16th key learned (01),
       STASH_OVERFLOW_COUNT unchanged
   * - Work that waits for a blocked bucket never stops the engine
     - A host delete whose reads timed out returned to idle with its command pending, and the host
       command outranks every other kind of work
     - After a park the host command gives way until one commit, refresh or sweep visit has
       started, or nothing else waits
     - refresh_aging, delete under flows: every probe 9D where 1C was due (no sweep visit in 3,000
       cycles)
   * - A free cycle grants both ways, so waiting work completes within a few such cycles
     - A commit needed its reads and its write in two free cycles about 9 cycles apart, and a
       delete's reads were offered on a fixed cadence that can stay in phase with a periodic free
       cycle
     - The maintenance rows of the last granted read of each way are kept until an engine write
       touches that bucket, so parked work reads again only when its rows are gone; a grant wait
       lasts 8 to 15 cycles, drawn from the LFSR; a delete's write parks like every other write
     - refresh_aging, rotating flows with a free cycle every 15 and 20 cycles: the new key still in
       the stash after ten periods; a delete still busy after ten periods at 10
   * - The sweep never expires a binding while its key has a stash entry
     - The sweep check compared each expiring slot's key with the stash once, before the write was
       requested, and nothing covered a stash write after that check
     - The core compares last cycle's S7 stash write with the visited bucket's keys and masks a
       match into the expiry until the next visit; a refresh lost after the visit's read also holds
       the expiry
     - refresh_aging, moves about the visits: EXPIRE_COUNT 29 against 26 expiries seen
   * - WIN_RDATA is kept after an error or not-ready answer
     - The ring node loaded WIN_RDATA on every answered read, and the core answers such reads with 0
     - WIN_RDATA loads only on a read answered without error and not ready
     - resets, window reads: WIN_RDATA 0 after each, expected 77

The bench has twelve runs, the most that the sign-off command takes, so the new cases are phases
of existing runs: faults 1, 3, 5, 6 and 7 in refresh_aging, faults 2 and 4 in relocation, and
fault 8 in resets. The relocation run's full-stash case had required all 8 entries in use, which
is the fault itself; it now requires 7. Where a fault's input was long, the phase is scaled down
(8 keys and 3,000 cycles for fault 5, a sweep interval of 32 with 49 refresh pairs and 48 moves
for faults 1 and 7, one STATUS read ten periods after the learn for fault 6).

Results
=======

``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 4`` on commit
648a678 (run integ1):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  coverage     7 of 7 items passed, 204 s
   PASS  mutants      2 of 2 items passed, 692 s

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL change 6 (signoff-10)
     - RTL change 7 (integ1)
   * - Learn interval, workload / heavy_flow / alternating
     - 21.9 / 19.6 / 31.8 cycles
     - 21.5 / 19.4 / 31.8 cycles
   * - Learn interval, three rotating flows (new figure)
     - 84.0 cycles (measured on the bench of this change)
     - 59.3 cycles
   * - Lines, branches
     - 98.5%, 97.9%
     - 98.3% (1,631 of 1,659), 97.8% (587 of 600)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Simulated time of the twelve runs
     - 28.4 s
     - 33.1 s

The four survivors are those of runs/bench-3.rst: the inverted clock of LIMIT row 60's gate, the
park condition's state compare, the class turn's reset value and the window's access copy load.
``make formal`` passes both proofs, and its five broken copies fail.

Open after this change
======================

- Three flows that rotate cycle by cycle in one group of each way, with a new key on every eighth
  cycle, give 59.3 cycles a learn at 82.9% load (the phase follows the alternating window, which
  raises the load from 79.3%). Keys with a bucket in those groups are read only in the cycles in
  which the new key's lookup leaves them, so they wait in the stash, and once seven wait every
  learn is a quota drop. The requirement's 32 cycles is not met for this traffic; make
  check-learn-rate reports it.
- A walk step still waits for its grant without a limit. Parking a walk that holds bindings in
  its relocation registers would be a new function, and it was not added.
- A move that replaces a walk's written entry in place before it is released, followed by a
  failed walk, can still put all 8 entries in use until the move commits. That commit needs no
  walk, so the stash does not stall.
- The race phases of faults 1, 6 and 7 meet the race at one or a few timings (one of 20 pairs, 3
  of 48 moves, one of 10 delete phases). A change of the engine's timing can make them pass
  without the race, and fault 2's phase rests on the walk's read-to-placement delay of 6 cycles.
- The timeout branch of the delete's table write is not reached by the bench.
