========================
Lifou-SG design review
========================

Before any design work the plan was read against the statement of work by readers who had no part
in it, to find faults that a concrete case could show. Each finding below has its failing case,
and the plan was changed as given. Bench runs are named by their ``+test`` argument.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a relocation of two or more moves (X evicts V, V evicts W) with one relocation
       register, V or W is for one cycle in no bank, stash entry or register, so a lookup of it
       misses and re-learns it, or learns a spoofed source over a static binding.
     - high
     - Two relocation registers used in turn, each cleared no earlier than 3 cycles after its
       own binding's write.
     - Pipeline model. Bench run ``relocation``, with lookups of every victim during forced
       multi-move relocations.
   * - R2
     - A moved source sends a descriptor every cycle. The move's write lands 5 to 9 cycles later,
       so the next packets read the old row and each is judged a move, which trips flap lock or
       quota drops.
     - high
     - A move goes into the stash at S7 like a learn, the one-deep bypass covers moves, and hit
       select takes the stash copy before the table.
     - Pipeline model. Bench run ``migration`` at full rate, checking one move verdict, one move
       count and one event.
   * - R3
     - The engine commits an expiry between the S6 count read and the S7 write. S7 writes the
       stale count plus one, so one unit leaks and the function ends at its limit with no
       bindings.
     - high
     - S7 is the only writer of the counts. Engine decrements enter at S7, and the bypass
       corrects the S6 read by both writes of the previous cycle.
     - Pipeline model. Bench run ``expiry_count``, with expiries and learns of one function in
       the same cycles, checking counts against bindings.
   * - R4
     - A hit queues a refresh for slot A, then a relocation moves the binding to slot B with its
       old age. The refresh finds another key at A and is dropped, and the sweep expires the
       binding in the same pass.
     - medium
     - A relocated binding is written with age 0, a hit in the stash or a relocation register
       refreshes that copy, and the sweep never expires a key with a stash entry.
     - Message model. Bench run ``refresh_aging``, relocating refreshed bindings at age 3 just
       ahead of the sweep.
   * - R5
     - One flow at full rate holds its two groups every cycle, so the engine never reaches them,
       learns wait, the stash fills and refreshes are lost. With 15 of 16 descriptors from one
       flow a learn takes about 60 cycles against 32.
     - high
     - Bucket reuse with held rows and engine writes forwarded into them, refreshes merged per
       slot, blocked work parked, learns steered to grantable buckets.
     - Bench runs ``heavy_flow`` and ``alternating``, each printing its learn interval.
   * - R6
     - With 8 um channels the tile row is 331.5 um, wider than the 323 to 329 um core that 5,000
       to 6,000 um² of cells give at 54%.
     - high
     - Channels take what the core width leaves, at least 6 um (row 315.5 um), and hold only pin
       escape, hold buffers and taps. Tile logic sits in the band above.
     - Floorplan check in CI (macro row inside the core, channel widths, taps in channel rows).
   * - R7
     - Every SRAM input has a 50 ps hold check against a flop clock-to-output near 40 ps at FF,
       so the 2,282 inputs need 2 to 5 delay buffers each, 5,000 to 11,000 cells that were not
       counted and that would pass B0's 10% cap.
     - medium
     - Each bank's clock pin is taken one buffer level above its tile's registers (20 to 30 ps
       early). Hold buffers are counted and kept under 6% of cell area at A0.
     - Hold-buffer share script at every routed run. Sign-off hold at FF.
   * - R8
     - At about 1.8 W/mm², one point source per bump at a 50 um pitch reads about 3.2% of static
       drop, over the 3% limit, and there was no feed model.
     - medium
     - Bumps at 50 um per rail through 16 um pads on the M9 straps, with sign-off's source
       points along the straps under each pad.
     - Sign-off ir with those sources.
   * - R9
     - Insertion under 300 ps needs LVT clock buffers. With RVT it is about 380 ps, and OCV on
       paths that split near the root then takes 38 ps, not 30.
     - medium
     - Insertion budget 400 ps and skew 30 ps at SS, clock wires modelled on M5, clock-buffer Vt
       chosen at trial placement.
     - Insertion and skew script at every run after the clock tree.

Second reading of the plan
==========================

A second reading found the cases below. Each fix is written into the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 24 17 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Two flows alternate every cycle, with different buckets in the same group of each way.
       No lookup repeats the one before, so the engine is never granted those groups. A new key
       every 32 cycles that hashes there cannot be inserted, the stash is full after about 480
       cycles, and later learns get quota drop below their limit.
     - high
     - Each way holds the two most recent distinct buckets, replacing the least recently used,
       and a lookup of either leaves the way's banks to the engine.
     - Bench run ``alternating``, learn interval against 32 cycles.
     - Bench run ``alternating`` passes at commit 8aece42, at 31.8 cycles a learn.
   * - S2
     - One function learns key K and another sends K on the next cycle. The move replaces the
       learn's stash entry, and no rule returns the first function's unit, so its count leaks. A
       second entry instead would leave two copies in no defined order, and a replacement just
       after the table write could be lost to the release.
     - high
     - One stash entry per key. S7 replaces it in place, returns the replaced function's unit
       unless the entry is already written, and cancels a pending release.
     - Model test ``test_move_replaces_pending_learn``. Policy vectors in
       ``tests/cases/vectors_policy.hex`` (learn and move on consecutive cycles). Pipeline model.
     - Model test and bench run ``races`` pass at commit 8aece42.
   * - S3
     - A descriptor from another function reads K's dynamic row just before a host static insert
       of K. It is judged a move, its stash copy wins hit select, and its commit overwrites the
       static binding, so the spoofer is permitted.
     - high
     - Hit select takes a static copy first. A static insert replaces a move or learn entry of its
       key in place and returns its unit. A move already in the table is overwritten by the
       insert's commit, which returns its unit. A descriptor that leaves S6 as the insert lands is
       judged against the static copy (P1).
     - Model tests ``test_static_insert_replaces_pending_move``,
       ``test_static_insert_lands_among_moves`` and ``test_static_insert_over_committed_move``.
       Bench run ``host``, and bench run ``races`` with static inserts landing among moves of
       their key.
     - Model tests pass. Bench runs ``host`` and ``races`` pass at commit 8aece42.
   * - S4
     - A function at its limit of 4 has its four learned addresses made static. The count stays
       at 4 with no dynamic binding, so every new learn is dropped. A delete of a static binding
       would lower a count that it never raised.
     - high
     - A static insert over a dynamic binding returns one unit to the old function. A delete
       returns one only for a dynamic binding.
     - Model tests ``test_static_over_learned_returns_count`` and
       ``test_delete_of_static_keeps_count``. Bench run ``host``.
     - Model tests pass. Bench run ``host`` passes at commit 8aece42.
   * - S5
     - A0 closed to A0's limits can leave clock nets near 150 ps and 5 ps of hold margin at the
       SRAM inputs. B0 allows 75 ps on clock nets and adds 5 ps of hold uncertainty, with the
       tree frozen and one buffer per SRAM input using nearly all of the 6% of instances that
       the ECO may touch.
     - medium
     - The A0 tree is built and checked at 75 ps clock transition, and A0 hold is repaired with
       10 ps of uncertainty at the SRAM inputs at both corners.
     - The clock tree stage's settings and transition report, and sign-off hold at FF.
     - Open. Hold is repaired with a 10 ps margin at both corners after the tree (runs/cts-2.rst),
       but the tree is not yet built or checked against 75 ps of clock transition.
   * - S6
     - An event pop waits behind event pushes when a one-cycle ring reset drops the request.
       The next request rises while the pop is still pending, and the pop's acknowledge is taken
       as the answer to the new access, which returns event data as a count and loses the event.
     - medium
     - The core cancels an access whose synchronized request falls before its acknowledge. After
       a ring reset the node raises no request until the synchronized acknowledge is low and 4
       ring cycles have passed. A cancelled pop keeps its event for the next pop.
     - Bench run ``races``, with a ring reset during a pop held back by pushes.
     - Settled in the specification. Bench run ``races`` passes at commit 8aece42.

Faults found while writing the specification
============================================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - An entry that the engine writes into the stash (a host static insert or a relocation
       victim) lands at the edge where a descriptor of the same key leaves S6. Neither the S6
       compare nor the bypass sees it, so S7 writes a second entry for the key.
     - medium
     - A third bypass compares the key of the engine's stash write or removal with the key at
       S6. On a match S7 takes the written entry as found, or a removed one as gone, and a learn
       or move replaces that entry in place. A key never has a second entry, and no commit
       discards one.
     - Bench run ``races``, with static inserts landing among moves of their key. Model tests
       ``test_static_insert_lands_among_moves``, ``test_move_replaces_victim_entry`` and
       ``test_learn_after_entry_removed``. No bench run yet checks a victim write or a delete at
       that edge.
   * - P2
     - A function at its limit changes the MAC of one of its bindings. The move reserves a unit
       before the old binding's unit is returned, so it is quota-dropped.
     - low
     - None. Letting it pass would put the count one over the limit until the engine commits. The
       function must lose a binding by expiry or delete first.
     - Model test ``test_mac_change_at_limit_is_dropped``.
   * - P3
     - Three or more flows rotate cycle by cycle with buckets in the same groups. Two held
       buckets per way do not cover them, so the engine is held off and learns there wait in
       the stash, which fills after about 15 of them.
     - medium
     - None yet. A third held bucket would cost about 430 more flops in each way. The stash
       overflow counter shows the case.
     - Not covered.
   * - P4
     - A protected slot at age 3 is visited by the sweep. Adding one to the 2-bit age would wrap
       it to 0.
     - low
     - A protected slot at age 3 stays at 3.
     - Model test ``test_lost_refresh_holds_two_passes``.

Review of the split stash compare
=================================

After RTL freeze the stash's one key compare, shared by the sweep and the side write, was split
in two, because the sweep's key from a far tile reached the entries' clock-gate enables (the worst
setup path of signoff-1). A reader with no part in the change tried to break it. The side write
acts only while ``aux_request`` is high, and a k-induction proof (depth 4, engine alone, all
inputs free) shows that ``aux_request`` is never high in the sweep's check state. A bounded check
of the old against the new engine and stash found no difference in the first four cycles after
reset, and deeper cycles were left undecided. All twelve bench runs passed with the property
bound in as an assertion.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - No bench run reaches a sweep check whose key has a stash entry: in 7,654 check cycles over
       all runs the sweep's hit is never set, and a copy of the RTL with the hit tied to 0 passes
       every run. The protection rule for such a slot is then checked by no simulation.
     - medium
     - None in the RTL. The gap predates the change.
     - Bench run ``refresh_aging``, with moves of bindings at age 3 held in the stash while the
       sweep visits their bucket. It fails on a copy of the RTL with the hit tied to 0.
   * - C2
     - A register-matched proof of the old against the new RTL does not close: the stash loads
       ``aux_status`` and ``aux_decrement_function`` in every cycle, and in the sweep's check state
       the old RTL loaded them from the sweep's key. Both are read only after a side write, so
       nothing differs at the ports.
     - low
     - None. Such a proof needs the invariant that ``aux_request`` is high only in the idle,
       walk, host insert and delete states.
     - The k-induction proof above.

Review of the tile-side victim index
====================================

The hash of a relocation victim's key was moved from the engine into the tiles, because the
worst setup path after the clock step of build r7 ran from a far tile's engine row across the block and
then through the hash into the engine's request row. Each tile now registers the index of its
engine row's key in the other way next to the row, and the engine takes a victim's index through
the row select. A reader with no part in the change tried to break it. The row select sets
exactly one bit in every state, and the engine loads its requests from its own hash only in the
idle state, where the hashed key is unchanged. A register-matched proof of the old against the new
``lsg_core`` closes by induction on all 29,001 matched signals, every port and macro input among
them. The macros' read data is a free input shared by both sides, and each clock gate is taken as
a register enable. The induction carries the rule that each tile's index equals the hash of its
row's key. Copies with the wrong way's hash in the tile, with the index register on the free
clock, or with the host key left out of the idle hash fail the proof. All twelve bench runs pass,
and a per-cycle trace of the core's ports and the engine's requests is identical for the old and
new RTL over 1.37 million cycles, with 2,016 walk starts and 20,275 walk steps.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C3
     - Synthesis of the new RTL extracts the engine's ``state`` as a state machine and recodes it
       one-hot, 17 flops in place of 5. With the old RTL the same synthesis kept it binary. The
       netlist then has no ``u_engine.state`` registers for the register-matched check against the
       RTL, and the block gains 12 flops beyond the 72 of the change.
     - low
     - The synthesis hook marks every wire ``fsm_encoding = "none"``, so that no state register is
       recoded.
     - The next synthesis's log; not yet run with the new RTL.
   * - C4
     - The flop line of the budgets added to 10,930 against a stated total of about 10,950, and
       the synthesized cells and cell area are those of the previous RTL. Each tile alone
       synthesizes to 98 (way 1) or 145 (way 0) more cells and the engine to 16 fewer, about 960
       cells and 137 um² more for the block.
     - low
     - The budgets now give 10,930 and name the cell figures as those before the change.
     - The next synthesis.
   * - C5
     - The index registers have no reset. After power-up or scan shift a tile's index does not match
       its row until the tile's first engine read, so the proof covers only later states.
     - low
     - None. The engine takes a victim's index only in the commit decision and the walk, which
       follow bucket reads of both ways since the last core reset, and each read loads every tile
       of its way.
     - Not covered by a proof. No proof from power-up was run.

Review of the tile-local lookup copies
======================================

RTL change 3 moved the descriptor fields of the slot compare into the tiles, because the worst
setup path of placement r9 ran from the core's S5 register at the west end across the block into
each tile's compare. Each tile now compares its lookup row against its own copy of the key, MAC
and function, loaded from the core's S4 register at the edge that loads the core's S5 register.
A reader with no part in the change tried to break it.

In the flattened ``lsg_core`` each of the 784 copy bits is a plain register on the core clock,
with no enable and no reset, and its input is the same net as the input of the core's S5 register
bit of the same field. The core's S5 register has no enable, reset or clock gate either, so every
copy equals it from the first clock edge on. The copies are read by the 24 slot compares and
nothing else. The tiles' ``lookup_key``, ``lookup_mac`` and ``lookup_function`` inputs feed only
the copies, and the core's S4 fields feed only the copies, the core's S5 register and the
policy's function decode, from the same bits as before.

The equivalence was proved apart from the proof in the change's record. In the new RTL each copy
was replaced by the core's S5 register. Every register, clock gate and bank of both RTLs was then
cut into an input and an output named after its net, and the combinational miter over the 9,176
register bits, the clock-gate and macro pins and the ports of ``lsg_core`` is constant zero (Yosys
and ABC ``iprove``, under a minute). With the register rule above, the two RTLs give the same
outputs in every cycle after the first edge from any state in which their shared registers agree.
Each broken variant below fails one of the two parts:

.. list-table::
   :header-rows: 1

   * - Variant
     - Register rule
     - Miter
     - Lockstep bench
   * - Loaded from the core's S5 fields, one cycle late
     - fails (784 bits)
     - holds
     - 12 of 12 runs differ, bench fails 12
   * - Cleared by the core reset
     - fails (784 bits)
     - holds
     - no run differs (C7)
   * - Clocked through the tile's write-data clock gate
     - fails (784 bits)
     - holds
     - not run
   * - Function compare left on the tile's S4 input
     - fails (48 bits)
     - fails
     - not run
   * - Policy's S5 function taken from the S5 register
     - holds
     - fails
     - not run

The bench passes (16 of 16 items, learn intervals 21.9, 19.6 and 31.8 cycles). The twelve bench
runs were also made with the old and the new RTL side by side from random start values, comparing
the block's ports and 18 outputs of the core (verdict, counts, events, host results) in every
cycle. Over 1.41 million core cycles, 172,146 of them with a tile hit for a valid descriptor,
nothing differed. Nothing differed either when, in every cycle with no descriptor at S5, each
tile's copy was set to its own lookup row (1.17 million cycles, 523,380 of them with a hit), so
a copy's value reaches no port unless ``valid[5]`` is set. One bit stuck in one tile's copy fails
4 to 10 of the twelve runs, in each of the five cases tried (key, MAC and function bits).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C6
     - After a scan shift the copies hold chain data until the first capture edge. If
       descriptors follow with no core reset and the shift left ``valid[5]`` set, that
       descriptor is compared against eight unrelated values where the old RTL used its S5
       register. With every copy inverted for one such cycle at a hit, the event differs from the
       old RTL's in 11 of the 12 runs, and in ``workload`` the count and the verdict follow one
       and two edges later.
     - low
     - None in the RTL. The old RTL after the same shift acts on scan data in its table, stash
       and counts, so a core reset must come between a shift and traffic in both. The
       integration notes do not say so yet.
     - The lockstep runs above. No bench run sends traffic after a shift.
   * - C7
     - The change's record gives a copy cleared by the core reset as a wrong copy that its
       proof rejects. At the ports the RTL with that copy equals the old RTL after any reset,
       because a core reset clears every valid bit and the table clear keeps descriptors out for
       260 edges, long after the copy has reloaded. It differs in none of the twelve lockstep
       runs, ``resets`` among them. The proof rejects it because it also compares the tiles' hit
       signals, which differ in the cycle after a reset, when no descriptor is in the pipeline.
     - low
     - None made here. The record should name the late copy as the fault that the proof
       catches, and the reset copy as a difference that no port shows.
     - The lockstep runs above.
   * - C8
     - Section Slot compare of the specification says that each copy equals the core's fields
       "from the first clock edge after power-up or scan shift on". During a shift the copies
       hold chain data, and they match again only from the first capture edge (C6). The section
       also has each tile compare "the row that the lookup read", but with bucket reuse the S5
       lookup row register holds a held row that this lookup did not read.
     - low
     - Open. The text should name the first edge after ``scan_en`` falls, and the S5 lookup row
       register, read or held.
     - Not needed.
   * - C9
     - The flop line of the budgets gives about 11,710, which is 10,930 and the 784 copies.
       Synthesis with every register kept counted 11,083 flops before the tiles' victim index
       (closure-1 record), so with its 72 flops and the copies the block has about 11,940. The
       gap of about 230 predates the change.
     - low
     - Open. The line should take the count of the next flow synthesis.
     - The next synthesis.

No flow synthesis, placement or timing of the changed RTL was run. The slack of the new path from
the S4 register to the copies, the extra load that the copies put on the S4 function bits that
also feed the policy's S5 limit read, the added area, and the copies' share of the 16 core scan
chains (about 49 flops more in each) are therefore not known. That the flow keeps the eight copies
apart was seen only on a small design through the flow's synthesis hook, where two equal copies
keep 8 flops with the hook and are merged into 4 without it. Gate-level simulation, coverage and
mutants were not run again. The four-state reset check could not run on the RTL, because Icarus 13
stops at an internal assertion on line 98 of ``lsg_stash.sv``, which the change did not touch. No
proof starts from power-up, and no scan shift was simulated, because the chains exist only in a
netlist.

Review of RTL change 4
======================

RTL change 4 takes the state decode and the far tiles' rows off the sweep's expiry bits, in three
commits. In the first (d6c9be1) the engine's one-hot row select became a register loaded a cycle
ahead. In the second (cfd8b13) the sweep's key comes from a core copy of the visited bucket's four
keys (``sweep_slot_key``), loaded through the clock gate ``u_sweep_gate`` in the last sweep read
cycle (``sweep_load``), and a slot register (``sweep_slot``) loaded a cycle ahead names the slot
to check, so the row select now serves the victims only. In the third (365e994) the stash compares
each of the four copies with its entries, and ``sweep_slot`` picks the result of one. A reader with
no part in the change tried to break it, on 365e994 (the RTL of e797bad) against the RTL of main
at 74cd98c. The same runs on cfd8b13 gave the same results.

In the RTL of main a sweep check compares the key of the visited way's maintenance row in the slot
that ``check_slot`` names. The change gives the same hit when ``sweep_slot`` is the one-hot of
that slot in every check with a slot left, and when no maintenance row of the visited way loads
between the copy and the last check. A tile loads its maintenance row only three edges after an
engine read is granted, and the engine raises no read from the last sweep read cycle until the
visit's write, so the rows hold through the checks. Every bucket write is the engine's own, so a
learn, move, relocation, commit, refresh or delete can only land before the visit's read or after
its write. A stash entry that is added or removed during the visit is seen in the same check cycle
by both RTLs, because the entries' side of the compare did not change. The relocation registers
and the victim's index read the row select only in the commit decision and the walk read, where
the register holds the old decode.

Formal check
------------

``lsg_engine`` was checked in a wrapper that models the core's side of its requests as
``lsg_core`` has it: the grant of an offered request when the core is active and a free input of
its way allows it, the S2 registers, the read pipeline up to ``summary_ready``,
``read_in_flight`` and ``first_done``. Every other input is free in every cycle, and the core
reset is asserted in the first. The engine's clock gates were turned into register enables, which
is what the cell does with an enable that is stable before the edge. The wrapper counts the loads
of the visited way's maintenance rows (a read at its S4 stage) and takes the count when the copies
load. Three assertions hold in every sweep check with a slot left:

- ``sweep_slot`` is the one-hot of ``check_slot``.
- The copies were loaded for the visit's way, and no row of that way has loaded since.
- No engine request is valid (asserted in every sweep check).

SymbiYosys (slang front end, Yices) proves them by k-induction at depth 16 in under 10 seconds,
on the engine of 365e994, which is that of cfd8b13.
Two cover points, a second check of one visit and a check with a stash hit, are reached in 11
steps from reset. Three broken copies of the engine fail in bounded checks from reset:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Fails at step
     - Assertion
   * - Next slot taken without excluding the slot checked now
     - 11
     - slot
   * - Copies loaded in the first sweep check and not in the sweep read
     - 10
     - copy way and row loads
   * - A second read of the visited way raised during the sweep read
     - 13
     - row loads

The check covers the engine and a model of the core around it, and the engine is the same in
cfd8b13 and 365e994. That a tile loads its maintenance row exactly when ``read_s4`` of its way is
set was taken from the RTL of ``lsg_tile`` and ``lsg_core``, and not proved. So was the stash's
pick of one of four compare results, which equals a compare of the picked copy because
``sweep_slot`` is loaded with a one-hot value at every edge.

Lockstep simulation
-------------------

The ``lsg_core`` of main and that of the change ran side by side in Verilator from one input
stream. Every output of the core was compared in every cycle, and so were the engine state, the
sweep's expiry, checked and visit registers, the relocation valid bits and the stash entry
states. In every sweep check with a slot left, ``sweep_slot`` was compared with the one-hot of
``check_slot``, and the copy that it picks and main's sweep key with the key of the maintenance
row that the old decode selects. The stimulus was biased to the cases of
the change:

- Keys crowded into 16 buckets (40 keys, or 96 in half of the seeds), so that walks and failed
  walks are frequent.
- One key in four left silent for 400,000 cycles at a time, so that bindings reach age 3 and
  expire.
- At the start of a visit, or in the idle cycles just before it, a move or a permit of a key that
  the visited bucket holds at age 3, so that the stash gains an entry or the refresh queue a
  request during the visit.
- Host static inserts and deletes of the same keys.
- ``SWEEP_INTERVAL`` of 0, 1, 2, 3, 5, 9 or up to 40, changed at resets and about every 30,000
  cycles, also while a visit runs.
- Core resets of 1 to 4 cycles, some of them started in a sweep check, and ``scan_en`` raised for
  5 to 45 cycles and followed by a reset. The compare pauses from the rise of ``scan_en`` to the
  end of that reset, because in shift mode the clock gates are open and the two RTLs load
  different relocation bindings.
- The event queue's accept low in one cycle in 20.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cycles
     - Output differences
     - Register or key differences
     - Sweep checks, with a stash hit
   * - The change, seeds 1 to 24, zero initial values
     - 24 x 4,000,000
     - 0
     - 0
     - 6,051, 2,352
   * - The change, seeds 101 to 108, random initial values
     - 8 x 2,000,000
     - 0 after the first reset
     - 0
     - 898, 367
   * - Next slot taken without excluding the slot checked now
     - 2,000,000
     - 24,966
     - 58,334
     - 286, 146
   * - Copies loaded in the first sweep check
     - 2,000,000
     - 103,841
     - 225,616
     - 208, 8
   * - Copies loaded from the other way
     - 2,000,000
     - 333,295
     - 779,606
     - 453, 3
   * - Hit of any of the four copies, without the slot's pick
     - 2,000,000
     - 152,622
     - 234,408
     - 226, 102

Over the 24 seeds the cores made 4.02 million visits, 2,556 expiries and 132,169 walk reads,
with 9,126 descriptors aimed at an aged slot of the bucket being visited, 165 resets started in a
sweep check and 139 scan shifts. In the random-start runs Verilator gives every register without
reset, every bank word and every unknown read its own random value in each core, so that such a
value reaching an output would show as a difference. Only ``event_data`` differed, in the first
reset while ``event_valid`` was low, from registers that have no reset in either RTL.

Bench, coverage and mutants
---------------------------

``signoff run signoff/lifou_sg.toml --only bench,coverage,mutants`` on 365e994 passes the bench
(16 of 16 items, learn intervals 21.9, 19.6 and 31.8 cycles, 59,397 bench cycles, as for the
first part) and coverage (7 of 7 items, no point of the new logic uncovered). Mutants pass with 28
of 30 and 18 of 20. The four survivors are those of closure-3, and no mutant of the draw fell in
the new logic. cfd8b13 gave the same bench, coverage and mutant results. The bench was also run on
copies of cfd8b13 with one broken line each:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Bench
   * - Next slot taken without excluding the slot checked now
     - passes 16 of 16 items
   * - Copies loaded in the first sweep check
     - fails ``refresh_aging`` (EXPIRE_COUNT 1 after the sweep passed aged bindings with stash
       entries)
   * - Copies loaded from the other way
     - fails ``refresh_aging`` (EXPIRE_COUNT 4)

Findings
--------

No case was found in which the RTL of the change differs from the RTL of main at the ports of
``lsg_core``, and the bench, which checks the sweep against the specification, passes. The
findings are on the change's documents and tests.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C10
     - Until e797bad the specification's section Maintenance engine said that the sweep check
       reads the row select and that the select then equals a decode of the state. Since
       cfd8b13 it does not, and over the 24 lockstep seeds the select differs from the old decode
       in 5,268 of the 6,051 sweep checks with a slot left, with no effect. e797bad rewrote that
       section. Section Stash, relocation registers and hit select still says that the sweep's
       key comes from a tile's row register at the far end of the block.
     - low
     - Settled in section Maintenance engine by e797bad, and in section Stash, relocation
       registers and hit select afterwards, which now names the core's copies of the visited
       bucket's keys.
     - The lockstep count above.
   * - C11
     - Until e797bad the change's record described only d6c9be1. e797bad added the later
       commits, but lists as not done the coverage, mutants, induction proof and lockstep of the
       final RTL.
     - low
     - Settled by e797bad and the runs of this review, which cover the final RTL (365e994, the
       same RTL as e797bad).
     - The formal check, lockstep and sign-off runs above.
   * - C12
     - The bench passes with the sweep check's next slot taken without excluding the slot
       checked now, a fault that now sits in ``sweep_slot``. A bucket with two dynamic slots at
       age 3, of which only the first has a stash entry, shows it: the second check compares the
       first key again, hits, and protects the second slot, so EXPIRE_COUNT is one low. The
       change's record names this gap for the first part, and it carries over unchanged.
     - medium
     - A bench run with a dynamic binding at age 3 and no stash entry beside a held one in the
       visited bucket, and EXPIRE_COUNT checked after the visit. No RTL change.
     - Bench run ``refresh_aging`` since its extension in runs/bench-4.rst, which fails on a copy
       of cfd8b13 with this fault. The formal check and the lockstep above catch it too.

Not covered: the four-state reset check (``scripts/reset_known.py rtl``) could not run on the RTL,
because Icarus 13 stops at an internal assertion on line 99 of ``lsg_stash.sv``. On cfd8b13 a copy
with that array repacked stopped again at the relocation compare and then in ``lsg_engine.sv``,
none of them lines of the change. The random-start
runs above stand in for it. No proof covers the whole ``lsg_core``. The formal cover points from
reset reach only way 0, so way 1 visits were checked by induction and simulation alone. No
synthesis, placement, timing, gate-level simulation, equivalence of a netlist or scan chain
simulation of the change was run, and the register window and ring node were left out of the
lockstep, whose host commands drive the core's ports directly. The first part's select proof was
not run again. The select was compared with the old decode in the commit decision and the walk
read in every lockstep cycle, with no difference.

Review of RTL change 5
======================

RTL change 5 makes two cuts on the slow corner's worst paths. In b48b6a1 the engine's sweep timer
counts down in ``sweep_remaining`` with its last edge flagged a cycle ahead in ``sweep_due``, and
the window registers ``sweep_restart`` with a value of SWEEP_INTERVAL that differs from the one
held, so a changed interval starts the count again. In 7fdd18e the cancel of an overtaken first
write is registered in the core (``write_cancel_s3``) and applied in S3 to the banks' chip and
write enables and to the held-row update, and the tiles' S2 registers and data clock gates no
longer see it. A reader with no part in the change tried to break it, on 2a8344f (the RTL of
7fdd18e) against the RTL of main at f41119c.

Sweep timer
-----------

The window loads ``sweep_interval`` and ``sweep_restart`` at the same edge, under the same
``misc_write`` of address 0x081, from the same ``access_data``. That register is the core's copy
of the ring node's write data, taken when the synchronized request is seen in the idle state, so
the restart flag adds no crossing and the core never sees a new value without its flag, or the
flag without the value. The one exception is the window's own reset, which clears the interval to
0 without a flag one cycle after the engine's reset. The engine then holds its count at 0, so the
order is harmless. The engine's count would start from 2^32 - 1 if it were reset while the window
kept a nonzero interval, which the shared core reset does not allow.

The core lockstep below checks the owed flag of the change against a reference written from the
specification (section Sweep): a changed value starts the count at its write edge, a visit is owed
every interval after it, a write of the value held changes nothing, a write of 0 stops the count
and keeps a visit already owed, owed edges do not add up, and a visit end or an inactive core
clears the flag. The reference runs next to the engine in every cycle, and any owed edge of the
reference that differs from ``sweep_tick`` while the core is active, or any cycle in which the
flag differs from ``sweep_owed``, counts as a fault. In the second mode of the lockstep,
SWEEP_INTERVAL took one of 0, 1, 2, 3, 5, 9 or 1 to 40 about every 400 cycles, so writes landed
at every phase of the count, at its last edge and next to visits that the engine delayed, and one
write in two core resets landed in the edge that started the reset. The harness drives the
interval and the restart flag as the window does: no write while the table clears, and both
cleared a cycle after each core reset.

No owed edge differs from the specification in 12 million cycles (table below).

The same reference was then proved on the RTL of ``lsg_engine`` and ``lsg_window`` together. The
wrapper resets the window a cycle after the engine, as ``lifou_sg`` does, models the core's side
of the engine's requests as in the review of RTL change 4, and leaves every other input of both
free, with ``active`` free from the fourth cycle after a reset. It asserts that ``sweep_owed``
equals the reference's flag in every cycle and that, while the core is active, ``sweep_tick`` is
set exactly at the reference's owed edges. Three helper assertions let the induction close: the
restart flag is set exactly when the interval register changed at the last edge other than by the
window's reset, and outside a restart cycle with a nonzero interval the count plus the reference's
count equals the interval, the count is not 0, and ``sweep_due`` is set exactly when the count is
1. SymbiYosys (slang front end, Yices) proves all of them by k-induction at depth 8 in about 1 s.
Two cover points, a restart to interval 2 and an owed edge at interval 3, are reached in 38 and
40 steps from reset, after the window's 32-cycle startup. Broken copies fail:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Bounded check from reset, owed-edge assertion only
     - Lockstep, seed 2, 1,000,000 cycles
   * - Restart ignored (``sweep_tick`` is ``sweep_due`` alone)
     - fails at step 38
     - first difference at cycle 306, a write of 1 over another value
   * - ``sweep_due`` loaded one edge late (count equal to 1)
     - fails at step 39
     - first difference at cycle 495, interval 5
   * - Window restarts the count only for a write over 0
     - fails at step 43
     - not run

Write cancel
------------

The tiles of main and of the change were compared in a SymbiYosys miter (slang front end,
Yices). Both tiles share every input, including ``scan_en`` and a reset that can fall in any
cycle. The change's tile takes the cancel through a reset register, as the core gives it, and
main's tile takes it unregistered. The banks were cut out and their read data made one free input
shared by both tiles. The clock gates became register enables, each opened by its enable or by
``scan_en``. Every register without a reset starts at zero in both tiles. In every cycle after
the first, the miter asserts that:

- Each bank's chip enable, masked by ``scan_en`` as the SRAM wrapper does, is the same.
- While it is enabled, the write enable and address are the same, and while it is written, the
  write data is the same.
- The held-row update and both held rows are the same.
- Every tile output (compare results, summaries, maintenance row and index) is the same.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
   * - k-induction, depth 8, no cancel in a clear cycle
     - proved in 12 s
   * - Bounded, depth 24 from reset, no cancel in a clear cycle
     - passes in 152 s
   * - Bounded, depth 12, cancel free in every cycle
     - fails at step 2: a cancel in a clear cycle drops the clear's write to both banks
   * - Bounded, the change's tile with mutant 4 (held row 0 updated under a cancel)
     - fails at step 2 on the held-row update

The rule that no cancel falls in a clear cycle comes from the core. A cancel needs a grant in the
cycle before, the core grants nothing while ``active`` is low, and ``active`` and the clear are
exclusive until the next reset. The data clock gate's only register is ``write_data``. It now
loads for a cancelled write too, and the proof shows that no bank or held row takes it, because
every write and every held-row update loads its own data at the same edge.

Core lockstep
-------------

The ``lsg_core`` of main and that of the change ran side by side in Verilator, with the harness
of the review of RTL change 4. The first mode keeps to interval writes that both timers treat
alike (a write over 0, a write of 0 and a write of the value held) and compares every core output,
the engine state and sweep registers, the relocation valid bits and the stash states, and in every
tile each bank's enable, write enable, address and write data as the macro sees them, the held-row
update and both held rows. The stimulus added to that of the previous review a learn of a fresh
key followed 6 to 13 cycles later by a move of it, half of them with the key sent in every cycle
between so that its buckets stay held, which gives a move that overtakes the learn's first write.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Differences
     - Cancels, into a held row
     - Interval writes
   * - Mode 1 (equal timers), seeds 1 to 6
     - 6 x 2,000,000
     - 0 at the ports, 0 at the macros and held rows
     - 854, 225
     - 452 (251 changed, 42 at a reset edge)
   * - Mode 2 (owed-flag reference), seeds 1 to 6
     - 6 x 2,000,000
     - none of 4,006,492 owed edges
     - 650, 162
     - 29,660 (27,216 changed)
   * - Mode 1, random initial values, seeds 101 and 102
     - 2 x 1,000,000
     - 0 after the first reset
     - 127, 20
     - 74
   * - Held-row update without the cancel in every tile
     - 1,000,000
     - 197 at the held rows, 0 at the ports
     - 186, 36
     - 41
   * - Chip enable without the cancel in every tile
     - 1,000,000
     - 186 at the macros, 0 at the ports
     - 186, 36
     - 41
   * - Write enable without the cancel in every tile
     - 1,000,000
     - 0
     - 186, 36
     - 41

In the first mode the cores made 356,971 visits and 18,888 walk reads, with 23 scan shifts and
2,650,458 owed edges. No cancel fell in a clear cycle in any run. A chip enable without the cancel
only reads the row, so it changes no port, and a write enable without the cancel is not seen at
all, because the chip enable stays low. In the random-start runs only ``event_data`` differed,
in the first reset, as in the previous review, and the held rows were compared once each had
loaded after the reset.

Surviving mutant 4
------------------

The cancelled write carries the entry as S7 left it, because the write data is read from the
stash in the S2 cycle, after the move that replaced the entry. With mutant 4 the held row of
slot 0 therefore takes the key's newest binding, not an older one. When the entry's next commit
chooses the other way, both copies are equal and hit select, which ORs the tiles, permits as it
should. The copy in the held row is only wrong after a second move of the key has been committed
to the other way while the bucket stays held. A lookup with the first move's MAC then matches the
held copy and is permitted, where it must be a move.

Run ``races`` now ends with 64 trials of that case, each after a core reset, so that the key's
first lookup fills held row 0 of both ways and the engine's choice of way follows the cycle count
from the reset. A trial sends a fresh key 8 to 11 times with one MAC after 0 to 15 idle cycles,
then 40 times with a second MAC, 40 times with a third and 4 times with the second. The run passes
on the change and on main with equal verdict counts, and grows from 381,225 to 412,788 cycles.
With mutant 4 copied into tile 0 it fails in 8 of the 64 trials, first at core cycle 387,932
with a permit for the second MAC where a move is due. The bench keeps its twelve runs.

``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 2`` on 78d5cc0:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 6 s
   PASS  coverage     7 of 7 items passed, 196 s
   PASS  bench        16 of 16 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 910 s

.. list-table::
   :header-rows: 1

   * - Figure
     - 7fdd18e (change's record)
     - 78d5cc0
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Learn interval: workload, heavy flow, alternating
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Latency
     - 7 cycles
     - 7 cycles
   * - Mutants caught: all, control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Coverage: lines, branches
     - 98.49%, 97.92%
     - 98.48%, 97.92%

Mutant 4 is caught by run ``races``. The survivors are the four of rtl-change-4 (8, 15, 104 and
105), and no uncovered point lies in a line of the change.

Findings
--------

No case was found in which the change differs from main at the ports of ``lsg_core``, at a macro
pin or in a held row, or in which the sweep owes a visit on another edge than the specification
gives. The findings are on the record, the specification and the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C13
     - The change's record says that with mutant 4 a cancelled write puts a stale binding into
       the held row, which shows when the entry's next commit goes to the other way. In a trial
       of the held-row case with the mutant (no idle cycles, nine descriptors with the first MAC,
       then the second), the cancel loads held row 0 of tile 0 with the second MAC, the move's
       own, and every verdict of the trial is right. A next commit in the other way leaves
       two equal copies, so the case that the record asks for cannot catch the mutant, and its
       own attempt did not.
     - low
     - The record's account of survivor 4 should say that the held row takes the newest binding
       and is only wrong after a second move. No RTL change.
     - Run ``races`` (held-row trials), which catches mutant 4 at the ports.
   * - C14
     - The tiles now mask the clear's bank writes with the cancel. A cancel in a clear cycle
       would drop the clear's write to both banks of the tile (the miter's free-cancel task,
       step 2). The core never raises one, because a cancel needs a grant and the core grants
       nothing while the table clears, but section Bank grant does not say so.
     - low
     - Section Bank grant should state that no cancel falls in a clear cycle and that the tiles
       rely on it. No RTL change.
     - The miter's proof under that rule, and the lockstep, with no cancel in a clear cycle.
   * - C15
     - Survivor 4 of the change's record: a held-row update of tile 0 without the cancel passed
       every bench run.
     - medium
     - A bench case, settled by 78d5cc0. No RTL change.
     - Run ``races`` since 78d5cc0, which catches mutant 4 (mutants 28 of 30).

Not covered: no synthesis, placement or timing of the change was run. The new cancel runs from a
core register across the block into every tile's bank chip and write enables and into the enables
of the held-row clock gates, a path with little logic but a long wire, whose setup and hold slack
is not known. The four-state reset check (``scripts/reset_known.py rtl``) still stops in Icarus 13
at line 99 of ``lsg_stash.sv``, not a line of the change, and the random-start runs stand in for
it. The register window and ring node were not in the lockstep, whose harness drives the interval
and restart flag as the window does. The window's flag was proved together with the engine, with
the ring node's side of the handshake left free. No proof covers the whole
``lsg_core``, and the rule that no cancel falls in a clear cycle was taken from the core's grant
and not proved. No gate-level simulation, netlist equivalence, register-pair check, crossing
check, scan chain simulation or B0 frozen check of the change was run, and the Murphi models were
not run.

Review of RTL change 6
======================

RTL change 6 takes the stash's second compare and its hash off the slow corner's worst paths, in
three RTL commits. In 069469f every stash entry and every relocation register compares its own MAC and
function beside its key, and the key match picks the result (``hit_mac_function_match``,
``relocation_mac_function_match``). In fc8e040 and ffefe3f every entry keeps the two table
indices of its key (``entry_index``), written with the binding, so a commit takes its bucket rows
from the selected entry (``read_index``) without a hash. S7 writes the descriptor's indices from
the S2 hash, and a side write takes indices that the engine registers a cycle after the register
that holds its key loads (``relocation_index``, ``host_index``). This review, made apart from the
change's writing, is on af9a29b against the RTL of main at 6c1f0fd.

Rule of one entry per key
-------------------------

The new compare equals the old one only while a lookup key matches at most one stash entry and at
most one relocation register. Every place where the stash or a register is written was worked
through against that rule.

- S7 writes in place when the S6 compare, the bypass of the descriptor ahead or the side-write
  bypass found the key, and otherwise into the lowest free entry. A hit entry cannot change its key
  between S6 and S7, because an occupied entry is only written in place with its own key, and an
  entry freed by a host delete in that cycle is caught by ``aux_removed``.
- A side write (static insert or failed walk victim) is taken only in a cycle in which S7 writes
  no entry, and compares its key with every occupied entry in the cycle that it writes. A side
  write that S7 holds off sees S7's entry in the next cycle. An S7 write one cycle after a side
  write of its key finds it through ``aux_key_match``, which is registered from the key of the
  same cycle as ``aux_last``.
- A victim whose key has an entry is dropped (``AUX_DROPPED``), so a failed walk adds no second
  entry. A host delete frees the entry and never writes one.
- A walk loads a relocation register only when it is invalid, with a victim of the bucket that
  receives the other register's binding. That binding has left the table, so the two registers
  hold different keys while the table holds every key once. A walk that is abandoned clears both.
- A core reset frees every entry and clears both registers. The table clear writes neither.

No case was found that breaks the rule. It is asserted in ``lsg_stash`` in every bench run on RTL
and assumed by the change's stash miter. It is not proved for ``lsg_core``.

Stored indices
--------------

The S7 indices ``index[6]`` are the hash of ``data[1]``'s key registered with ``data[2]`` and
shifted beside the descriptor without enable or reset, so they belong to ``key_s7``. An in-place
write carries the same key, so it writes the same indices. The candidate read at a commit start is
at most one cycle older than the pending entries, and an entry leaves the pending state without a
write only through a host delete, and the engine starts no commit until two edges after one, when
the candidate has been chosen again. The relocation and
host indices are registered at every edge. A failed walk raises its side write at a walk read that
follows the step that loaded the register, and a static insert at the edge after the command
registers load, so the stash can first take either in the cycle after the indices load. A host
delete hashes the held key directly, as before.

Copies of the RTL with one fault each were run through the bench with
``signoff run signoff/lifou_sg.toml --only bench -j 1`` (af9a29b's bench, 12 runs):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Broken copy
     - Bench
   * - Host indices loaded only with the command registers (a static insert takes the previous
       command's indices)
     - 4 runs fail (relocation, host, races, policy), hit bit clear for a bound key
   * - Relocation hash with the ways swapped
     - 3 runs fail (relocation, refresh_aging, races)
   * - Side write of register 0's indices whatever register holds the victim
     - 2 runs fail (relocation, refresh_aging)
   * - Side write taking the S7 indices
     - 5 runs fail
   * - Relocation registers compared on the MAC alone
     - all 12 runs pass
   * - Stash MAC and function match taken from any occupied entry (key match and MAC match
       from different entries)
     - all 12 runs pass
   * - Relocation MAC and function match taken from either valid register
     - all 12 runs pass

The last three compares are the ones that the change rewrote, and the bench could not tell them
from the design. Run ``migration`` now ends with 27 rounds in which six fresh keys are learned in
consecutive cycles and, after 0 to 8 idle cycles, each is sent once with the MAC and function of
the next key, with its own MAC and the next key's function, or with the next key's MAC and its own
function. Every such lookup must be a move. Run ``relocation`` now ends with two rounds of nine
static keys of one function on an empty bucket pair, five with a shared MAC and four with their
own, so that the walks keep failing. For 2,000 cycles of each round every other descriptor is a
key of the four with the shared MAC or a key with its own MAC and a second function. Whenever
that key is in a relocation register, its MAC and function can match the other register, or its
MAC alone its own, and each of these 1,000 lookups must still be a spoof drop.

The three copies that passed now fail: the stash copy in run ``migration`` in its first round
(verdict 50, a permit where a move is due), the two relocation copies in run ``relocation`` in the
first round of static spoofs (verdict 70, a permit where a spoof drop is due). The four copies
that failed before fail ahead of the new cases, which therefore do not change their outcome.

``signoff run signoff/lifou_sg.toml --only lock,design,bench,coverage,mutants -j 2`` on 5997473:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  coverage     7 of 7 items passed, 199 s
   PASS  mutants      2 of 2 items passed, 866 s

.. list-table::
   :header-rows: 1

   * - Figure
     - af9a29b (change's record)
     - 5997473
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Cycles of runs ``migration`` and ``relocation``
     - 76,888 and 144,728
     - 172,496 and 178,711
   * - Learn interval: workload, heavy flow, alternating
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Latency
     - 7 cycles
     - 7 cycles
   * - Coverage: lines, branches
     - 98.51%, 97.93%
     - 98.51%, 97.93%
   * - Mutants caught: all, control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The draw is the first draw of the change's record. Its survivors are the four of main (7, 15, 104
and 105), and mutant 17, a bit of ``relocation_match & relocation_mac_function_each`` stuck at 1,
is caught by run ``relocation``. No uncovered point lies in a line of the change.

Proofs
------

The change's proofs and broken copies, which were not in the repository at af9a29b, were run
again with SymbiYosys and Yices on the RTL of af9a29b, after checking that their converted copies
of ``lsg_engine`` and ``lsg_stash`` equal the RTL of the branch.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Proof
     - Assumes
     - Result
   * - Stash miter, main against the change: every register, every output, and each MAC and
       function match under its hit, equal in every cycle
     - both stashes on shared free inputs, ``scan_en`` low, registers at zero, and a lookup key
       that matches at most one entry and one relocation register
     - proved by k-induction at depth 2; without the key assumption fails at step 1; the copy
       that compares the MAC alone fails at step 2
   * - Engine: while a side write is requested, its indices are those of its key; a walk
       alternates its registers from register 0, and one that fails at its move limit takes its
       victim from register 1
     - the engine alone, free inputs, reset in the first cycle, ``scan_en`` low, the stash's
       handshake (accepted only while requested, done a cycle later), the hash replaced by a
       projection of key bits
     - proved at depth 4; the copies with stale host indices and with swapped relocation ways
       fail at steps 2 and 6
   * - Stash: every entry occupied now or in the cycle before holds its key's indices, and the
       read port returns them
     - free inputs, ``scan_en`` low, S7 indices and side-write indices equal to the projection of
       their keys, the stash's own assertions removed
     - proved at depth 2; the copies with swapped S7 ways and with S7 indices on side writes fail
       at step 1

The two index proofs state properties of the RTL as it stands, and the records of RTL change 6
rest on them, so they are now in ``formal/`` with ``make formal``, which converts the engine and
the stash from ``rtl/`` at each run, makes the broken copies from them and fails unless every
proof passes and every broken copy fails. The register-1 property now has a broken copy of its
own, a walk that starts in register 1, which fails at step 5. ``make formal`` passes in about 15
seconds, and each broken copy fails. The miter compares with main's stash, which is no longer in
the tree, so it stays a record of the change and the RTL assertion stands in for it.

What the proofs leave out: ``lsg_core`` as a whole, the rule of one entry per key (assumed by the
miter and asserted in simulation only), that ``index[6]`` is the hash of ``key_s7`` (read from the
RTL), and the CRC, which is replaced by a projection. The replacement is sound for these
properties because neither unit computes with the index bits and the core, the engine and the
relocation registers use the one ``lsg_hash`` module.

Relocation register 0's indices
-------------------------------

A walk starts in register 0 at move 1 (``walk_start``), alternates at every step and fails at
``MOVE_LIMIT``, 16, so its last victim is in register 1. A retry after a full stash keeps register
1, and the coverage exclusions already state that the retry cannot happen. The engine proof above
shows it in every reachable state. Register 0's hash, its 18 index flops and the register-0 side
of the ``aux_binding`` and ``aux_index`` mux therefore never reach the stash, which is why
survivor 9 of the second draw cannot be caught. The specification fixes the limit at 16 moves and
says that the registers are used in turn, but not which register a walk starts in or which holds
its last victim, so it neither requires nor forbids the logic. Measured against the rule that
every cell serves the function, it is dead logic. Keeping it for an odd move limit serves a
parameter that the specification does not offer.

The specification should say, in section Stash, relocation registers and hit select, that a walk
loads register 0 first and that a failed walk's victim is therefore always in register 1, from
which its side write takes the binding and the indices. The RTL can then drop register 0's hash
and index flops and the register-0 side of the mux, and ``make formal`` keeps the rule checked.

The specification said so in that section until RTL change 8. Since that change a walk that gives
up a wait for a blocked bucket ends in either register, so register 0's hash, index flops and mux
side now carry the side write of such a walk, and the logic is in use.

Findings
--------

No functional fault of the change was found. The change equals main at the stash's ports under
the rule of one entry per key, and no case was found in which the stored or registered indices
differ from the hash of their key.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C16
     - A stash compare that takes the MAC and function match from any occupied entry passes every
       bench run. Two entries K1 (M1, F1) and K2 (M2, F2), and a lookup of K1 with M2 and F2, is
       a permit with that copy where a move is due.
     - medium
     - Bench case. No RTL change.
     - Run ``migration`` (stash cross moves).
   * - C17
     - A relocation compare that takes the match from either valid register, or that compares the
       MAC alone, passes every bench run. A key in one register sent with the MAC of the key in
       the other register, or with its own MAC and another function, is a permit with those copies
       where a move is due.
     - medium
     - Bench case. No RTL change.
     - Run ``relocation`` (walk copies sent with the shared MAC and with a second function).
   * - C18
     - Relocation register 0's hash, its 18 index flops and the register-0 side of the side-write
       mux never reach the stash, because a failed walk always ends in register 1 (survivor 9 of
       the second draw).
     - low
     - Section Stash, relocation registers and hit select should state that a failed walk's
       victim is in register 1. The RTL can then drop register 0's index logic. Superseded by RTL
       change 8, whose withdrawn walks use register 0's index logic.
     - ``make formal`` (register-1 property and its broken copy).
   * - C19
     - The records of RTL change 6 cite proofs whose wrappers, conversions and broken copies were
       not in the repository, so no checkout could run them again.
     - low
     - The two index proofs and the register-1 property in ``formal/``, run by ``make formal``
       with a broken copy each. The stash miter stays a record.
     - ``make formal``.

Not covered: no synthesis, placement or timing of the change was run. No gate-level simulation,
netlist equivalence, register-pair check, crossing check or scan simulation of the change was run,
and the Murphi models were not run. The rule of one entry per key rests on the cases above and on
the simulation assertion, and no proof covers ``lsg_core``. The bench reaches the relocation
registers only through the ports, so the number of cross lookups that met two valid registers was
not counted. The broken copies were run through the bench and the proofs, not through the mutant
draw, which was left as it is.
