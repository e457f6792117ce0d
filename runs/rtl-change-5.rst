===============================================
RTL change 5: sweep timer and S3 write cancel
===============================================

Two paths that the RTL set up were the worst at the slow corner after r11. In A0 (signoff-5) the
sweep timer's 32-bit add-and-compare ran into the owed flag, and in B0 (signoff-b0-2) the cancel of
an overtaken first write ran from the engine's state register across the block into tile 7's
write-data clock gate. The timer is now a down-count whose last edge is flagged a cycle ahead,
and the cancel is applied in S3 from a core register. The second change leaves every port and
macro pin as it was. The first changes one case that the specification did not cover, a new
SWEEP_INTERVAL written while the sweep counts, which now restarts the count.

Sweep timer
===========

Cause
-----

signoff-5 (r11, SS, extracted parasitics) ends its worst path at ``sweep_owed``, 99.6 ps late
(runs/signoff-5-paths.txt). About 800 ps of it is the increment of ``sweep_timer`` and the compare
``sweep_timer + 1 >= sweep_interval``, fourteen levels of OR gates and then a chain of AO221 cells.

.. code-block:: text

   Startpoint: u_core.u_engine.sweep_timer[1]$_SDFF_PP0_
   Endpoint: u_core.u_engine.sweep_owed$_SDFFE_PP0P_
        2    2.1871    0.0332    0.0555    0.4413 v u_core.u_engine.sweep_timer[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
        1    1.2559    0.0218    0.0366    0.5040 v _085075_/Y (OR4x1_ASAP7_75t_SL)
        3    2.8869    0.0198    0.0288    0.8961 v _085087_/Y (OR2x2_ASAP7_75t_SL)
        2    1.3792    0.0220    0.0326    0.9585 v _085129_/Y (AO221x1_ASAP7_75t_SL)
        1    0.5625    0.0104    0.0208    1.2386 v _098336_/Y (AND4x1_ASAP7_75t_SL)
                                       -0.0996   slack (VIOLATED)

Change
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Before (f41119c)
     - After (b48b6a1)
   * - Count
     - ``sweep_timer`` counts up from 0 and is cleared when ``sweep_timer + 1 >= sweep_interval``
     - ``sweep_remaining`` counts the edges left down to 1 and reloads ``sweep_interval`` at the
       owed edge
   * - Owed edge
     - the add-and-compare, in the cycle that loads ``sweep_owed``
     - ``sweep_due``, registered a cycle ahead as ``sweep_count == 2``, or in the cycle after a
       restart ``sweep_interval == 1``
   * - New value
     - the running count is compared with it at once, so a cut below the cycles already counted
       owes a visit at the next edge
     - the window's ``sweep_restart`` (one flop, registered with the value when a write changes
       it) starts the count again from the new value
   * - Interval 0
     - count held at 0, nothing owed
     - count and ``sweep_due`` held at 0, nothing owed
   * - Flops
     - 32 (timer)
     - 34 (count, due flag, restart flag)

With an interval *N*, a visit is owed at edges *N*, 2\ *N*, 3\ *N* and so on after the edge that
wrote the value. In the cycle after that edge ``sweep_restart`` is 1, ``sweep_count`` takes the
interval, and the edge owes a visit only if *N* is 1. At every later edge the count falls by one,
``sweep_due`` is loaded with ``sweep_count == 2``, and the edge at which ``sweep_due`` is 1 owes a
visit, reloads *N* and loads ``sweep_due`` with *N* == 1. At interval 1 a visit is therefore owed
at every edge. ``sweep_owed`` is loaded by ``sweep_tick`` alone, a mux of two registers and the
compare of the interval with 1. The owed flag, the clear at the end of a visit and the clear while
the engine is inactive are unchanged.

For a constant interval, for a start from 0 and for a write of the value already held, the owed
edges are those of the previous RTL. A new nonzero value written over another nonzero value
differs. The previous RTL compared the count so far with the new value, so a raise lengthened the
running interval and a cut at or below the cycles already counted owed a visit at once. The new
RTL starts a fresh interval at the write in both cases. The *Lifou-SG specification* (section
Sweep) and the *Lifou-SG interface specification* (section Aging and the SWEEP_INTERVAL register)
now state the restart, that an owed visit is a single flag, and that the pass continues across a
stop. Neither said how a new value acts before.

Proof
-----

SymbiYosys (Yices, k-induction, depth 4) proved two properties in about 2 seconds, on a wrapper
with the window's interval register and restart flag, the previous timer and the new one, with
free writes, free ``active`` and free visit ends. The new owed edge equals a plain reference that
counts from the last owed edge, or from 0 after a value change, and owes when the count plus one
reaches the interval. While every write is 0, a write over 0 or a write of the value held, the
previous and the new owed edges and ``sweep_owed`` are equal.

A copy whose ``sweep_due`` is not set after an owed edge at interval 1 fails the first property in
bounded model checking within 12 steps. The wrapper holds copies of the two timers' lines, not the
engine itself, and the engine's clock gates are not involved, since the timer has none.

Bench
-----

Run ``expiry_count`` now ends with a core reset and a timing case for the sweep, because the
sign-off command allows at most twelve runs. FLAP_THRESHOLD is 1 and one binding in bucket row 0 of
both ways has a move count of 1, so a mismatched descriptor of its key is flap-locked until a visit
of its bucket lowers the count, and the first mismatch after the visit's write is a move, which
sets the count to 1 again. Mismatches sent every cycle around the expected visit time the visit to
the cycle. Each SWEEP_INTERVAL write is one ring frame started at a ring edge, with its data
staged in the node beforehand, and the delay from its start to the move is measured at the first
start (44 cycles) and expected again within 3 cycles after every later write.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Expected
   * - one pass at interval 100
     - exactly 1,024 x 100 cycles between two moves
   * - 100 raised to 150, 57 cycles into an interval
     - next move 1,024 x 150 cycles after the write
   * - 150 cut to 32, 56 cycles into an interval
     - next move 1,024 x 32 cycles after the write
   * - 32 raised to 100, after one more owed visit at 32
     - next move 1,023 x 100 cycles after the write
   * - 100 written again halfway through an interval
     - exactly 1,024 x 100 cycles between two moves
   * - 0 written, then 100
     - no move while stopped, next move 1,024 x 100 cycles after the second write
   * - interval 1, then 2
     - two passes at 1 of equal length, at least 1,024 cycles and not longer than a pass at 2

On b48b6a1 every visit came within one cycle of its expected edge, and the same on 7fdd18e and
b0823de. Passes at interval 1 took 11,278 cycles each and a pass at interval 2 took 12,300. Each
check was seen to fail on a broken copy (each copy built on its own, run ``expiry_count``, seed 1,
none committed):

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Copy
     - Result
   * - count reloaded with the interval plus 1
     - start delay 556 cycles, pass at interval 100 not seen, later checks fail
   * - window restarts the count only for a write over 0
     - raise, cut, second raise and rewrite each seen 30 cycles early at the window start
   * - a write of 0 owes a visit
     - restart after the stop seen 27 cycles early
   * - ``sweep_due`` not set after an owed edge at interval 1 (sweep case alone, since the
       run's own expiry case stops the run first)
     - no visit within 32 cycles a visit at interval 1
   * - previous RTL (f41119c)
     - raise, cut and second raise fail, and the pass, rewrite, stop and intervals 1 and 2 pass

Write cancel
============

Cause
-----

signoff-b0-2 (b0-r11) ends its worst setup path at tile 7's write-data clock gate, 90.8 ps late
(runs/signoff-b0-2-paths.txt). The enable was ``clear_active | write_enable``, and
``write_enable`` held ``~engine_cancel``, the core's ``engine_first_s2 & ~owned``. ``owned`` is
the stash's committing entries ANDed with the engine's ``read_entry``, which muxes on the state
register. The same path reaches every tile, and in the report's slack table the bank enable and
write registers follow it.

.. code-block:: text

   Startpoint: u_core.u_engine.state[4]$_SDFFE_PN0P_
   Endpoint: u_core.g_tile[7].u_tile.u_data_gate.u_cell
        2    1.2231    0.0167    0.0450    0.3584 ^ u_core.u_engine.state[4]$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
        2    7.4726    0.0464    0.0616    0.8900 v _082417_/Y (OA33x2_ASAP7_75t_SL)
        1    6.6400    0.0513    0.0477    1.1818 ^ _097056_/Y (NAND2x2_ASAP7_75t_SL)
                                       -0.0908   slack (VIOLATED)

   slack  max setup  -0.090795  u_core.g_tile[7].u_tile.u_data_gate.u_cell/ENA
   slack  max setup  -0.062936  u_core.g_tile[7].u_tile.bank_write[1]$_SDFF_PN0_/D
   slack  max setup  -0.055501  u_core.g_tile[7].u_tile.bank_enable[0]$_SDFF_PN0_/D

Change
------

An enable registered in the tile and computed a cycle ahead would need the cancel a cycle ahead.
That is the grant, which is decided in the S2 cycle itself, and the stash's next committing
state, which S7 sets in the same cycle. Both are on paths that already fail, so the cancel was
moved a cycle later instead.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Before (b48b6a1)
     - After (7fdd18e)
   * - Data clock gate enable
     - ``clear_active`` or a write of this slot, not cancelled
     - ``clear_active`` or a write of this slot
   * - S3 registers of each tile
     - ``bank_enable``, ``bank_write``, ``forward``, each with the cancel
     - ``read_enable``, ``write_request``, ``forward_request``, without it
   * - Cancel
     - ``engine_first_s2 & ~owned`` into every tile in the S2 cycle
     - ``write_cancel_s3``, two core flops loaded with the same value, into every tile in S3
   * - Bank and held-row controls in S3
     - the registers themselves
     - ``bank_enable = read_enable | (write_request & ~write_cancel)``,
       ``bank_write = write_request & ~write_cancel``, ``forward = forward_request & ~write_cancel``

The macro pins carry the same values in every cycle. A cancel never meets the table clear, because
the engine gets no grant while ``active`` is low. The write data of a cancelled write is loaded
but never written or forwarded. Each tile keeps six S3 control flops, and the core adds two. The
*Lifou-SG specification* (section Bank grant) describes the cancel.

Lockstep
--------

The previous tile and the new one ran side by side in Verilator, the previous one with the cancel
in S2 and the new one with it registered as in the core, from one random input stream (engine and
lookup accesses, a cancel in one third of the cycles, a table clear at the start and a reset every
100,000 cycles, with a behavioural macro that reads 0 when disabled). The tile outputs and the
macros' enable, write, address and write data (while written) were compared in every cycle.

.. list-table::
   :header-rows: 1

   * - Tile
     - Cycles
     - Cancelled writes offered
     - Output differences
     - Macro pin differences
   * - New RTL, seeds 1 to 3
     - 3 x 2,000,000
     - about 187,000 each
     - 0
     - 0
   * - Held-row update without the cancel
     - 2,000,000
     - 187,047
     - 195
     - 0
   * - Bank enable without the cancel
     - 2,000,000
     - 187,047
     - 42
     - 140,311

The twelve bench runs on 7fdd18e print the same lines as on 2084113, apart from wall times and
paths (``diff`` of each run's log). Those lines hold each run's notes, its count of each verdict
and its cycle count.

Bench, coverage and mutants
===========================

``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 3`` on main
(f41119c), on the timer change with its bench case (2084113) and on the write cancel (7fdd18e),
each in a folder of its own. The lock check had nothing to compare in these folders and was not
applicable. The reference model's 50 tests (``python3 -m unittest discover -s model``) pass. The
run on 2084113:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  coverage     7 of 7 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 585 s
   figures: bench_learn_interval_cycles=21.9 bench_latency_cycles=7 bench_cycles=59397
            bench_heavy_flow_learn_interval_cycles=19.6 bench_alternating_learn_interval_cycles=31.8

.. list-table::
   :header-rows: 1

   * - Figure
     - f41119c
     - 2084113
     - 7fdd18e
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Latency
     - 7 cycles
     - 7 cycles
     - 7 cycles
   * - Learn interval: workload, heavy flow, alternating
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Cycles of ``expiry_count``
     - 124,678
     - 938,126
     - 938,126
   * - Mutants caught: all, control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Coverage: lines, branches
     - 98.47%, 97.89%
     - 98.48%, 97.92%
     - 98.49%, 97.92%

b0823de, which only clears the bench's relocation-failure count in the timing case after its
core reset, was run with ``--only design,bench -j 3``: design 14 of 14, bench 16 of 16, with the
same figures. Its coverage and mutants were not run.

The learn intervals do not move. The alternating run completes 128 inserts in 4,070 cycles (31.80
cycles a learn), 0.2 cycle under the 32-cycle limit, and the workload and heavy-flow runs 186 and
208 (21.88 and 19.57). On f41119c and 2084113 the survivors are the four of rtl-change-4. One
mutant of the draw on 2084113 fell in the new timer (a stuck bit of ``sweep_count``) and was caught
by ``refresh_aging``.

On 7fdd18e a fifth mutant survives, in the new S3 gate of tile 0's first held row:

.. code-block:: text

   survivor 4 (all): rtl/lsg_tile.sv:194: bit 0 of '~{2{write_cancel}}' stuck at 1, in the logic
   of u_core.g_tile[0].u_tile.forward (Yosys's $not, pin Y, bit 0 of 2)

The tile lockstep catches a held-row update without the cancel (its table above), and the bench
of this commit does not. With the mutant, a cancelled first write to a held bucket still updates
the held copy of slot 0. The write data is read from the stash after the move has replaced the
entry, so the held copy takes the newest binding, not a stale one, and a commit into the other
way only leaves two equal copies. The copy goes wrong only after a second move of the same key,
which the held copy then misses. A case tried in run ``races`` (128 keys, each moved 0 to 15
descriptors after its learn while its own lookups hold both buckets) had no second move, so a copy
with the mutant in every tile of way 0 passed, and the case was not kept. The design review of
this change (doc/design_review.rst, finding C15) added the second move to ``races``, which then
catches the mutant in 8 of its 64 trials.

Not done
========

- No synthesis, placement, route or sign-off of either change. Whether the two paths close, and
  what the next worst paths are, is for the next flow run. The new S3 gates put a core register
  in front of each bank's enable and write pins and the held-row gates, across the block to tile
  7, on a path that had no logic before.
- The timer proof covers hand copies of the two timers in a wrapper, not ``lsg_engine``. The tile
  lockstep covers ``lsg_tile`` with a behavioural macro, not the whole core, and no proof of the
  tile change was made.
- The Murphi models were not run. They let the sweep visit whenever the engine is free and have no
  timer, and the first write's cancel still acts on the same bank access, so neither change
  reaches them.
- The survivor above has no bench case yet.
- Coverage and mutants on b0823de.
- The bench's timing case needs a visit to take less than 32 cycles and the write's start-to-move
  delay to stay under 80 cycles. It places the write within 3 cycles, so it cannot see a restart
  that is one cycle off. The proof covers that.
