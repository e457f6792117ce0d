=============================================
signoff-3: sign-off of the third routed build
=============================================

``make signoff-a0 NUM_CORES=8`` at commit 00d7650 on r9's routed database (RTL and flow of commit
5230229; the later commits touch only the bench, records and the Makefile's view and sign-off
targets). Make found r9 up to date, wrote A0's hand-off views to build/views/a0 and ran
``signoff run signoff/lifou_sg.toml -j 8 --out build/signoff/full --record`` with the own checks
beside it. The run took 36 minutes and wrote ``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN lifou_sg (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item is on the pending list. Passed: lock, size, placement, design, structure, grid,
crossings, equiv, coverage (lines 98.4%, branches 97.9%), parasitics, corners, lvs, constrained,
exceptions, sdc, bench (16 of 16), power (136.3 mW), macros, routing, gatesim (24 of 24), ir, drc,
mutants (28 of 30 and 18 of 20) and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-2 (r8)
     - signoff-3 (r9)
   * - setup at SS
     - -319.5 ps, 1,715 of 24,217 endpoints, -108.3 ns
     - -140.9 ps, 1,264 of 24,335 endpoints, -40.0 ns
   * - setup at TT and FF
     - -10.0 ps at TT, 2 endpoints from ``core_rst_n``
     - +33.8 ps at TT, +106.1 ps at FF
   * - hold
     - +3.1 ps at FF (+8.8 at TT, +15.0 at SS)
     - +0.4 ps at FF (+12.7 at TT, +23.5 at SS)
   * - port-register skew of core_clk at SS
     - 47.8 ps (1 of 757) against 44.5 ps
     - 75.5 ps (2 of 752), ``u_core.u_stash.aux_decrement`` early
   * - slew over 150 ps
     - 4 pins at each corner, clock-gate leaf buffer inputs, worst 226 ps
     - 1 pin at each corner, the output port ``scan_out[15]``, 238.8 ps at SS
   * - clock pin slew at TT
     - not recorded
     - 27.3 ps, none over 60 ps
   * - static IR drop
     - VDD 1.96%, VSS 1.29%
     - VDD 1.96% (12.3 mV at the tile-7 bank), VSS 1.32%
   * - rtl
     - 3,859 of 11,037 registers, ``desc_out_valid`` differs
     - 3,854 of 11,093 registers; all 171 outputs and 2,299 macro inputs proved
   * - power at SS
     - 136.1 mW
     - 136.3 mW

The worst setup path at SS no longer crosses the block. It runs from the engine's state register
``u_core.u_engine.state[1]`` through about 40 levels of the sweep's key select and compare into
``u_core.u_engine.sweep_expire[0]``, all within the engine, and needs an RTL answer. The stage-0
descriptor register into ``table_mac_function_match`` follows at -138.4 ps. The output port
``scan_out[15]`` leaves chain 15 through a long unbuffered wire.

Own checks on r9's database (``make own-checks`` beside the run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - pass, self-test pass
   * - outputs known after reset (four-state)
     - pass on both resets (316 core and 55 ring samples, 0 misses); the self-test now plants its
       fault behind ``u_core.desc_out_valid`` and ``u_ring_node.ring_out_valid`` and catches both
   * - cells
     - pass: 82,136 cells, SLVT 20.3%, hold buffers 2,596 (1.67% of cell area)
   * - clock tree at SS
     - fail: core_clk registers 362.9 to 488.9 ps, skew 126.0 ps, insertion 488.9 ps; banks 360.9
       to 383.5 ps
   * - layout
     - pass: utilization 60.8%, outline and chains as the floorplan gives

The worst setup path at SS and the worst hold path at FF are in ``runs/signoff-3-paths.txt``.
``make signoff-a0`` ended with status 2 because the clock tree check failed.

Release run
===========

``signoff run signoff/lifou_sg.toml --release -j 8 --out build/signoff/release_a0`` on r9's
database, 30 minutes::

    SIGNOFF FAIL lifou_sg (not signed off): 25 passed; failed: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The run started at commit 00d7650 with this record's pending list, and RTL change 3 was merged
into the checkout two minutes later, while it ran. Its design, bench, coverage, mutants and rtl
items therefore read the RTL with change 3, and its layout items r9's files, so it is not a release
run of one commit. With that RTL, rtl proved all 171 outputs and 2,299 macro inputs of r9's
netlist and left 3,824 of 11,922 registers not shown equal (the 784 copies have no partner in r9);
the bench passed its twelve runs and the mutants 28 of 30 and 18 of 20. The failed items are the
misses on the pending list, which a release does not accept. The record check passed, every main
figure within 2% of ``runs/signoff.csv``. No release run was made on one commit.
