=========================================
closure-3: third round on the misses
=========================================

This round built the committed RTL and flow of commit 5230229 through detailed route (r9), signed
it off (runs/signoff-3.rst), ran the B0 ECO on it, and changed the RTL for the worst path of r9's
placement. No flow run of the changed RTL has been made yet.

r9
==

``make global-route NUM_CORES=12`` and then ``make final NUM_CORES=12``, at commit 5230229 (RTL
c1c5c5a with the tile-side victim index, setup repair after global route in flow/route.tcl, and
synthesis that no longer merges the registers sampling an array into its read port). Make rebuilt
from synthesis. From the start of floorplan to GDS the build took 1 hour 55 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 57,312 cells, 11,148 flops; ``desc_out_valid`` leaves ``u_core.desc_out_valid`` through an
       inverter; no state machine extracted or recoded
   * - Placement (placement estimate, fitted RC)
     - setup -142.8 ps at SS, TNS -26.5 ns; hold -10.3 ps (ideal clocks)
   * - Clock step
     - setup -181.3 ps, TNS -146.3 ns; hold +5.9 ps after hold repair
   * - Global route (15.8 minutes)
     - 0 overflow, 23.2% of free tracks; slew repair of 284 nets (440 buffers, 99 resized); setup
       repair of the worst path -133.0 ps, 1,501 endpoints, 1,030 resized of which 910 by
       threshold voltage; hold repair of 331 endpoints with 220 buffers (+10.0 ps at the margin)
   * - Clock tree on the global routes (``scripts/check_clock_tree.tcl``)
     - core_clk registers 404.4 to 534.2 ps, skew 129.8 ps; banks 408.0 to 423.0 ps
   * - Detailed route (12 threads)
     - 0 violations after six passes in 1 hour 11 minutes, peak 36.4 GB; the first pass took 18.7
       minutes with 31,807 violations, the second 21.9 minutes with 6,573, then 5,624, 252, 8 and
       0; 830,294 um of wire and 952,178 vias
   * - Sign-off (signoff-3)
     - setup -140.9 ps at SS; TT and FF met; hold met; 1 slew pin over; runs/signoff-3.rst

Against r8 the worst slack at SS moved from -319.5 to -140.9 ps and the total from -108.3 to
-40.0 ns. The build changed three things at once (the RTL's victim index, setup repair after
global route and the synthesis of register arrays), and placement also came out differently, so
the gain is not split between them here. The detailed route took six passes in 1 hour 11 minutes
at 12 threads against nine passes in 2 hours 51 minutes at 10 threads for r8; the congestion map
is much as r8's (23.1% of free tracks used, no gcell over 100%), and the faster convergence was
not traced to a cause.

Correlation: after setup repair at global route the worst endpoint was
``u_core.table_mac_function_match`` at -133.0 ps on the global routes; sign-off gives the same
endpoint -138.4 ps on the extraction, 5.4 ps apart. Sign-off's worst endpoint,
``u_core.u_engine.sweep_expire[0]`` at -140.9 ps, was not among the paths that the global route
step printed, so no figure of its own stands beside it.

B0 on r9
========

``make -f eco/eco.mk`` on r9's routed database, at commit 00d7650 (eco/ as committed in 151e3ca),
the repair and the global route at 4 threads and the detailed route at 12.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Start (A0's extraction, B0's constraints)
     - setup -140.9 ps, hold -4.6 ps with the 10 ps uncertainty
   * - Clock buffers
     - 2 resized
   * - Hold
     - 51 buffers, hold +3.0 ps
   * - Data slew over 95 ps
     - 284 nets offered, 85 repaired with 164 buffers and 19 resizes; setup -184.5 ps on the
       mixed parasitics; four output ports (``scan_out[15]`` and three ``desc_out_data`` bits)
       were not offered, because the script looks their nets up as pins
   * - Setup, within the budget
     - 814 resizes (558 by threshold voltage); TNS -86.3 to -38.6 ns, worst -191.9 ps at
       ``desc_out_data[10]``
   * - Last hold pass
     - 48 buffers; hold +3.0 ps
   * - Changes
     - 268 added and 723 resized, 991 of a budget of 4,929 (1.2% of 82,150 instances)
   * - Global route
     - 81,431 nets kept their wires, 2,104 to route; 33 seconds
   * - Detailed route
     - first pass 15.6 minutes with 8,508 violations, second 14.0 minutes with 1,457; the third
       stopped with ``[ERROR DRT-1231] Pin u_window.g_limit\[23\].row\[4\]$_DFF_P_/D does not have
       access point``

The pin belongs to a flop that the ECO did not touch, on a net that kept A0's wires; none of the
cells within 2 um of it was added, moved or resized, and the database still holds its preferred
access point. The router computes pin access for 653 cell patterns of the nets it has to route,
and when its third pass ripped up this kept net next to a violation it found no access point of
its own for the pin. B0 therefore has no routed database, GDS, change list, views or sign-off
from this round. The setup estimate of the repair (-191.9 ps) is worse than the start (-140.9 ps):
the slew step's buffers and the nets left without parasitics move the worst path to the output
register ``desc_out_data[10]``, and whether that holds on the extraction was not measured.

The slew step now reaches an output port's net through the port's terminal (eco/repair.tcl, after
this run). The lookup alone was run on r9's routed database and finds ``scan_out[15]`` and
``desc_out_data[27]`` and reports a made-up port as not found. A second whole ECO run with it, at
the same thread counts, offered 288 nets to the slew repair, the four port nets among them;
repair_design changed none of the four, and the run came to the same 991 changes, the same 2,104
nets to route, the same 8,508 and 1,457 violations after the first two passes and the same
DRT-1231 on the same pin in the third. The stop is therefore repeatable, and ``scan_out[15]``
stays over its limit in the repair's own timing.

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
     - 32,420 proven, 48 unproven (4,736 s); the proof compares the internal hit signals too, and
       this copy differs at no port (the review's finding C7), so only the late copy is a real
       fault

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

Trial placement
---------------

``make place NUM_CORES=4`` on a clone of commit 5380103 (RTL change 3 merged), in a build folder of
its own (t10). Synthesis gives 57,872 cells and 11,932 flops (784 more than r9). At placement, on
the placement estimate, setup at SS is -54.9 ps with TNS -7.9 ns, against -142.8 ps and -26.5 ns
for r9; no path into ``table_mac_function_match`` is among the failing ones. The worst path now
runs from a stage-0 descriptor register into ``u_core.engine_first_s2[1]``, then the reset port
into the tiles' ``s3_held`` (-46.5 ps); the stash bindings, output registers and policy counts
lead the failing groups. The trial stopped at placement, so the clock step, route and sign-off of
the change are still to come.

Not done
--------

- No flow synthesis, placement or route of the changed RTL yet, so the path's new slack, the new
  path from the S4 register to the copies, and the added area are not measured.
- An independent review followed (doc/design_review.rst, "Review of the tile-local lookup
  copies", findings C6 to C9); it found no fault in the RTL.
- No proof from power-up or after scan shift. Before the first clock edge a copy can differ from
  the core's register.
