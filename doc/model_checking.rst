=====================================
Lifou-SG protocol model checking
=====================================

The lookup pipeline reads the table, the stash, the relocation registers and the counts, and
writes the stash and the counts at S7, while the maintenance engine is the only
writer of the table. Two Murphi models check this ordering against the rules of the *Lifou-SG
specification*, sections Stash, relocation registers and hit select, and Maintenance engine.
They are checked with Rumur and run outside CI by ``make model``, which builds both verifiers in
``build/model`` (``MODEL_WORK``) with 4 threads and fails if either reports an error.

Both models check the same properties:

- A lookup of a present binding finds it, with the function and static flag of its latest
  write, and a lookup of an absent key finds nothing. Lookups that a host command or an expiry
  overtakes are excluded.
- No binding permitted since the last sweep visit of its bucket expires.
- No count passes its limit, and every count equals its function's dynamic bindings in the
  table and relocation registers, plus its pending dynamic stash entries, plus the queued
  decrements.
- A key is in at most one table slot, and the stash never overflows.
- No state is stuck. In the engine model the engine can also always drain its work (a Rumur
  ``liveness`` property).

Idle fields (free entries, empty stages, an idle engine) are undefined so that they do not
multiply the states.

Models
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Covers
   * - ``murphi/engine.m``
     - The engine's requests and the lookups as interleaved messages. A lookup reads the banks,
       compares the stash and the registers, and decides at S7. Between one lookup's S6 compare
       and its S7 decision the engine takes at most one step, and none between the compare of a
       descriptor and the decision of the one ahead, because both fall in one cycle. It has
       learn, move and static insert commits, relocation walks through both registers, failed
       walks into the reserved entry, refresh write-backs, sweep visits, host inserts and
       deletes, release after the lookups in flight, and the third bypass: an engine stash
       write or removal that lands as a descriptor of its key leaves S6 is taken by that
       descriptor as found or gone. A request in a state that does not expect it is an error.
   * - ``murphi/pipeline.m``
     - The pipeline cycle by cycle from S2 to S7, with two buckets per way, the engine's grant
       against the lookup's group and the two held buckets of each way, the engine's writes in
       S3 and S4, the stash, both relocation registers, the counts with their decrement queue,
       the refresh queue, release countdowns of 3 cycles, and the three bypasses of the
       specification. A relocation walk may give up the wait of its read, placement or step in
       any cycle, as a withdrawn access does, and then ends as a failed walk does.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 30 30

   * - Constant
     - ``engine.m``
     - ``pipeline.m``
   * - Keys, functions, limit
     - 3, 2, 2
     - 3, 2, 1
   * - Table
     - 1 bucket of 1 slot per way
     - 2 buckets of 1 slot per way
   * - Stash entries (one reserved)
     - 3
     - 3
   * - Moves in a walk
     - 2
     - 2
   * - Age at expiry
     - 2
     - 1
   * - Descriptors, host commands
     - 4, 1
     - 2, 1

Three keys in two slots are the fewest that force a relocation walk and a failed walk, and two
functions with a limit of 1 are the fewest that make a move and a quota drop. The engine model
uses a limit of 2, because with a limit of 1 no failed walk can hold a victim whose key has a
stash entry, and a model that never drops such a victim passed too. An age of 1 at
expiry is too short for the engine model, in which a stash permit can be followed by two visits
of its bucket, so that model uses 2.

What the models leave out
=========================

- Both models bound a run to the descriptors and host commands in the table above, so they do
  not reach every table and stash state that a longer run reaches. Larger runs did not finish in
  five minutes. The pipeline model with 3 descriptors explored 8.9 million states without an
  error in 290 s on 4 threads and was stopped, and the engine model with 5 descriptors and 2
  host commands was stopped the same way.
- With 2 descriptors the pipeline model cannot fill both buckets of a key and then race a third
  descriptor with the walk, so walks and failed walks are checked against lookups only in the
  engine model. Its walks never reach the move limit, so they fail only by giving up a wait, and
  the give-up is not held to the 64 to 71 cycles of a walk's withdrawal.
- Slots per bucket are 1, not 4, and walks stop after 2 moves, not 16.
- The engine model has no grant, held buckets, S3 and S4 write stages or count bypass. Its
  release rule counts lookups in flight instead of cycles.
- Both models have the third bypass. In the pipeline model S7 takes the engine's stash writes
  and removals through it instead of delaying them, and both models keep one entry per key.
- Both models take walk victims whether or not their key has a stash entry, as the design does.
  With 2 descriptors the pipeline model probably cannot reach a victim that has one, so that case
  is model-checked in the engine model only.
- Bench run ``races`` also lands deletes and failed-walk victim writes as a descriptor of their key
  leaves S6. The victim case is reached by chance, about one round in ten of its 250, so a change
  of the engine's timing or of the seed can lose it.
- The pipeline model leaves out the drain property, because Rumur proves it in one thread
  after the search, and at this size that took longer than five minutes.
- Neither model has the event queue, the window, resets or the table clear.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 14 36

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``engine.m``
     - 3,511,914
     - 17,034,986
     - 130 s (3 threads)
     - No error, liveness proved
   * - ``engine.m`` with victims never dropped
     - 228,412
     - 687,173
     - 2 s
     - One stash entry per key fails: a key taken while it had a move entry is written as a
       second, victim entry
   * - ``pipeline.m``
     - 4,101,732
     - 11,068,394
     - 131 s (3 threads)
     - No error

The figures of both models are those of the run of ``make model MODEL_THREADS=3`` at the commit
that lets a pipeline walk give up its wait. It generates each verifier with ``rumur --threads 3``
and compiles it with ``cc -std=c11 -O2 -mcx16 ... -lpthread``, which takes about a minute more.
The row of victims never dropped is from the earlier run at the commit that brought the third
bypass into the models.

Findings
========

A failed walk can put a stale victim into the stash. The engine model with the failed-walk rule
as written (``VICTIM_YIELDS`` false) gives this trace after 118 million states:

#. A descriptor learns key 1 for function 1, and host static inserts of keys 0 and 2 follow.
   The engine commits all three. Key 2's commit finds both slots full and starts a walk, with
   key 0 in register 0.
#. The walk writes key 0 over key 1 and takes key 1 (function 1) into register 1.
#. A descriptor of key 1 with function 0 finds the register copy at S6, and S7 writes a move to
   function 0 into the stash.
#. The walk reaches its move limit, and key 1's old binding goes into the reserved entry as a
   pending victim, newer than the move entry.
#. The next lookup of key 1 selects the newer entry and finds function 1, an old copy.

The models take no victim whose key has a stash entry, but a lookup can give the binding an
entry while it waits in a register. The models therefore drop the victim of a failed walk when
its key has a stash entry by then, and return its unit when it is dynamic. The stash entry is the
newer state, and its commit finds the key absent and inserts it. ``lsg_stash`` and ``lsg_engine``
already do this (victim dropped, decrement in the walk-fail state). The design's walk takes its
victims without a stash compare, so the key can also have its entry before the victim is taken,
and a walk that fails drops such a victim by the same rule.

Three counterexamples of the first runs were faults of the models, not of the design: the engine
model let the engine step between the S6 compare of one descriptor and the S7 decision of the
one ahead, an age of 1 at expiry in the engine model expired a binding that a stash permit had
left unrefreshed, and the pipeline model wrote a zero entry number into a key variable.

The models also had to decide these points, which the specification does not state:

- A host static insert that replaces an existing entry waits while a descriptor at S6 or S7 has
  found that entry, because S7 would otherwise replace the static entry with a learn or move.
  The specification settles this differently. The engine's stash write waits only for a cycle in
  which S7 writes no entry, and the third bypass gives it to a descriptor leaving S6, which is
  then judged against the static copy.
- A delete also clears a written stash entry and a relocation register that hold the key, or
  waits for their release, because a lookup would otherwise find the deleted binding there.
- A stash entry that a descriptor found at S6 and that is released at the same edge is taken
  again in place at S7, and the engine does not give that entry to another key in that cycle.
