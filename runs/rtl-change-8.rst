==============================================
RTL change 8: a relocation walk's grant waits
==============================================

Rule 8 of the specification's maintenance engine says that work waiting for a blocked bucket
never stops the engine. RTL change 7 withdrew every access of a commit, a refresh, a sweep visit
and a host delete after its grant wait, but no access of a relocation walk. The withdraw decode
had no item for the walk read, which holds the read of the next bucket and the write of a step,
and a walk's placement write was left open while the engine returned to idle, where no work
starts until every request is closed. Three or more flows that rotate cycle by cycle with buckets
in one group of each way therefore held a walk, and with it every other operation, for as long as
they lasted.

Change
======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Access
     - Behaviour after the change (rtl/lsg_engine.sv)
   * - Walk read of the next bucket
     - Withdrawn after 8 to 15 cycles without a grant. The binding in the current relocation
       register, which is out of the table, is side-written into the stash as a failed walk's
       victim (kept entry, or dropped with its unit returned when its key has an entry).
   * - Write of a walk step
     - Withdrawn with the read. The step's victim is still in the table, so its register is
       cleared, the walk's register, way, bucket and move count return to the step before, and
       that register's binding goes to the stash as above.
   * - Placement write
     - Waited for in the new state ``STATE_WALK_PLACE`` and withdrawn there like the others, with
       the binding going to the stash as above. The engine returns to idle once the write is
       granted.
   * - Failure at the move limit
     - Now waits, as placement and step do, until the previous step's write is granted, so that
       no write of a walk is open when the walk ends.
   * - Stash full at a failed walk (not reachable, see the coverage exclusions)
     - The walk reads its bucket again and goes on, since a withdrawn walk holds no summary.

A withdrawn walk is counted in ``RELOCATION_FAIL_COUNT``. Walk decisions are gated with the
time-out, so none acts in the cycle of a withdrawal.

Tests and proofs
================

The bench run ``walk_wait`` follows the failing case step by step: 8 keys on buckets (X0, Y1) and
8 on (Y0, X1), three keys A, B and C in groups g0 and g1 looked up in turn on every cycle, a new
key K on (X0, X1) whose walk reads Y1 or Y0, and, 300 cycles later, a host delete of an absent
key in the free groups. It requires the delete to finish (result 2) within 2,000 cycles of its
write while the flows run, a learn in the free groups to be in the table (verdict 10) 400 cycles
later, and after the flows stop every key to be found once (lookups, a checkpoint of every counter
and count, then a delete and a probe of each key with a function whose limit is 0). The bench has
twelve runs, the most that the sign-off command takes, so ``model_cases`` now runs at the end of
``host``, after a core reset.

On the RTL before the change (commit 09a5a60) the run reports::

    ERROR ... rule 8: delete of absent key 3b7ea08cc77 in the free groups still busy 2047 cycles
    after its write while a walk waits for a bucket that the flows hold (bound 2000)
    ERROR ... rule 8: key 801d9bdccf2 learned in the free groups while a walk waits: verdict 50
    400 cycles later, expected permit 10 from the table

and the delete finishes 218 cycles after the flows stop. On the changed RTL the delete finishes
73 cycles after its write (one poll over the ring), and every check passes. A probe copy of the
engine, outside the repository, showed the first withdrawal in the walk read with the way-1 read
open.

The same run then makes a walk's other two accesses wait, in eight rounds after a core reset
each. In the four step rounds the walk steps into a full bucket of a held group, and in the four
placement rounds it places into one, with one free cycle 15 to 22 cycles after the new key (one
offset a round) that lets the walk's read through and no free cycle after it. Each round requires
a host delete in the free groups to finish within 1,000 cycles while the flows run, a clean
checkpoint, a permit for every key, and a quota drop (0C) for each key of the four buckets and the
walker once it is deleted and learned again with a limit of 0, which shows that no second copy
was left. A probe copy outside the repository saw the step write withdrawn in the walk read in 4
of 4 step rounds and the placement write withdrawn in 4 of 4 placement rounds. Offsets 10 to 14
reached neither, and 23 to 29 only at some drawn waits. On the RTL of commit 09a5a60 every round
fails its delete bound, and copies of the changed engine with only the step's or only the
placement's withdrawal taken out each fail the rounds of their own case. Before this phase, the
alternating and relocation runs already took both branches by chance (16 and 7 hits).

``make formal``: the engine proof now holds the register alternation of a walk in the placement
state too, and holds that a walk which ends at its move limit takes its victim from register 1.
A walk that gives up can end in either register. Both proofs pass, and the five broken copies
fail.

``make model``: the pipeline model lets a walk give up its read, placement or step in any cycle,
through the failed walk's path. Its walks never reach the move limit, so these are the first of
its walks to fail. 4,101,732 states and no error (3,922,044 before); the engine model, which has
no grants, is unchanged (3,511,914 states, no error). The model does not hold a give-up to the
engine's 8 to 15 cycles, and with two descriptors no lookup overlaps a walk.

Results
=======

``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 3`` on commit
6715d13 (run walk-bench-2, beside a detailed route at 12 threads):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 161 s
   PASS  coverage     7 of 7 items passed, 174 s
   PASS  mutants      2 of 2 items passed, 591 s

Lines are at 98.3% and branches at 97.9%, and 28 of 30 and 18 of 20 mutants are caught. The same
run at commit a89f550, before the step and placement rounds (walk-bench-1, 6 threads), passed
the same five groups with the same survivors.

The four mutant survivors are those of RTL change 7. The bench figures are 25.1 cycles a learn in
workload, 19 in heavy_flow, 31.8 in alternating and 49.8 under the three rotating flows (59.3 with
RTL change 7 in signoff-11). The workload figure is the same, 162 inserts in 4,070 cycles, for the
engine of commit 09a5a60 and for this change in bench builds of this session, so it is not a
result of the change. Signoff-11's bench binary, run again, gives 189 inserts (21.5 cycles), and
builds of its sources made now give 162; the cause of that difference was not found.

Open after this change
======================

- The step and placement rounds rest on the walk's read being offered about 15 cycles after the
  new key. An engine change of a cycle or more in that path can move rounds out of the window,
  where they repeat the read case without a failure, and only a probe shows it.
- Three rotating flows in one group of each way still give 49.8 cycles a learn against 32. Keys
  with a bucket in those groups wait in the stash.
