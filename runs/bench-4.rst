=============================================
bench-4: sweep check of the second aged slot
=============================================

A sweep visit checks the aged slots of its bucket one per cycle, and each check compares the key of
its own slot with the stash. A copy of RTL change 4 whose select for the next check still points at
the slot checked now compares the first slot's key again in the second check. That copy passed all
twelve runs, because in ``refresh_aging`` every aged key of the held bucket had a stash entry, so
every check hit whichever key it compared. The outcome changes only in a bucket with two slots at
age 3 of which exactly one has a key with a stash entry.

Case
====

Run ``refresh_aging`` now builds that bucket. The sign-off command allows at most twelve runs, so
the case is part of that run, next to the held bucket that it extends.

Two keys on row 101 of way 0 group 0 and row 101 of way 1 group 1 are learned before the sweep
starts and never hit. Which bucket a learn takes is left open by the specification when both have a
free slot, so eight keys on row 150 of way 0 group 1 and row 101 of way 1 group 1 first fill both
buckets of that pair. Both new keys then find only way 0 free. The eight are deleted once the two
are written, which leaves the two alone in their bucket. The first of the two is moved to function
37 along with the six held keys, about 40 visits before the fourth pass reaches row 100, while
three flows hold the engine off group 1 of both ways. Its move cannot be written either, so its stash entry stays over
the visit of row 101 and it is protected. The second key has no entry and must expire there.

After the flows stop, a lookup of the second key must find it absent (the reference model then
counts an expiry and the lookup learns the key again), and EXPIRE_COUNT must equal the expiries
that the model has counted. A wrong expiry of the moved key would not show in COUNT, because its
move then lands as an insert without the old function's decrement, so EXPIRE_COUNT is the check for
that half. COUNT of every function used is compared with the model at the following checkpoints.
The later checks of the run (the control binding's expiry, no expiry of a refreshed binding) were
written for one expiry in all and are now taken relative to the model's count.

The held moves must all be taken into the stash. Seven moves fill it, because one of the eight
entries is kept for a failed walk. In the first version of the case two of the seven were quota
drops, because the three flows' own learns were still in the stash when the flows started and were
held there too. The moved key then expired as well, and the check failed on the RTL itself:

.. code-block:: text

   ERROR 188315981 core cycle 211829: held key d9d9112faed was not moved
   ERROR 188315981 core cycle 211829: held key 3a31ca6b839 was not moved

The run now reads STATUS until no entry is in use before it starts the flows, and fails if a held
key is not moved.

Results
=======

``signoff run signoff/lifou_sg.toml --only bench -j 2`` from the worktree on the main RTL, and from
copies of the project outside the repository with only ``rtl/`` changed. Commit 8dbeff5 is RTL
change 4 with the registered row select, and cfd8b13 is its second part, in which the stash
compares the sweep key from the core's copies of the visited bucket's keys through a slot register.
Each wrong copy has one line changed in ``lsg_engine.sv`` (line 520 of 8dbeff5, line 543 of
cfd8b13), where the next slot for a sweep check is computed as ``sweep_expire & ~sweep_checked``
without clearing the slot checked now.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - RTL
     - Bench
     - ``refresh_aging``
   * - main (5100e79)
     - 16 of 16 items
     - 1 expiry during the hold, found by the lookup
   * - RTL change 4, 8dbeff5
     - 16 of 16 items
     - 1 expiry during the hold, found by the lookup
   * - RTL change 4, cfd8b13
     - 16 of 16 items
     - 1 expiry during the hold, found by the lookup
   * - 8dbeff5, wrong next slot
     - 15 of 16 items
     - fails, 0 expiries
   * - cfd8b13, wrong next slot
     - 15 of 16 items
     - fails, 0 expiries

On the RTL::

    [refresh_aging] moves of 7 aged keys held in the stash over visits 61 to 130 of the fourth pass, 1 expiries

On both wrong copies, where only ``refresh_aging`` fails::

    [refresh_aging] moves of 7 aged keys held in the stash over visits 61 to 130 of the fourth pass, 0 expiries
    ERROR 192491300 core cycle 216526: the aged binding beside a held key did not expire

The moved key took the lower slot here, as the wrong copies show by checking its key twice and left the
second key at age 3. With the slots the other way round, a wrong copy would expire the moved key as
well, and EXPIRE_COUNT would read 2 against 1 found by the model, which the same run also checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (main RTL)
     - Before
     - After
   * - Bench
     - 16 of 16 items
     - 16 of 16 items
   * - Learn interval (workload, heavy flow, alternating)
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Latency
     - 7 cycles
     - 7 cycles
   * - ``refresh_aging`` simulated time
     - 233 us
     - 240 us
   * - ``refresh_aging`` walks that ended in the stash
     - 353
     - 352
   * - Simulation of the twelve runs, as the check reports it (the limit is 40 s)
     - 11.9 s
     - 14.3 s
   * - Lines
     - 98.45%, 1,521 of 1,545
     - 98.45%, 1,521 of 1,545
   * - Branches
     - 97.86%, 548 of 560
     - 97.86%, 548 of 560
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Survivors
     - 8, 15, 104, 105
     - 8, 15, 104, 105

The simulation time follows the machine's load. The added learns, deletes and STATUS reads add
about 7 us to ``refresh_aging``. The crowd later in the run starts from a table that holds the
second key again, and one walk fewer ended in the stash.

Coverage and mutants (``--only coverage,mutants -j 2``) were run on the main RTL with this bench
and, from a copy of main, with the bench before it. Both give the same figures and the same list of
uncovered lines. The four survivors are those of bench-3, and no mutant of the draw falls in the
sweep check.

Not done
========

No gate-level run was made, and coverage and mutants were not run on either part of RTL change 4.
The case's slot order is the one the RTL chose, and the other order was not built. The copies of
RTL change 4 were run with the bench of this change and the rest of the main branch, not with that
branch's own records or pending list.
