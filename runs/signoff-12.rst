=========================================================
signoff-12: r18, the first full sign-off of RTL change 8
=========================================================

r18 is ``make final NUM_CORES=12`` from a clean build folder at commit b1853cf (runs/r18.rst). The
sign-off is ``make signoff-a0 NUM_CORES=8 SIGNOFF_OUT=build/signoff/signoff-12`` at commit
dccc8a8, which wrote A0's views and ran ``signoff run signoff/lifou_sg.toml -j 8 --out
build/signoff/signoff-12 --record`` with the own checks of ``make own-checks`` beside it, then
``make check-learn-rate``. It shared the machine with B0's repair and global route at 6 threads
and then with B0's detailed route at 12 threads, and took 41 minutes. Build inputs (rtl/, flow/)
are those of b1853cf.

Verdict::

    SIGNOFF FAIL lifou_sg (not signed off): 24 passed; failed: clocks, electrical; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

clocks and electrical failed only on their pending rows, which no longer had a miss under them
("nothing fails under the pending row lifou_sg:clocks: remove the row", and the same for
electrical). Every measured item of both passed. The two rows were removed, and ``signoff run
signoff/lifou_sg.toml --only clocks,electrical,slack -j 3 --out build/signoff/signoff-12-rows``
(run signoff-12-rows) was run on the same database with the new rows; its result is below. The own
checks passed 5 of 6 (check-clock fails), and ``make check-learn-rate`` fails on 49.8 cycles a
learn.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (signoff-11, RTL change 7)
     - r18 (signoff-12, RTL change 8)
   * - setup at SS, endpoints, total
     - -60.0 ps, 897 of 26,758, -11.8 ns
     - -112.5 ps, 1,215 of 26,758, -29.6 ns
   * - setup at TT and FF
     - +76.5 and +133.4 ps
     - +48.0 and +121.7 ps
   * - hold at SS, TT, FF
     - +22.2, +14.3, +3.3 ps
     - +23.0, +13.9, +8.6 ps
   * - port-register skew at SS, TT, FF (44.45 ps)
     - 74.5, 60.6, 53.4 ps (8 of 805 over)
     - 23.7, 19.2, 17.8 ps (none over)
   * - register clock pin slew at TT (60 ps)
     - 45.2 ps
     - 32.7 ps
   * - slew at SS (150 ps)
     - 3 clock buffer inputs over, worst 167.0 ps
     - none over, worst 123.3 ps
   * - core_clk insertion and skew at SS (``make check-clock``)
     - 449.9 and 130.4 ps
     - 403.0 and 72.1 ps
   * - power at SS, IR drop VDD and VSS
     - 133.4 mW, 1.96% and 1.16%
     - 133.8 mW, 1.97% and 1.14%
   * - bench on gates (synthesised and final netlists)
     - 24 of 24
     - 24 of 24
   * - bench on RTL, lines, branches, mutants
     - 16 of 16, 98.3%, 97.8%, pass (survivors 7, 15, 104, 105)
     - 16 of 16, 98.3%, 97.9%, pass (the same survivors)
   * - equiv, lvs, drc, routing, grid, crossings, placement, macros, structure
     - pass
     - pass
   * - command's rtl item
     - 3,080 of 12,349 registers' next states differ
     - 3,085 of 12,349 registers' next states differ
   * - own check-rtl
     - 12,359 registers paired, 14,836 points proved
     - 12,359 registers paired, 14,836 points proved, planted inverter caught
   * - cells, SLVT, hold buffers (``make check-cells``)
     - 85,970, 19.0%, 3,047 (1.84% of cell area)
     - 85,662, 20.0%, 2,117 (1.27% of cell area)

Setup
=====

``runs/signoff-12-paths.txt`` (``scripts/path_excerpt.sh``) holds the worst path of each corner.
The worst at SS starts at relocation register 0 (``u_engine.relocation_binding[205]``), whose
clock arrives at 377.5 ps behind the register's own clock gate, and runs through the side write's
binding mux and the stash's key compare of the side write into the enable of stash entry 3's clock
gate. That gate's clock pin is reached at 219.4 ps, from a leaf of the gates' tree, so the gating
check loses about 158 ps to the clock. The reset input ``core_rst_n`` into the output registers
``desc_out_data`` is the worst path at TT and FF, where it is met. The failing endpoints were not
sorted by unit on r18.

The mux and the compare were in RTL change 7 too, with the same register select. What changed
with RTL change 8 is that a withdrawn walk can end in register 0, so the register-0 side of the
mux now carries side writes in the logic as well as in timing.

Own checks
==========

check-scan, check-reset, check-cells, check-layout and check-rtl pass; check-clock fails on
insertion (403.0 ps against 400) and skew (72.1 ps against 30), with registers from 330.9 to
403.0 ps and the macros from 307.1 to 332.3 ps. A scratch OpenROAD session on the final database
and extraction at SS sorted the core_clk register clock pins by arrival (median 356.0 ps). The
latest are the stash's binding registers behind the entry clock gates, up to 403.0 ps at
``u_stash.binding[617]``, and the earliest the pipeline's data registers ``data[0]`` from 330.9
ps, with the engine's refresh queue entry 6 and the output registers ``desc_out_data`` among the
earliest 300. check-rtl paired all 12,359 registers of the
netlist by name (7 registers of the RTL removed by synthesis and proved constant), proved 14,836
points in 166 s and caught its planted inverter.

The command's rtl item reports 3,085 of 12,349 registers with next states that differ and stays a
'tool:' row on signoff/pending.

Rows run again
==============

signoff-12-rows, with the clocks and electrical rows removed and the slack row rewritten for r18:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 330 s
   OPEN  slack        35 of 36 items passed, 331 s
   PASS  clocks       16 of 16 items passed, 966 s
   SIGNOFF PARTIAL lifou_sg (not signed off): 2 passed; open: slack

With the rows removed, clocks and electrical pass and slack stays open under its new row. Only
these three groups were run again, so signoff-12's verdict stands as recorded above. A full run
with the new rows would give SIGNOFF OPEN if every other item repeats, and that run has not been
made.
