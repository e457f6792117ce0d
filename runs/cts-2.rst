=====================================
cts-2: clock tree on place-3 (trial)
=====================================

The clock step ran on place-3's database (commit 5f003f2) with BUFx12 LVT tree buffers, the 17
bank clock pins hung one level above their nearest ungated leaf, and the stock setup and hold
repair. Setup repair of all 2,060 failing endpoints made 430 moves in 22 minutes and was
stopped::

     430* |       0 |     273 |       95 |      3 |    79 |    +0.0% | -182.620 |   -42652.1 |   -95796.5 |   2060 | u_core.u_stash.g_entry\[1\].u_entry_gate.u_cell/ENA

The step was run again with hold repair only (``flow/clock_post.tcl``), setup being left to the
global route. It finished in about 10 minutes::

    worst slack max -278.84
    tns max -91670.44
    [INFO RSZ-0046] Found 3013 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8093 hold buffers.
    worst slack min 9.12

``scripts/check_clock_tree.tcl`` on that database, with placement parasitics, at SS::

    core_clk registers: 10609 clock pins, arrival 422.9 to 550.6 ps, skew 127.7 ps
    core_clk macros: 17 clock pins, arrival 440.8 to 507.0 ps, skew 66.3 ps
    ring_clk registers: 181 clock pins, arrival 111.2 to 116.0 ps, skew 4.9 ps

Of the 551 ps, the wire from the west clock pin to the root takes 137 ps through five repeaters,
two delay buffers that the tree builder put ahead of the register tree take 50 ps, and the
register tree has seven BUFx12 levels. ``report_clock_latency`` printed 220 to 550 ps for the
same tree; its minimum is at the fast corner, since both corners are loaded, so it is not the
skew at SS.

The worst setup path after the tree is a stash entry's clock-gate enable, launched at 490 ps
from the engine's state register and checked at the gate's own clock pin, which the tree builder
feeds from a separate, shallower tree of the 116 clock gates. Its data path alone is 876 ps.

Scratch runs on the same database
=================================

Each built the tree in a session of its own, hung the banks unless the table says otherwise,
and ran no repair. Slack is with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - Hold
     - TNS
   * - a
     - ``-balance_levels``
     - -273.2
     - -107.2
     - -89.6 ns
   * - b
     - ``-no_insertion_delay`` (one tree with the gates)
     - -285.4
     - -155.9
     - -154.4 ns
   * - c
     - stock, banks not hung
     - -273.2
     - -65.9
     - -88.5 ns
   * - d
     - ``-no_insertion_delay``, banks not hung
     - -224.4
     - -118.7
     - -151.8 ns
   * - e
     - clock gates hung above their nearest leaf like the banks, delay buffers removed
     - -295.9
     - -127.5
     - -162.0 ns
   * - f
     - stock, the tree builder's delay buffers removed
     - -228.7
     - -85.3
     - -91.3 ns

In run f the mean arrival of the 6,035 gated registers (424.2 ps) equalled that of the 4,755
others (421.0 ps), so the gates' tree is balanced on average and the delay buffers only delayed
the register tree. ``flow/clock_post.tcl`` removes them from commit 23b02da on. The spread of
arrivals is within each group, and neither the tree builder's options nor hanging the gates
lower in the tree narrowed it. Balancing each gate's registers by buffers ahead of the gate, and
shortening the 137 ps from the pin to the root, were not tried.
