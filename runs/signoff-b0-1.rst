=====================================
signoff-b0-1: first sign-off of B0
=====================================

``make -f eco/eco.mk NUM_CORES=12 ECO_CORES=4 signoff-b0`` at commit 1f6bfd5 on run b0-r10, the
ECO on r10's routed database (runs/closure-4.rst). It ran
``signoff run signoff/lifou_sg_b0.toml -j 12 --out build/signoff/b0 --record`` and then B0's own
checks, beside two release runs (below). The sign-off took 35 minutes and wrote B0's rows of
``runs/signoff.csv``.

Verdict::

    SIGNOFF FAIL lifou_sg_b0 (not signed off): 25 passed; failed: rtl, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

None of the failed items was on the pending list when it ran; each is there now. Passed: lock,
placement, design, size, structure, grid, equiv (B0's netlist against A0's), bench, coverage,
crossings, macros, frozen, parasitics, corners, lvs, power, constrained, exceptions, sdc, ir,
routing, gatesim, drc, mutants and goals.

The frozen check keeps ports, logic, clock tree, pins, pin order and outline, and passes with the
three clock buffers resized in place under its ``except`` entry. Its figures: 232 cells added, 0
removed, 872 resized, 99 moved and 60,228 nets rerouted. The electrical check reads B0's 100 ps
from B0's constraints (its items say "at most 0.1" where A0's say 0.15), so B0's data limit is
the command's own. It applies that one limit to clock pins too; the 75 ps clock limit is the own
check ``check-b0-clock-slew``.

.. list-table::
   :header-rows: 1

   * - Check
     - A0 (signoff-4, r10)
     - B0 (b0-r10)
   * - setup at SS
     - -123.6 ps, 1,306 endpoints, -43.5 ns
     - -112.4 ps, 474 endpoints, -13.7 ns
   * - setup at TT and FF
     - +30.5 and +112.4 ps
     - +58.0 and +118.1 ps
   * - hold (B0 with 10 ps)
     - +14.6 ps at SS, +4.9 ps at FF
     - +9.6 ps at SS, +0.5 ps at FF
   * - port-register skew of core_clk at SS
     - 51.6 ps (143 of 752)
     - 50.0 ps (57 of 752); met at TT and FF
   * - slew
     - 18 pins over 150 ps at SS
     - 1,253 pins over 100 ps at SS, 59 at TT, 56 at FF; worst ``wire14505/A`` at 257.4 ps
   * - static IR drop
     - VDD 1.97%
     - VDD 1.97%
   * - power at SS
     - 138.0 mW
     - 138.1 mW
   * - wire and vias
     - 839,669 um, 976,828 vias
     - 838,151 um, 974,283 vias

The worst setup path at SS now runs inside the stash, from an entry's binding register through
the key compare and the entry select into the MAC compare at ``hit_mac_function_match``. The ECO
repaired A0's sweep path under it but not this one.

Own checks on B0's database (``make -f eco/eco.mk own-checks-b0``, 5 passed and 2 failed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO budget (``scripts/check_eco_budget.py``, frozen figures of this run)
     - pass: 1,203 of 83,354 instances, 1.44%
   * - clock pin slew against 75 ps
     - fail at SS: 71 of 18,301 clock pins over, worst ``clkbuf_leaf_26_core_clk/A`` at 144.0 ps;
       the check stops at the first corner that fails, so TT and FF were not run
   * - scan shift through every chain
     - pass, self-test pass
   * - outputs known after reset
     - pass, self-test pass
   * - cells
     - pass: 83,569 cells, SLVT 19.9%, hold buffers 4,009 (2.53% of cell area)
   * - clock tree at SS
     - fail: core_clk registers 392.3 to 515.3 ps, skew 123.0 ps; banks 347.6 to 406.3 ps
   * - layout
     - pass: utilization 61.3%

The worst setup path at SS and the worst hold path at FF are in ``runs/signoff-b0-1-paths.txt``.

Release runs
============

``signoff run signoff/lifou_sg.toml --release -j 6 --out build/signoff/release_a0`` on r10 and
``signoff run signoff/lifou_sg_b0.toml --release -j 4 --out build/signoff/release_b0`` on b0-r10,
both started at commit b7fccd4 with RTL, flow and eco/ as in the sign-off runs above, without
``--record``::

    SIGNOFF FAIL lifou_sg (not signed off): 25 passed; failed: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL lifou_sg_b0 (not signed off): 26 passed; failed: rtl, slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults

A release accepts no pending row, so the four open checks of each revision fail, with the same
figures as the sign-off runs. The record check passes in both, 20 of 20 figures equal to
``runs/signoff.csv``. A first A0 release run, started beside B0's sign-off and B0's release run,
was killed by the kernel's out-of-memory handler after 6 minutes and was run again alone.
