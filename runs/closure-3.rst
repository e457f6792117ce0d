=========================================
closure-3: third round on the misses
=========================================

This round starts from the placement of r9, the committed flow and RTL at commit 4717f70 (RTL
c1c5c5a, flow 5230229), and changes the RTL for the worst path that it reported. No flow run of
the changed RTL has been made yet.

RTL change 3: tile-local lookup copies
======================================

Cause
-----

r9's placement report (slow corner, 889 ps, placement parasitics) gives the worst setup path from
a MAC bit of the core's S5 descriptor register, placed at the west end near the input ports,
across the block to the slot compare of a tile and back into the core:

.. code-block:: text

   Startpoint: u_core.data[0][705]$_DFF_P_
   Endpoint: u_core.table_mac_function_match$_DFF_P_
        2    1.6   33.4   60.8   60.8 v u_core.data[0][705]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    3.4   16.0   26.6  602.3 v wire17624/Y (BUFx3_ASAP7_75t_L)
        1    0.9   15.7   44.0  646.4 v _96520_/Y (XOR2x2_ASAP7_75t_R)
        1    8.2   37.4   55.8  821.5 v _96547_/Y (OR3x4_ASAP7_75t_SL)
                   52.0    2.3  969.7 ^ u_core.table_mac_function_match$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              -142.8   slack (VIOLATED)

Between the register and the XOR of the MAC compare stand 22 buffers, 541.5 ps of wire. The
tiles stand along the south edge across the whole 341 um width, and the key, MAC and function of
the S5 register (``key_s6``, ``mac_s6`` and ``function_s6`` in ``lsg_core``) went to all eight
tiles and were compared there against each tile's lookup row in the same cycle. r8's sign-off
(runs/signoff-2.rst) has the same endpoint as its worst path, at -319.5 ps from
``u_core.data[0][746]``.

Change
------

Each tile now registers its own copy of the descriptor's key, MAC and function
(``lookup_key_s5``, ``lookup_mac_s5`` and ``lookup_function_s5`` in ``lsg_tile``), loaded from the
core's S4 descriptor register (``key_s5``, ``mac_s5`` and ``function_s5``), and its slot compare
reads the copy. The core's S5 register (``data[5]``) is loaded in every cycle from ``data[4]``
with no reset and no enable, and the copies are loaded the same way, so each copy equals the
core's register from the first clock edge after power-up or scan shift on. The wire from the core
to the tiles now has a cycle of its own, and the S6 cycle starts at a register in the tile. The
reduction over the eight tiles into the core's S6 table registers is unchanged and still crosses
the block within the cycle.

.. list-table::
   :header-rows: 1

   * - Registers added
     - Bits per tile
     - Bits in the block
   * - ``lookup_key_s5``
     - 44
     - 352
   * - ``lookup_mac_s5``
     - 48
     - 384
   * - ``lookup_function_s5``
     - 6
     - 48
   * - Total
     - 98
     - 784

The stash, the relocation registers, the compares against the descriptor ahead
(``key_match_ahead``, ``mac_function_match_ahead``) and the policy's count read still take the
fields from the core's S5 register. They sit together near the centre, so the broadcast reaches
them in one place and did not appear on r9's failing paths. The policy's S5 function input now
reads the named ``function_s5``, the same bits as before. Synthesis keeps every register
(``flow/synth_keep.tcl``), so the eight equal copies are not merged into one. No cycle changes,
so the Murphi models, which model the pipeline cycle by cycle, were not run again.

Proof
-----

``lsg_core`` of the previous RTL was proved equal to the changed one with Yosys 0.69 (slang front
end, the flow's options). Both were flattened, with each clock gate taken as a register enable
(its enable or its test enable). The 16 table macros were cut out. Their read data is a free input
shared by both sides, and their clock, chip enable, write enable, address and write data are
compared outputs. ``equiv_make`` matched the two sides by name, with the tiles' ``lookup_key``,
``lookup_mac`` and ``lookup_function`` inputs left out because they now carry the S4 fields. The
101 compared outputs (21 ports of ``lsg_core`` and 80 macro inputs) are all matched. The other
modules of ``lifou_sg`` are unchanged, so equal ``lsg_core`` ports give equal block ports.

.. code-block:: text

   Found 32468 $equiv cells in equiv:
     Of those cells 18764 are proven and 13704 are unproven.
   8. Executing EQUIV_INDUCT pass.
     Proving induction step 2. (7431190 clauses over 2806793 variables)
     Proof for induction step holds. Entire workset of 13704 cells proven!
   Found 32468 $equiv cells in equiv:
     Of those cells 32468 are proven and 0 are unproven.
     Equivalence successfully proven!

The first count is after ``equiv_simple``. The induction (``equiv_induct -seq 4``) took 2,109 s at
1.9 GB. The new side has 10,150 register bits in ``lsg_core`` against 9,366. The induction step
holds over two cycles, so once every matched signal has agreed in one cycle the two sides agree in
every later one. No proof from power-up was run. The copies have no reset, like the core's S5
register, and equal it from the first clock edge. The twelve bench runs start from reset on the
changed RTL and pass.

Two wrong copies were put through the same proof, and both fail. The unproven signals are the
first ones that the copy feeds: each tile's ``hit``, ``hit_mac_match`` and ``hit_function_match``,
and the core's ``tile_hit``, ``tile_mac_match`` and ``tile_function_match`` that collect them.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result of ``equiv_status``
   * - Loaded from the core's S5 fields, one cycle late
     - 32,420 proven, 48 unproven (1,720 s)
   * - Cleared by the core reset
     - 32,420 proven, 48 unproven (4,736 s)

Synthesis
---------

A generic synthesis of ``lsg_core`` with Yosys (no ABC and no cell mapping, with the flow's rules
that keep every register and every state encoding, clock gates and macros as black boxes) gives
the copies as 784 plain flops and changes nothing else:

.. list-table::
   :header-rows: 1

   * - ``lsg_core``
     - Before
     - After
   * - Flops
     - 9,127
     - 9,911
   * - Cells
     - 46,970
     - 47,754

The flow's synthesis to ASAP7 cells was not run.

Bench, coverage and mutants
---------------------------

``signoff run signoff/lifou_sg.toml --only design,bench,coverage,mutants -j 2`` on the changed RTL,
and the reference model's 50 tests (``python3 -m unittest discover -s model``), which pass:

.. code-block:: text

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 164 s
   PASS  coverage     7 of 7 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 727 s
   figures: bench_learn_interval_cycles=21.9 bench_latency_cycles=7 bench_cycles=59397
            bench_heavy_flow_learn_interval_cycles=19.6 bench_alternating_learn_interval_cycles=31.8

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL change 2 (closure-2)
     - RTL change 3
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Latency
     - 7 cycles
     - 7 cycles
   * - Learn interval: workload, heavy flow, alternating
     - 21.9, 19.6, 31.8 cycles
     - 21.9, 19.6, 31.8 cycles
   * - Mutants caught: all, control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Coverage: lines, branches
     - not recorded
     - 98.3%, 97.7%

The four survivors are a clock gate's clock pin inverted in the window, the commit-decide term of
``commit_park`` and a reset constant of ``class_turn`` in the engine, and the idle test of
``access_data`` in the window. None of them is in the changed logic, and no mutant of the draw fell
in the new registers.

Not done
--------

- No flow synthesis, placement or route of the changed RTL yet, so the path's new slack, the new
  path from the S4 register to the copies, and the added area are not measured.
- No independent review of the change yet.
- No proof from power-up or after scan shift. Before the first clock edge a copy can differ from
  the core's register.
