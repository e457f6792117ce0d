===================================
bench-1: first runs of the bench
===================================

Verilator did not finish building the bench. With ``--debugi 3`` it stayed in the width pass for
over 15 minutes after the bench module, with no output. Builds of scratch copies with parts of the
bench removed showed the cause: every task call is inlined, and the window access, which calls
the ring frame tasks several times, was itself called from every register read and write, every
host command and every checkpoint. Builds of the copies took 34 s to lint with the window access
as written and 6 s with its ring calls removed.

Window accesses, host commands and checkpoints now each run in one process that the calling tasks
start and wait for, so each body is inlined once. The bench lints in 6.6 s and builds in about
2 minutes.

Results at commit d31e409 (``signoff run signoff/lifou_sg.toml --only lock,design,bench``, 100 s):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First error
   * - workload, heavy_flow, alternating
     - fail
     - watchdog at 400 us, the 3,250-binding preload never completes
   * - resets, migration, host, model_cases
     - pass
     -
   * - relocation
     - fail
     - nine keys on eight slots gave no relocation failure
   * - expiry_count
     - fail
     - lookup of a key that the bench holds absent
   * - refresh_aging
     - fail
     - engine never went idle (STATUS 0x200), INSERT_COUNT 0 against 16
   * - races
     - fail
     - STATUS shows 0 stash entries for two keys
   * - policy
     - fail
     - a learned key is not found afterwards

The failures share one symptom, the maintenance engine completing no learn insert into the
table. The same eight runs failed at commit 6059db2 with 16 stash entries.

Cause and fix
=============

A trace of the engine's state, requests and stash entries in the refresh_aging run showed the
engine in the decide state for thousands of cycles with both buckets full, one relocation
register loaded and the first write already done::

    st=2 rv=00 rw=01 fd=1 own=1 comm=00000001 rel=01 empty=00000000 found=0

The branch that starts a relocation walk issued the write of the entry over its victim and the
read of the victim's other bucket, but left the state at decide. The write-done pulse was then
never seen, the walk never went on, and because a relocation register stayed loaded no later walk
could start either. The branch now moves to the write state (commit f80effe), after which nine
runs passed.

The other three were bench faults, found by reading each failure against the interface
specification (commit e650fbd). expiry_count and refresh_aging took a sweep pass as 1,024 visit
intervals, where the specification gives that only as the least; a visit takes about 22 cycles
while learns are served, so no binding could reach age 3 and refresh_aging passed without
checking anything. Both now wait for passes that complete, and refresh_aging keeps one binding
unrefreshed that must expire alone. races and policy sent a repeated key in their rotation
traffic that hit a held bucket and gave both ways to the engine, which then committed entries
that the runs expected to stay in the stash.

Results at commit e650fbd with the RTL of 96e4811 (``signoff run signoff/lifou_sg.toml --only
lock,design,bench``): all 12 runs pass, 73 s for the check and about 19 s of simulation.
Figures: learn interval 23.9 cycles at 80% load (workload), 19.6 with one heavy flow, 31.8 with
two alternating flows, latency 7 cycles.

Mutants
=======

``signoff run signoff/lifou_sg.toml --only mutants -j 8`` at commit 96e4811 (401 s) caught 25 of
30 mutants drawn over all modules, one short of the 26 needed. The policy run then gained checks
of learns of one function in consecutive cycles against COUNT, of a learn followed by a move of
its key with the first function at its limit, and of eight refresh requests that must all merge
into the refresh queue without loss.

With the RTL and bench of the next commit (``--only lock,design,bench,mutants``, 352 s for the
mutants) the check passes: 27 of 30 over all modules and 16 of 20 in control logic. The
survivors, and why no short run reaches them:

- The clock gate of one limit register with its clock inverted loads the same data half a cycle
  early. That changes only which descriptor in flight sees a new limit, an order the interface
  leaves free.
- The decide-state term of the commit park condition inverted only parks or gives up a commit a
  cycle apart, and needs a full stash against two full buckets.
- Bit 0 of the decrement queue's write pointer stuck at 0 needs two decrements queued behind a
  third in one cycle. No run yet makes that case; it is to get a test.
- The kind bit of the walk's side write only matters while a side write is pending, which a
  placed walk never has.
- The removal term of the side-write copy drops a bypass that the specification did not require
  at the time. The specification now requires it (commit 8aece42), and no run yet checks a
  removal at that edge, so this survivor is a gap in the bench.
- The reset value of the engine's class turn only changes which class goes first after a reset.
- The window's idle compare on the access data load never changes the data at the two clock
  rates, because the ring holds its write data a ring cycle after the request falls.

Coverage and later tests
========================

``signoff run signoff/lifou_sg.toml --only coverage`` on the bench of the mutant runs above gave
96.5% of lines and 95.2% of branches, over the 90% bars. The bench then gained a full-stash case
in the relocation run, moves to a function that shares no bit with the first (the earlier case
merged both into one function, so a design that never drops a moved victim also passed it), a
decrement queue filled by S7 and engine returns in one cycle, window operations 0 and 3, busy
commands, ring resets at each ring cycle of a window write and core resets overlapping ring
resets. Each new check was seen to fail on a local copy of the RTL with the fault it targets:
the queue pointer bit stuck gave ``COUNT[0] 8187, expected 2``, and the victim never dropped gave
verdict ``5d`` where a permit was expected.

With the RTL of commit 2a6269f and four exclusions for code that no input reaches (the reasons
are in ``signoff/lifou_sg.toml``): lines 98.3%, branches 97.7%, mutants 28 of 30 and 17 of 20,
12 runs in 28.6 s. The survivors are the limit gate's inverted clock, the park condition's
decide-state term, the side-write bypass removal, the class turn's reset value and the window's
idle compare, for the reasons above. A full stash now parks commits 332 times in the relocation
run, and the park mutant still passes it, because the free count cannot fall from one to zero
during a commit.

Two points of the specification were found not to match the RTL and are open:

- The specification names two bypasses and says that a side write landing as a descriptor leaves
  S6 is seen by neither. The RTL has a third (``aux_copy`` and ``aux_removed`` in ``lsg_core``)
  that closes the race, so no commit ever discards an entry and the discard rows of the commits
  table are unreachable.
- Rule 4 of the engine says that it never takes as a victim a binding with a stash entry. The
  walk picks its victim slot at random, and no such check was found in ``lsg_engine``; only the
  rule for failed walks covers the case.

The discards at commit are unreached because no sequence reaches them, as the specification
now says (commit 8aece42); they are not yet excluded. Still unreached, and not excluded because
they are reachable: timeouts of
refresh and sweep requests and of a non-walking commit's write, a walk waiting for a relocation
register to clear, sweep protection of a slot whose key has a stash entry, an engine decrement
into a non-empty queue, a ring reset in the window's decode state, and a pop ending in the cycle
its request falls.
