==================================================
bench-5: a slot with a queued refresh at its visit
==================================================

The Lifou-SG specification (Sweep) protects a slot from its visit's expiry "when it has a queued
refresh". The engine computes that protection for each way's request from the refresh queue
(``queue_protect`` in ``lsg_engine.sv``): a queue entry protects its slot when it is valid and its
way and bucket are those of the request. A copy of the engine with one line changed, in which the
way compare is inverted so that each way's request takes the other way's queue entries,

.. code-block:: text

   rtl/lsg_engine.sv, line 1447
   RTL:  if (queue_valid[q] && queue_way[q] == w[0]
   copy: if (queue_valid[q] && queue_way[q] != w[0]

passed all twelve runs of the bench at commit 6f939f2 (built and run here as below: 12 of 12
BENCH PASS). No phase hit a binding at age 3 in the few cycles in which its refresh request has
left S7 but still waits in the queue when the visit's write is granted. Earlier hits have their
refresh written before the visit starts, and later ones are protected because the lookup is still
in S3 to S7; the bench's other sweep phases hit their bindings well away from their visits. Nor
did any phase queue a refresh in one way at the visit of the same row in the other way. The RTL is
not changed here.

Case
====

The bench allows twelve runs, all in use, so the case is a phase of run ``refresh_aging``
(``sweep_queued_refresh`` in ``tb/lifou_sg_tb.sv``), after its other phases, with a random
generator of its own so that the earlier phases draw as before. After a core reset it fills row
255 of group 1 in both ways with eight keys, so that each key below lies in the way chosen for it
and no lookup reads a visited bucket of another key. A probe key on row 0 of way 0 times the
visits, as in the phase for moves about the visits (its first visit lowers its move count, and at
FLAP_THRESHOLD 1 its next MAC change is then a move). The sweep runs at an interval of 32 cycles,
and every key below is at age 3 in the fourth pass unless said otherwise.

- Own slot. 48 keys lie on even rows 10 to 104 of way 0 group 0 and 48 on the same rows of way 1.
  In the fourth pass key *i* of each way is looked up once, *i* - 40 cycles from the time its
  visit is seen (-40 to +7). A hit that was a permit must find its binding after the pass; the
  phase fails naming the key, its way and its offset, and the reference model also fails such a
  lookup, since the binding's last permit is less than three passes old. A hit that finds its
  binding expired learns it again and counts as an expiry.
- Reach. The hits must reach from at least 25 offsets ahead of the first that finds its binding
  expired to past it, or the phase fails, so that a change of the engine's timing cannot move the
  case out of the offsets without a failure.
- Other way. On row 120, four keys fill way 0's bucket and four more way 1's; on row 124 the same.
  The four in way 1 of row 120 are looked up on consecutive cycles from 16 cycles ahead of the
  first offset at which way 0's hits above found their binding expired, about way 0's visit of
  row 120, where the queue alone kept a slot above, so that a refresh of each of the four slots
  of that row of way 1 waits in the queue at way 0's visit. The four in way 0 of row 120 must
  expire all the same. Row 124 is the same with the ways swapped; its four keys of way 0 are hit
  in the third pass, so that they are at age 1 in the fourth and not expired at their own visit.
  After the pass the bindings that must expire are looked up 30 cycles apart, and each must learn
  its key again.
- EXPIRE_COUNT must equal the expiries seen, and REFRESH_LOST_COUNT must read 0, since a lost
  request would hold every expiry.

Results
=======

Each copy below was made in a scratch folder outside the repository with one change to the files
of commit fc0bf2e, and built the way ``scripts/rotating_draws.py`` builds the bench (Verilator
5.046, ``--binary --timing``, the cell and macro models of ``tb/models``), then run with
``+test=NAME +period_ns=0.889`` for each of the twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Copy
     - Runs
     - Run ``refresh_aging``, the new phase
   * - RTL (unchanged)
     - 12 of 12 pass
     - In both ways 32 of 48 hits are permits, up to offset -9, and 16 find their binding expired,
       from offset -8; every permitted binding is found after the pass, and the eight bindings
       beside the other way's queued refreshes expire. 556,270 cycles in all (423,812 before the
       phase)
   * - RTL with line 1447's ``==`` made ``!=``
     - 11 of 12 pass; ``refresh_aging`` fails
     - 52 errors. The hits are permits as on the RTL, but the bindings hit at offsets -26 to -16
       (18 to 8 cycles ahead of the first expired offset) are gone after the pass, 11 in each
       way (22 errors of the phase, 22 of the reference model), and the 8 bindings beside the
       other way's queued refreshes are kept (verdict 10 after the pass)
   * - RTL with line 1447's way compare removed (``if (queue_valid[q]``)
     - 11 of 12 pass; ``refresh_aging`` fails
     - 8 errors: the 8 bindings beside the other way's queued refreshes are kept. This copy also
       passed all twelve runs with the first version of the phase (commit f73cc7e), which had
       only the own-slot hits
   * - Bench with the first offset at -20 in place of -40
     - ``refresh_aging`` fails (the only run made)
     - 12 permits a way (-20 to -9) and 36 expired from -8: the reach check fails in both ways

On the copy with the inverted compare, the first errors of the reference model and of the phase:

.. code-block:: text

   ERROR 490888020 core cycle 552180: verdict 81 for key ae299dba27b function 26 mac 48e0b4236423: hit bit clear for a bound key; binding mac 48e0b4236423 function 26 dynamic move count 0..0
   ERROR 491189391 core cycle 552519: binding ae299dba27b in way 0 hit -26 cycles from its visit with a permit expired at that visit: verdict 81 after the pass, expected permit 10

On the copy without the way compare:

.. code-block:: text

   ERROR 491189391 core cycle 552519: binding 013291b35b5 at age 3 on row 120 of way 0 kept at its visit beside queued refreshes of that row in way 1: verdict 10 after the pass, expected a learn

On the bench with the first offset at -20:

.. code-block:: text

   ERROR 491189391 core cycle 552519: hits in way 0 do not reach from 25 cycles ahead of their visit's write to past it: 12 permits up to offset -9, 36 expired from offset -8

The sign-off command's CI groups on the new bench (``signoff run signoff/lifou_sg.toml --only
lock,design,bench,coverage,mutants -j 12`` at commit fc0bf2e, run bench-5) pass: 16 of 16 bench
items, lines 98.3% (1,658 of 1,686), branches 97.9% (598 of 611), 28 of 30 and 18 of 20 mutants
with the same four survivors as before (runs/bench-3.rst), and the bench figures of walk-bench-4
(25.1, 19.0, 31.8 and 53.8 cycles a learn, latency 7). The bench check notes "the runs took 56 s in all;
over 40 s makes gatesim and mutants slow" at 12 jobs (``rtl_simulation_s`` 55.6), and 48 s in the
clean-clone CI run at 8 jobs (commit e15e86c). Run one at a time here, alone, the twelve runs took
33.2 s (``refresh_aging`` 3.8 s of it), against 29 to 31 s on a quiet machine before the phase
(runs/rtl-change-9.rst), so the phase adds about a second and the sum run together by the command
is over the 40 s that its help asks for. The same groups at commit f73cc7e, with the first version
of the phase, gave the same figures.

Limits
======

- The case is met at one timing of the engine, on rows 10 to 124 of group 0 of each way. On that
  timing a queued refresh alone keeps the slot for hits 18 to 8 cycles ahead of the first expired
  offset. The reach check fails when that offset moves more than 7 cycles earlier or more than 15
  later; within that range it does not show that the queue's window still lies inside the
  offsets. The other-way hits are placed from that offset, 16 to 13 cycles ahead of it.
- The other-way case checks the way compare only, with the same row and slot in both ways; a
  fault in the bucket or slot compare of the protection is not a case of its own here.
- No gate-level run and no flow run was made for this change of the bench; the gate-level bench
  of the full sign-off runs the phase on its next run.
