=====================================
RTL change 4: registered row select
=====================================

The engine's one-hot select of the maintenance row became a register loaded a cycle ahead. The
change removes the state decode from the worst setup path of sign-off signoff-3 and of the global
route of r10. No cycle of any engine operation changes, so the block is the same at its ports.

Cause
=====

signoff-3 (run r9, slow corner, extracted parasitics) ends its worst path at the sweep's expiry
bits, 140.9 ps late (runs/signoff-3-paths.txt). The global route of r10 has the same endpoint as
its worst, at -96.3 ps.

.. code-block:: text

   Startpoint: u_core.u_engine.state[1]$_SDFFE_PN0P_
   Endpoint: u_core.u_engine.sweep_expire[0]$_SDFFE_PN0P_
        2    1.2879    0.0258    0.0498    0.4782 v u_core.u_engine.state[1]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_SL)
       10   13.7534    0.0324    0.0331    0.7633 ^ _55730_/Y (BUFx6f_ASAP7_75t_SL)
        1    0.9500    0.0244    0.0240    0.8243 v _56285_/Y (OAI22x1_ASAP7_75t_SL)
       10   19.8952    0.0346    0.0265    0.9999 v _56289_/Y (BUFx6f_ASAP7_75t_SL)
        1    0.6041    0.0150    0.0664    1.0663 v _81243_/Y (XNOR2x2_ASAP7_75t_R)
        1    0.6293    0.0109    0.0211    1.3847 ^ u_core.u_engine.sweep_expire[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_SL)
                                       -0.1409   slack (VIOLATED)

In r9's routed netlist the buffer ``_56289_`` drives ``u_core.selected_row[23]``, and the XNOR is
a bit of the stash's compare against the sweep key. The path is therefore the sweep check: the
engine decodes ``state == STATE_SWEEP_CHECK`` and the slot still to check into ``row_select``
(285 ps from the state register to the select's buffers), the core muxes that tile's
maintenance row across the block (``selected_row``), the stash compares its key with all eight
entries (``sweep_hit``), and a hit clears the slot's bit of ``sweep_expire``. The expiry decision
of the sweep read (``sweep_expire <= sweep_valid & ~sweep_static & sweep_old ...``) is not on it.

Change
======

``row_select`` in ``lsg_engine`` is an 8-bit register with the core reset. At each edge it is
loaded for the state that can follow the current one:

.. list-table::
   :header-rows: 1

   * - Current state
     - Select loaded
     - Used in the next cycle by
   * - Sweep read
     - way of the visit, lowest slot of the expiry bits that the read is about to set
     - the first sweep check
   * - Sweep check
     - way of the visit, lowest slot still to check after the one checked now
     - the next sweep check
   * - Commit read, commit decision
     - way from LFSR bit 0, slot from LFSR bits 2 to 1 (bits 1 and 3 to 2 after the shift)
     - the commit decision
   * - Any other
     - walk's way after this cycle's walk step, slot from LFSR bits 2 to 1
     - the walk read

In the commit decision, the walk read and the sweep check the register therefore holds exactly what
the old decode gave. The request fields still use the combinational ``victim_way`` and
``victim_slot``, which end at registers. The change adds 8 flops (11,940 after synthesis against
11,932 for t10). The specification's section Maintenance engine describes the register.

Proof
=====

Select register
---------------

The new ``lsg_engine`` was put in a wrapper that holds the core's 8-way row and index mux and the
stash's sweep compare over eight entry keys and occupied bits, with every input free in every cycle
and the core reset asserted in the first. The wrapper also decodes the select as the previous RTL
did, from the state, the victim way and slot and the sweep's check slot, and asserts that the
register equals it whenever the state is the commit decision, the walk read or the sweep check. The
clock gates are taken as open, because no register that the select depends on is gated. SymbiYosys
(slang front end, Yices) proves the assertion by k-induction at depth 2 in 2 seconds, so it holds in
every reachable state. Each of the three broken copies of the lockstep table below fails it in
bounded model checking from reset, at step 6 (LFSR bit 1, and the next slot without the current one)
or step 7 (walk's way without the step).

Outside the three states the select reaches nothing that is stored or leaves the engine, with
``scan_en`` low. The relocation registers load only at a walk start or step, the victim's index is
taken only in the branches of those two, and ``sweep_hit`` acts only in the sweep check. With the
assertion the two RTLs therefore give the same engine outputs in every cycle after a reset. In
shift mode the clock gates are open and the relocation registers load whatever row is selected,
so the two differ there. Those values are never read, because a core reset must separate a shift
from traffic, it clears ``relocation_valid``, and each register is loaded in the cycle that sets
its valid bit.

A full equivalence of the two engines in the wrapper was also tried, and none of the attempts
finished. Yosys ``equiv_induct -seq 4`` over the 3,192 signals that ``equiv_make`` matched by name
(the select, the selected row and index, the sweep key and hit and ``victim_index`` left out) had
1,441 proven after ``equiv_simple`` and was stopped after 50 minutes in its first induction step.
ABC's ``dprove`` on the sequential miter from a zero start left the miter undecided, and ``pdr``
on its reduced miter reached frame 6 in 1,100 s with no counterexample and stopped at its time
limit. A second Yosys run against a copy of the new engine that takes the old decode in the three
states (equal to the new engine by the proof above) was stopped after 20 minutes in
``equiv_simple``. With ``scan_en`` free, an earlier induction run failed on the relocation
registers, as described above.

Lockstep simulation
-------------------

The old and the new engine, each in that wrapper, ran side by side in Verilator from one random
input stream (reset pulsed about once in 20,000 cycles, ``SWEEP_INTERVAL`` 1 to 3, grants, read
completions, summaries and entry keys drawn at random, with bucket-full summaries and entry keys
equal to a maintenance row's key made frequent). Every engine output was compared in every cycle,
and so was the select in the three states that read it.

.. list-table::
   :header-rows: 1

   * - Engine
     - Cycles
     - Output differences
     - Select differences
   * - New RTL, seeds 1 to 4
     - 4 x 1,000,000
     - 0
     - 0
   * - Victim way loaded from LFSR bit 1 (the current bit)
     - 1,000,000
     - 505,543
     - 11,094
   * - Sweep check's next slot without the slot checked now
     - 1,000,000
     - 668
     - 30
   * - Walk's way without this cycle's walk step
     - 1,000,000 per seed, seeds 1 to 4
     - 0
     - 363, 356, 353, 354

Each seed reached the commit decision in about 22,000 cycles, the walk read in about 1,700 and
the sweep check in about 55,000. The third variant differs only in the cycle after a walk step.
With this environment no output showed it in four seeds, and with an earlier one, without the
entry keys drawn from the rows, 465 output differences came up in seed 1. The select comparison
catches every variant in every seed.

Bench, coverage and mutants
===========================

``signoff run signoff/lifou_sg.toml --only bench,coverage,mutants -j 2`` on commit d6c9be1, and
the reference model's 50 tests (``python3 -m unittest discover -s model``), which pass:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 151 s
   PASS  coverage     7 of 7 items passed, 159 s
   PASS  mutants      2 of 2 items passed, 631 s
   figures: bench_learn_interval_cycles=21.9 bench_latency_cycles=7 bench_cycles=59397
            bench_heavy_flow_learn_interval_cycles=19.6 bench_alternating_learn_interval_cycles=31.8

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL change 3 (closure-3)
     - RTL change 4
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Latency
     - 7 cycles
     - 7 cycles
   * - Learn interval: workload, heavy flow, alternating
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Bench cycles (workload)
     - 59,397
     - 59,397
   * - Mutants caught: all, control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Coverage: lines, branches
     - 98.3%, 97.7%
     - 98.5%, 97.9%

``--only lock,design`` on the same commit passes the design check (14 of 14 items). The lock
check has nothing to compare in this build folder and was not applicable.

The four survivors are those of closure-3 (a clock gate's clock pin inverted in the window, the
commit-decide term of ``commit_park``, a reset constant of ``class_turn``, the idle test of
``access_data``), already built and run in runs/bench-3.rst. No mutant of the draw fell in the
new select logic.

Two of the lockstep variants were also run through the bench (``--only bench -j 1``, each on a
copy of the commit with that one line changed):

.. list-table::
   :header-rows: 1

   * - Variant
     - Bench
   * - Victim way loaded from LFSR bit 1
     - fails 6 of 12 runs (``workload``, ``heavy_flow``, ``relocation``, ``expiry_count``,
       ``refresh_aging``, ``races``): a hit verdict missing for a bound key, and a count above its
       bindings
   * - Sweep check's next slot without the slot checked now
     - passes 12 of 12

The second variant compares the first candidate slot's key again in the second check of a visit.
It changes the outcome only in a bucket with two slots at age 3 of which exactly one has a key with
a stash entry. The bench never builds that bucket: in ``refresh_aging`` every aged key of the
held bucket has a stash entry, so every check hits whichever key it compares. The bench needs a
dynamic binding at age 3 with no stash entry in that bucket beside the held ones, with
EXPIRE_COUNT checked after the visit. The lockstep comparison above catches the variant.

Trial placement
===============

``make place NUM_CORES=1`` on commit d6c9be1 in a build folder of its own (t11), with the
project's Makefile and ORFS as for every run. Synthesis gives 57,756 cells and 11,940 flops.
Placement, on the placement estimate with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - t10 (RTL change 3)
     - t11 (RTL change 4)
   * - Setup WNS at SS
     - -54.9 ps
     - -33.7 ps
   * - Setup TNS
     - -7.9 ns
     - -1.7 ns
   * - Hold (ideal clocks)
     - -10.4 ps
     - -10.6 ps
   * - Worst endpoint
     - ``u_core.engine_first_s2[1]``
     - ``u_core.held_tag[0][22]``, from the S0 descriptor register
   * - State register to ``sweep_expire``
     - not reported
     - +298.5 ps

The floorplan check of CI (``make check-floorplan``) passes on the placed database: utilization
0.563, and 11,940 scan flops on sixteen chains of 735 or 736 flops and one of 179.

The worst path of signoff-3, from the state register, now has 298.5 ps to spare. The sweep's
expiry bits are still among the 145 failing endpoints, at rank 94 with -6.4 ps, on a path that
starts at tile 0's maintenance row register:

.. code-block:: text

   Startpoint: u_core.g_tile[0].u_tile.maintenance_row[45]$_DFF_P_
   Endpoint: u_core.u_engine.sweep_expire[3]$_SDFFE_PN0P_
        2   69.7   69.7 ^ u_core.g_tile[0].u_tile.maintenance_row[45]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2   32.6  321.8 ^ wire11517/Y (BUFx2_ASAP7_75t_L)
        1   61.9  551.0 v _82727_/Y (XNOR2x2_ASAP7_75t_R)
        1   19.8  848.3 v _92882_/Y (BUFx2_ASAP7_75t_SL)
                  -6.4   slack (VIOLATED)

About 250 ps of it is wire from the west end of the block to the mux, ahead of the same compare
and expiry logic. A register for the sweep key at the stash, loaded a cycle ahead from the visited
bucket's rows, would take that wire off the compare without changing a cycle, because a tile's
maintenance row is loaded a cycle before its summaries and holds through the visit. It was not
made here. From the new select register the worst path (into the relocation registers) has
52.5 ps to spare. The engine's ``request_row`` bits fail by up to 22.0 ps from the state
register through the stash read port and the hash, a path that the change did not touch.

Not done
========

- No clock tree, route or sign-off of the changed RTL. The trial stopped at placement, and its
  figures are placement estimates with ideal clocks.
- The proof covers ``lsg_engine`` in a wrapper with free inputs, not the whole ``lsg_core``. The
  select is proved equal to the old decode where it is read, and that nothing else reads it rests
  on the reading above and the lockstep runs, since no full equivalence of the engines finished.
  No lockstep of the whole block against the previous RTL was run.
- The Murphi models were not run again, because no cycle of the engine's protocol changed. The
  CI flow script (``make test-flow``) was not run.
- The bench does not catch a wrong next slot of the sweep check (second bench variant above). A
  bucket with one aged key protected by a stash entry and one not, with EXPIRE_COUNT checked, is
  still to be added to the bench.
- The sweep's expiry bits still miss by 6.4 ps at placement, from the far tile's maintenance row.
  The sweep key register described under Trial placement was not made.
- No proof from power-up or after a scan shift. After reset the select is cleared and first read
  no earlier than the commit decision or the sweep check, both at least two edges later.

Sweep key copies
================

Cause
-----

signoff-4 (r10) and t11 still failed at ``sweep_expire`` (-123.6 ps routed, -6.4 ps at t11), from
a far tile's ``maintenance_row`` through the row mux into the stash's sweep compare. About 250 ps
of that path is wire from the west end to the mux.

Change
------

The core holds the four keys of the visited way (``sweep_slot_key``, 176 flops behind one clock
gate), loaded at the edge on which the sweep read sets its expiry bits. The stash compares each
copy with its entries, and the engine's one-hot ``sweep_slot`` register (4 flops, loaded a cycle
ahead) picks the result. The row select now serves the victims only. A first version (cfd8b13,
trial t12) muxed one key from the copies ahead of the compare, and ``sweep_expire`` failed by
36.2 ps from ``sweep_slot`` through the key mux, so the compare was moved ahead of the select. A
single key register loaded a cycle ahead was not made, because its select is the next check slot,
which reaches the slot register with only about 100 ps to spare. Maintenance rows load only on an
engine read, and no read is issued from the start of a visit to its end, so no learn, walk or
refresh write can change a row during a visit.

Proof and lockstep
------------------

SymbiYosys (k-induction, depth 6, 3 s) proved on cfd8b13 in a wrapper with the core's grant and
read pipeline and the tiles' maintenance rows that in every sweep check the selected copy equals
the key that the previous RTL compared. Its helper properties (each copy equals its row, and
``sweep_slot`` is the check slot) cover the final version, whose hit is the previous hit by
construction. The run of the final version itself was stopped at its 900 s limit under machine
load and is not counted. Three broken copies fail the main assertion in bounded model checking:
next slot without the current one (step 11), copies loaded at the sweep start (step 10), copies
from the other way (step 10). The engine's clock gates are modeled as open.

Whole-core lockstep of 8dbeff5 against cfd8b13 in Verilator: seed 1, 2,000,000 cycles, no output
difference, 808 sweep checks (6 with a stash hit), no key difference. Seeds 2 to 8, the broken
copies and the final version were not run to the end.

Bench and trial
---------------

``--only bench,coverage,mutants -j 2`` on cfd8b13 passes (bench 16 of 16, coverage 7 of 7,
mutants 2 of 2 with the four known survivors), learn intervals 21.9, 19.6 and 31.8 cycles. On the
final version only ``--only bench -j 1`` was run: 16 of 16, same intervals. The alternating
interval of 31.8 cycles is under the 32-cycle limit by 0.2 cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - t11
     - t12 (cfd8b13)
     - t13 (final)
   * - Setup WNS at SS
     - -33.7 ps
     - -50.4 ps
     - -42.5 ps
   * - Setup TNS
     - -1.7 ns
     - -6.8 ns
     - -4.9 ns
   * - ``sweep_expire``
     - -6.4 ps
     - -36.2 ps
     - +102.0 ps
   * - Cells
     - 75,715
     - 77,090
     - 78,911

t13's worst endpoint is ``g_tile[3].maintenance_index[4]`` from its bank (-42.5 ps), then
``sweep_timer`` (-33.1 ps) and ``request_row`` (-41.7 ps), paths this change did not touch.

Not done
--------

Coverage and mutants on the final version, its induction run, lockstep seeds beyond the first,
the CI floorplan check on t12 and t13, clock tree, route and sign-off.
