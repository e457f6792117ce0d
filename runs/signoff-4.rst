=============================================
signoff-4: sign-off of the fourth routed build
=============================================

``make signoff-a0 NUM_CORES=12`` at commit 1f6bfd5 on r10's routed database (RTL of commit
02d27ed with change 3, flow of commit 5230229; the commits after 42e66c7, at which r10 was built,
touch only eco/ and records). Make wrote A0's hand-off views to build/views/a0 and ran
``signoff run signoff/lifou_sg.toml -j 12 --out build/signoff/full --record`` with the own checks
beside it, while B0's repair ran on four more threads. The run took 33 minutes and wrote
``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN lifou_sg (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failed item is on the pending list. Passed: lock, size, placement, design, structure, grid,
crossings, equiv, coverage (lines 98.4%, branches 97.9%), parasitics, corners, lvs, constrained,
exceptions, sdc, bench (16 of 16), power (138.0 mW), macros, routing, gatesim (24 of 24), ir, drc,
mutants (28 of 30 and 18 of 20) and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-3 (r9)
     - signoff-4 (r10)
   * - setup at SS
     - -140.9 ps, 1,264 of 24,335 endpoints, -40.0 ns
     - -123.6 ps, 1,306 of 25,903 endpoints, -43.5 ns
   * - setup at TT and FF
     - +33.8 ps at TT, +106.1 ps at FF
     - +30.5 ps at TT, +112.4 ps at FF
   * - hold
     - +0.4 ps at FF (+12.7 at TT, +23.5 at SS)
     - +4.9 ps at FF (+10.8 at TT, +14.6 at SS)
   * - port-register skew of core_clk
     - 75.5 ps at SS (2 of 752)
     - 51.6 ps at SS (143 of 752), 47.5 at TT and 51.4 at FF (1 of 752 each)
   * - slew over 150 ps
     - 1 pin at each corner, the output port ``scan_out[15]``, 238.8 ps at SS
     - 18 pins at SS and TT, 17 at FF, all clock leaf buffer inputs, worst
       ``clkbuf_leaf_131_core_clk_regs/A`` at 217.5 ps at SS
   * - clock pin slew at TT
     - 27.3 ps
     - 41.8 ps, none over 60 ps
   * - static IR drop
     - VDD 1.96%, VSS 1.32%
     - VDD 1.97% (12.4 mV at the tile-7 bank), VSS 1.33%
   * - rtl
     - 3,854 of 11,093 registers; all 171 outputs and 2,299 macro inputs proved
     - 3,814 of 11,922 registers; all 171 outputs and 2,299 macro inputs proved; 68 RTL
       registers without a partner
   * - power at SS
     - 136.3 mW
     - 138.0 mW
   * - wire and vias
     - 830,294 um, 952,178 vias
     - 839,669 um, 976,828 vias

The worst setup path at SS starts at a maintenance row register of tile 7, which is launched at
462.8 ps behind its clock gate, crosses the block through eight repeaters (about 300 ps of wire)
into the core's row select, and ends in the stash's sweep compare at
``u_core.u_engine.sweep_expire[0]``. RTL change 3 took the table compare out of the worst paths.
The sweep path needs an RTL answer of its own: the select or the row must be registered near the
stash.

The slew misses are new. One level-5 clock buffer (``clkbuf_5_26_0_core_clk_regs``) drives 16
leaf buffers spread over 45 by 24 um, and its farthest loads see 217 ps. The port-register skew
now fails on many registers at SS by a few ps (worst ``u_core.u_stash.binding[562]``, late).

Own checks on r10's database (``make own-checks`` beside the run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - pass, self-test pass
   * - outputs known after reset (four-state)
     - pass, self-test pass
   * - cells
     - pass: 83,337 cells, SLVT 19.1%, hold buffers 3,951 (2.48% of cell area)
   * - clock tree at SS
     - fail: core_clk registers 391.7 to 511.7 ps, skew 120.0 ps, insertion 511.7 ps; banks
       347.4 to 403.8 ps
   * - layout
     - pass: utilization 61.3%, outline and chains as the floorplan gives

The worst setup path at SS and the worst hold path at FF are in ``runs/signoff-4-paths.txt``.
