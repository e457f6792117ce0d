===========================================================
RTL change 6: stash lookup compare and stored entry indices
===========================================================

The sign-off of r13 (signoff-7, RTL d16f6c4) fails setup at the slow corner, and its worst core
paths all start at stash entries. The lookup compared an entry's MAC and function only after the
key compare had selected the entry, and a commit hashed the selected entry's key on its way into
the engine's request rows. Each entry now compares its own MAC and function beside its key, and
each entry keeps the two table indices of its key, written with the binding. The first change is
combinational. The second adds 198 flops and changes no cycle, so the block is the same at its
ports and registers.

Stash lookup
============

Cause
-----

signoff-7 ends its worst setup path at ``hit_mac_function_match``, 79.5 ps late
(runs/signoff-7-paths.txt). An entry's key compare (``lookup_match``) drives the one-hot select of
the whole 103-bit binding, and the selected MAC and function are then compared with the
descriptor's. The entry registers are clocked through their clock gates, so the path is also
launched about 45 ps after the register that captures it.

.. code-block:: text

   Startpoint: u_core.u_stash.binding[273]$_DFF_P_
   Endpoint: u_core.u_stash.hit_mac_function_match$_DFF_P_
                    0.0246    0.0025    0.3891 ^ u_core.u_stash.binding[273]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     1    6.5263    0.0420    0.0560    0.8129 v _079425_/Y (OR4x2_ASAP7_75t_SL)
    10   17.2784    0.0768    0.0460    0.9256 v _079426_/Y (BUFx2_ASAP7_75t_SL)
     1    2.1548    0.0185    0.0332    1.1530 ^ _103375_/Y (XNOR2x2_ASAP7_75t_SL)
     1    3.1192    0.0268    0.0416    1.2800 ^ _103458_/Y (AND5x2_ASAP7_75t_SL)
                                       -0.0795   slack (VIOLATED)

The fourth path of the report, into ``hit_move_count[2]`` (-66.2 ps), is the key compare and then
the select of the move count, with about 380 ps of buffers between them that fan the match out to
every bit of the select. ``relocation_mac_function_match`` (-47.5 ps) has the same form as the
worst path, over the two relocation registers.

Change
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Output
     - Before (6c1f0fd)
     - After (069469f)
   * - ``hit_mac_function_match``
     - MAC and function of the binding selected by ``lookup_match``, compared with the descriptor's
     - OR over the entries of ``lookup_match`` and the entry's own MAC and function compare
   * - ``relocation_mac_function_match``
     - the same over the register selected by ``relocation_match``
     - OR over the two registers of ``relocation_match`` and the register's own compare
   * - ``hit_static``, ``hit_move_count``, ``hit_function`` and the relocation copies
     - select of the whole binding
     - unchanged in the RTL; the MAC bits of the select no longer load the match

Each key match now drives 14 loads where it drove 61 (the selected MAC, function, static flag and
move count, the hit and ``hit_entry``). ``hit_move_count`` and the other selected
fields still follow the key compare, because a field of the matching entry cannot be known before
the match. Their path loses the fan-out buffers, and the rest is left to the flow.

The new form equals the old one only while a key matches at most one entry and at most one
relocation register. The *Lifou-SG specification* (section Stash, relocation registers and hit
select) states that a key has at most one entry. S7 writes in place when the S6 compare or a bypass
found the key, and otherwise into a free entry, and a side write compares its key with every entry
before it takes a free one. A walk step loads a relocation register with a victim from the bucket
that receives the other register's binding, which the table does not hold, so the two registers
cannot hold one key while the table holds a key once. When no entry matches, the old output was 1 for a descriptor with MAC 0
and function 0 and the new output is 0. S7 reads the output only with ``hit`` set, through
``stash_copy``, and reads the relocation output only with ``relocation_hit``.

Assertion
---------

``lsg_stash`` asserts, at every edge out of reset and scan shift, that no two occupied entries hold
one key and that two valid relocation registers never hold one key. The sign-off bench may not
reach inside the design, so the check is an immediate assertion in the RTL, which every bench run
on RTL executes and which synthesis and the mutant reader skip. All twelve runs pass with it. A
copy of the core without the bypass of the descriptor ahead (``ahead_copy`` tied to 0, built on its
own and not committed) fails six runs on the assertion and a seventh on its own check:

.. code-block:: text

   FAIL  bench        9 of 16 items passed, 89 s
           fail run/test=migration: %Error: lsg_stash.sv:376: Assertion failed in lifou_sg_tb.dut.u_core.u_stash.unnamedblk11.unnamedblk12: 'assert' failed.
           fail run/test=relocation: BENCH FAIL, after: 39296300 [relocation] round 0: 0 of 8 keys moved as walk victims, 10 failed walks, 0 after the first such move

The runs ``expiry_count``, ``host``, ``races``, ``policy`` and ``model_cases`` fail on the
assertion as ``migration`` does. ``workload``, ``heavy_flow``, ``alternating``, ``resets`` and
``refresh_aging`` pass with the copy.

Proof
-----

SymbiYosys (slang front end, Yices) compared the stash of main with the new one in a miter. Both
share every input, free in every cycle, with ``scan_en`` low. The clock gates became register
enables, and every register starts at zero. The miter assumes that the lookup key matches at most
one entry and at most one relocation register, and asserts in every cycle that every register of
the two stashes is equal, that every output is equal, and that each MAC and function match is equal
whenever its hit is set.

.. list-table::
   :header-rows: 1

   * - Task
     - Result
   * - k-induction, depth 2, the stash of ffefe3f
     - proved in 17 s
   * - the same without the assumption
     - fails at step 1: two relocation registers match with different MACs
   * - a copy whose entries compare the MAC alone
     - fails at step 2 in the base case (depth 4)

The stash of fc8e040 was proved in the same way, by k-induction at depth 4 in 145 s.

Stored entry indices
====================

Cause
-----

signoff-7's second worst path ends at ``u_engine.request_row[3]``, 70.9 ps late, and
``request_row[0]`` follows at -65.6 ps. At a commit start the engine selects the candidate entry's
binding (``read_binding``), muxes its key with the host key, and hashes it. The hash was about
fourteen levels of XOR cells after the select.

.. code-block:: text

   Startpoint: u_core.u_stash.binding[720]$_DFF_P_
   Endpoint: u_core.u_engine.request_row[3]$_DFFE_PP_
                    0.0247    0.0027    0.3939 ^ u_core.u_stash.binding[720]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     5    7.2708    0.0462    0.0366    0.6478 ^ _083905_/Y (AO31x2_ASAP7_75t_SL)
     1    0.8675    0.0132    0.0382    0.6860 v _083906_/Y (XNOR2x2_ASAP7_75t_SL)
     1    2.2349    0.0175    0.0276    1.1124 v _084422_/Y (XNOR2x2_ASAP7_75t_SL)
     1    1.1906    0.0185    0.0284    1.2033 v _084426_/Y (AO22x1_ASAP7_75t_SL)
                                       -0.0709   slack (VIOLATED)

Change
------

The candidate is a register, but it is loaded from the pending entries of the cycle before, so
hashing its binding a cycle ahead would put the select and the hash behind the entry states. The
indices are stored with each entry instead.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Before (069469f)
     - After (ffefe3f)
   * - Entry contents
     - binding and move flag
     - binding, move flag and the key's index in each way (``entry_index``), on the entry's
       clock gate
   * - S7 write
     - binding
     - binding and the descriptor's indices (``index[6]``, the S2 hash carried beside the
       descriptor)
   * - Side write
     - binding
     - binding and ``aux_index`` from the engine: ``relocation_index`` of the current relocation
       register, or ``host_index`` for a static insert
   * - ``relocation_index``, ``host_index``
     - none
     - each relocation register's key hashed into a register at every edge, and the engine's
       hash of the host key registered at every edge
   * - Commit start
     - ``request_row`` and ``request_group`` from the hash of the selected key
     - from the selected entry's ``entry_index`` (``read_index``)
   * - Host delete start
     - the hash of the host key, through the key mux
     - the hash of the host key
   * - Flops
     - none
     - 144 in the stash (8 entries, 2 indices of 9 bits), 36 for the relocation registers and 18
       for the host key, 198 in all

A side write is requested at the edge that sets ``aux_request``, and the stash can take it in the
cycle after that edge. A failed walk requests it at least a cycle after the last load of its relocation register,
and a static insert at least a cycle after the command registers load, so the registered indices
are those of ``aux_binding``. A first version (fc8e040) hashed ``aux_binding`` inside the stash. In
its synthesis the path from the engine's ``current`` through the relocation register mux and that
hash into the entry indices was the stash's worst endpoint (20 cells, +147.0 ps, where the two
paths that fail in r13 have +174.1 and +163.2 ps in main's synthesis), so ffefe3f registers the
indices in the engine.

No cycle changes. Every entry, relocation register and command register holds what it held
before, the indices load at the edge that writes the binding, and a commit and a delete issue
their reads in the same cycle as before.

Proof
-----

Two SymbiYosys proofs (k-induction, Yices) cover the change, with the clock gates as register
enables, every register at zero at the start, a reset in the first cycle and ``scan_en`` low. In
the stash and in the engine the hash was replaced by a plain projection of key bits (bits 8 to 0
for way 0 and 17 to 9 for way 1), in the units and in the checks alike, because neither unit
reads the index bits beyond storing and selecting them. With the CRC in place the stash proof was
stopped after 20 minutes in its base case, and ABC's ``pdr`` after 10 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Proof
     - Result
     - Broken copies
   * - Engine of ffefe3f, every input free except the stash's side-write handshake (accepted only
       while requested, done a cycle later): while ``aux_request`` is high, ``aux_index`` is the
       index pair of ``aux_binding.key``
     - proved at depth 4 in 1 s, with helper properties on the states that request a side write
     - host indices loaded only with the command registers: fails at step 2; relocation hash with
       the ways swapped: fails at step 6 (both on a helper property)
   * - Stash of ffefe3f, inputs free, S7 indices and side-write indices assumed to be those of
       their keys: every entry that is occupied, or was occupied in the cycle before, holds the
       indices of its key, and the read port gives them for such an entry
     - proved at depth 2 in 1 s
     - S7 ways swapped: fails at step 1; side write taking the S7 indices: fails at step 1

The candidate is loaded from the one-hot choice among the pending entries and is read only in the
idle state, where ``read_entry`` is the candidate, so a commit start reads an entry that was
pending in the cycle before. The S7 indices ``index[2]`` to ``index[6]`` shift beside ``data[2]`` to
``data[6]``, with no enable or reset on either, so ``index[6]`` is the hash of ``key_s7``. A copy of
the RTL that writes the S7 indices with the ways swapped (built on its own, not committed) fails
all twelve bench runs, mostly with a bound key found absent.

Synthesis
=========

The flow's synthesis (``make synth NUM_CORES=1``, Yosys with read_slang) of main, of fc8e040 and of
ffefe3f, with OpenSTA on the synthesized netlist at the slow corner, ideal clocks and no wires. The
endpoints are r13's failing ones, cells counted from the launching register to the endpoint.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 6c1f0fd
     - fc8e040
     - ffefe3f
   * - ``hit_mac_function_match``
     - 15 cells, +174.1 ps
     - 11 cells, +402.2 ps
     - 9 cells, +443.6 ps
   * - ``relocation_mac_function_match``
     - 14 cells, +243.0 ps
     - 11 cells, +424.1 ps
     - 9 cells, +431.8 ps
   * - ``hit_move_count``
     - 14 cells, +325.5 ps
     - 10 cells, +422.7 ps
     - 9 cells, +444.1 ps
   * - stash to ``request_row``
     - 21 cells, +163.2 ps
     - 13 cells, +327.7 ps
     - 15 cells, +316.9 ps
   * - any start to ``request_row``
     - 23 cells, +158.4 ps (engine state, key mux, hash)
     - 16 cells, +179.2 ps (host key, hash)
     - 8 cells, +190.7 ps (``core_rst_n``)
   * - ``entry_index``
     - none
     - 20 cells, +147.0 ps (engine ``current``, side-write hash)
     - 16 cells, +275.4 ps (the stash's write select)
   * - ``relocation_index``
     - none
     - none
     - 16 cells, +182.1 ps (relocation register, hash)
   * - Flops
     - 12,124
     - 12,268
     - 12,322
   * - Synthesized cells, area with the macros
     - 58,713, 30,823.9 um²
     - 59,456, 31,029.7 um²
     - 59,574, 31,057.0 um²

In main's synthesis the two paths that r13 fails by 79.5 and 70.9 ps have +174.1 and +163.2 ps,
so routing, the clock tree and the gated launch took about 240 ps from them. The lowest new
endpoint is ``relocation_index`` at +182.1 ps, launched through the relocation registers' clock
gate like the old paths, which makes it the path of this change to watch in the next flow run.
The paths from the engine's ``current`` into the entries' states (``countdown`` +166.9 ps) are
older and lower. The change adds 861 cells and 233.1 um².

Bench, coverage and mutants
===========================

``signoff run signoff/lifou_sg.toml --only design,bench,coverage,mutants`` on main (6c1f0fd,
``-j 2``), on fc8e040 (``-j 1``) and on ffefe3f (``-j 2``), each in a folder of its own, and
``--only design,bench`` on 069469f. The reference model's 50 tests pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6c1f0fd
     - 069469f
     - fc8e040
     - ffefe3f
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Latency
     - 7 cycles
     - 7 cycles
     - 7 cycles
     - 7 cycles
   * - Learn interval: workload, heavy flow, alternating
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Coverage: lines
     - 98.48% (1,560 of 1,584)
     - not run
     - 98.50% (1,574 of 1,598)
     - 98.51% (1,582 of 1,606)
   * - Coverage: branches
     - 97.92% (564 of 576)
     - not run
     - 97.93% (568 of 580)
     - 97.93% (568 of 580)
   * - Mutants caught: all, control
     - 28 of 30, 18 of 20
     - not run
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The twelve runs on fc8e040 and on ffefe3f print the same lines as on main, apart from
Verilator's statistics (``diff`` of each run's log), so every verdict, count and event is the
same and the learn intervals do not move. The alternating run completes 128 inserts in 4,070
cycles (31.80 cycles a learn) and the workload and heavy-flow runs 186 and 208, as before RTL
change 5.

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  coverage     7 of 7 items passed, 183 s
   PASS  mutants      2 of 2 items passed, 732 s
   figures: bench_learn_interval_cycles=21.9 bench_latency_cycles=7 bench_cycles=59397
            bench_heavy_flow_learn_interval_cycles=19.6 bench_alternating_learn_interval_cycles=31.8

The survivors are the four of main (a clock-gate pin of the window, the commit park decode, a
reset constant of ``class_turn`` and the window's idle compare), all outside the change. Of the
draw on ffefe3f, one mutant falls in the changed logic (a bit of
``relocation_match & relocation_mac_function_each`` stuck at 1) and is caught by ``relocation``.
Four more fall in the stash's unchanged logic and are caught.

A second draw (``--only mutants --seed 2 -j 1``) on ffefe3f catches 26 of 30 and 18 of 20, at
the bars. Three of its mutants fall in the changed logic of the stash and are caught
(``relocation_match`` bits stuck in ``relocation_hit`` and a ``lookup_match`` bit stuck in the
select). Six survive:

.. code-block:: text

   survivor 0 (all): rtl/lsg_window.sv:184: bit 7 of 'limit_value[f] & {13{row_select[f]}}' stuck at 0, in the logic of u_window.read_limit
   survivor 9 (all): rtl/lsg_pkg.sv:103: u_core.u_engine.g_relocation[0].u_relocation_hash.key[43] inverted in 'crc[INDEX_WIDTH-1] ^ key[i]', in the logic of u_core.u_engine.g_relocation[0].u_relocation_hash.index1
   survivor 24 (all): rtl/lsg_engine.sv:1179: u_core.u_engine.request_expire[3] stuck at 1 in 'if (found_any) begin', in the logic of u_core.u_engine.request_expire
   survivor 26 (all): rtl/lsg_engine.sv:1099: u_core.u_engine.waiting inverted as the condition of 'end else if (!waiting) begin', in the logic of u_core.u_engine.queue_valid
   survivor 107 (control): rtl/lsg_engine.sv:1078: 'have[operation_way]' inverted as the condition of 'if (summary_valid[refresh_tile] && ...', in the logic of u_core.u_engine.request_source
   survivor 109 (control): rtl/lsg_engine.sv:284: 'moves == 5'(MOVE_LIMIT)' stuck at 1, in the logic of u_core.u_engine.walk_limit

Survivor 9 is in the new hash of relocation register 0, and no test can reach it. A walk starts in
register 0 at move 1, alternates the registers at every step and fails at move 16, and a retry
after a full stash restarts the count at 0 in register 1, so a failed walk's victim is always in
register 1. SymbiYosys proves on the engine (the wrapper of the engine proof above, k-induction at
depth 4, 1 s) that ``current`` is the inverse of bit 0 of ``moves`` throughout a walk and that every
side write from a relocation register comes from register 1. Register 0's indices are therefore
never written into the stash. They are kept so that the side write takes the indices of whichever
register it takes the binding from, and do not tie the RTL to an even move limit. The other five
survivors are those of the same draw on main (6c1f0fd, ``-j 2``), which catches 27 of 30 and 18
of 20.

Not done
========

- No placement, route or sign-off. Whether the paths close, and what the next worst paths are, is
  for the next flow run. The side-write paths from the engine's walk register into the entries'
  states (-57.9 ps into ``countdown`` in signoff-7) are unchanged.
- The proofs cover the stash and the engine in wrappers, not ``lsg_core``, and the index proofs
  use a projection in place of the CRC. That the candidate was pending and that ``index[6]`` is the
  hash of ``key_s7`` rest on reading the RTL and on the bench, not on a proof.
- The stash miter compares against main's stash of commit 6c1f0fd and is not in the repository;
  the RTL assertion that a key matches at most one entry stands in for its assumption. The two
  index proofs and their broken copies are in formal/ and run with ``make formal``.
- No gate-level simulation, equivalence or register check of a netlist.
- The Murphi models were not run. They have no compare structure and no hash, so neither change
  reaches them.
- Survivor 9 of the second draw has no test, because it cannot change an output (above). The
  other five survive the same draw on main and have no better test yet.
- The hash is synthesized as a chain of about fourteen XOR levels, where a balanced tree of a
  22-input parity needs five. That shape also sets the S1 hash and the tiles' victim index, and
  was not looked into.
