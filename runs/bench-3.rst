=========================================================
bench-3: mutant survivors run, sweep check of a stash key
=========================================================

The RTL is that of commit c1c5c5a and is not changed here. Every copy below was made from it in a
scratch folder outside the repository, with exactly one change, and built as the sign-off bench
check builds the bench (its logged Verilator command line and cell and macro models, with the
copy's files in place of ``rtl/``). Each copy ran all twelve runs of ``design.json``.

Mutant survivors
================

``signoff run signoff/lifou_sg.toml --only bench,coverage,mutants -j 3`` on the bench of bench-2
caught 28 of 30 and 18 of 20 mutants, with four survivors. The class turn's reset value was run
in bench-2. The other three had been argued unobservable and never run. Each was now built as the
mutants check drew it and run against that bench, and again against the bench with the case of the
next section. Every run passed on each copy, both times.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 40

   * - Survivor in ``mutants.csv``
     - Change in the copy
     - Runs
     - What the copy changed in the runs
   * - 8, clock of ``u_window.g_limit[60].u_gate`` inverted
     - ``lsg_window.sv``: the gate of row 60 on ``~clk``
     - 12 of 12 pass
     - Row 60 loads at the falling edge, so a new LIMIT[60] reaches the policy one cycle early.
       This happened in 2 cycles of run ``resets``, at its one write of LIMIT[60] and at the
       first core reset after it.
   * - 15, ``state == STATE_COMMIT_DECIDE`` inverted in ``commit_park``
     - ``lsg_engine.sv`` line 532 with ``!=``
     - 12 of 12 pass
     - The copy parks a commit in its first read cycle, before its own summaries arrive, when the
       summaries of the previous read show both buckets full without the key and the stash has no
       free entry. This happened 498 times in ``relocation`` and twice in ``heavy_flow``.
   * - 105, ``access_state == ACCESS_IDLE`` inverted in the access copy load
     - ``lsg_window.sv`` line 155 with ``!=``
     - 12 of 12 pass
     - The copy loads the access copy in every state but idle while the synchronized request is
       up. In all 8,424 select cycles of the twelve runs it held the same data and write flag as
       the RTL.

The counts in the last column come from second copies with the same change and a count printed at
the end of simulation. They are not part of the bench, which does not reach inside the design.

None of the three can be seen at the ports, and no bench case was written for them:

- A LIMIT write lands in the core at a cycle set by the synchronizers of the window handshake,
  and the interface specification (Concurrent requests) leaves free the order of such a write and
  the descriptors in the pipeline when it lands. A limit taken one cycle early cannot be told from
  one taken on time. At a core reset the row takes 4096 half a cycle early, while the pipeline is
  already in reset and takes no descriptor.
- A parked entry stays pending and is claimed again in a later turn, as after any park of the RTL,
  so only the cycle in which its commit is written changes. The interface specification
  (Descriptor stream, Timing) leaves the time a stash copy takes to reach the table to the
  engine's load.
- The ring node changes its access copies only when it starts an access. It starts none within a
  ring cycle (5 ns) of its request falling, nor within 4 ring cycles of a ring reset, while the core
  sees the request fall within two core cycles (1.8 ns). The copy therefore loads only the data of
  the access being served or of the next one, which the RTL then loads too. The next one's data is
  loaded in run ``races``, during the drain of a cancelled pop, in 142 cycles in which the next
  access's request is already up. The RTL takes the same data in the idle state that follows.

Sweep check of a key with a stash entry
=======================================

Design review C1 found that no run reaches a sweep check whose key has a stash entry, and that a
copy of the RTL with the sweep's hit tied to 0 passed every run. Run ``refresh_aging`` now has
such a case ahead of its own hits. Six keys on row 100 of way 0 and row 100 of way 1 group 1 are
learned with the others and never hit. A bucket holds four, so at least two of them are in way 0,
at age 3 when the fourth pass reaches that row. About 40 visits earlier the six are moved to
another function while three flows hold the engine off group 1 of both ways. The moves cannot be
written while the flows run, so their stash entries stay until some 30 visits after the row, and
lookups of the six keys at that point must show the stash bit. A slot whose key has a stash entry
is protected (Lifou-SG specification, Sweep), so EXPIRE_COUNT must still read 0 after the flows
stop. The case draws its keys from generators of its own, so the rest of the run is as before (353
walks ended in the stash, before and after).

On the RTL::

    [refresh_aging] moves of six aged keys held in the stash over visits 60 to 130 of the fourth pass, 0 expiries

On a copy with ``sweep_hit`` tied to 0 in ``lsg_stash``, where only ``refresh_aging`` fails::

    ERROR 185526300 core cycle 208691: EXPIRE_COUNT 4 after the sweep passed aged bindings with stash entries

The coverage check shows the case reached. The branch ``if (sweep_hit) begin`` at line 1037 of
``rtl/lsg_engine.sv`` was listed in ``coverage/uncovered.txt`` before the change and is not listed
after it.

Victim half of the third bypass
===============================

The case in run ``races`` is left as it is, reached in 22 of 250 holds. The last victim of a failed
walk is taken at random by the engine after up to 16 moves and shows at no port until it lands. A
descriptor that could show it, a lookup or a move of a crowded key, either writes no stash entry,
so that the victim lands in its cycle before its verdict is out, or gives the key an entry of its
own, after which the victim is dropped and never passes the bypass. The move at the landing edge
therefore names the victim in about one hold in nine at best, whatever the bench sends before it,
and no cheap change to the case raises that.

Sign-off runs
=============

``signoff run signoff/lifou_sg.toml --only bench,coverage,mutants -j 3`` from the worktree, before
and after the ``refresh_aging`` case:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - Lines
     - 98.31%, 1,515 of 1,541
     - 98.44%, 1,517 of 1,541
   * - Branches
     - 97.68%, 547 of 560
     - 97.86%, 548 of 560
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Survivors
     - 8, 15, 104, 105
     - 8, 15, 104, 105
   * - Learn interval (workload, heavy flow, alternating)
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Simulation of the twelve runs, as the check reports it (the limit is 40 s)
     - 18.6 s
     - 15.4 s
   * - Check time (bench, coverage, mutants)
     - 175 s, 174 s, 610 s
     - 141 s, 143 s, 500 s

The simulation time follows the machine's load. The case adds 0.7 us of simulated time to run
``refresh_aging``, because it runs in cycles that the run spent idle before. No gate-level run was
made. The class turn's reset value stays a survivor for the reason given in bench-2.
