==========================================
place-1 and place-2: the first placements
==========================================

gp-2: blanket exceptions after the scan swap
============================================

Global placement with the timing-driven passes off finished in 151 s (gp-1 had been stopped
after 45 minutes inside the first timing-driven repair). Its timing report showed every core path
against a 889 ps maximum delay without clock latency, in the path group ``path delay``. The
floorplan's written SDC held the window crossing exceptions without their endpoints::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {core_clk}] 889.0000
    set_false_path -hold\
        -from [get_clocks {core_clk}]

The scan swap deletes every flop and creates its SDFH twin. The exceptions named the deleted
flops, so they lost their endpoints and became blanket exceptions on both clocks, hold included.
The swap now takes the crossing exceptions off before it deletes anything and reads the flow SDC
again afterwards (``flow/scan_swap.tcl``); unsetting them afterwards crashed OpenSTA. The written
SDC then has each exception with its own cells again.

The same report showed scan_en as a ring_clk input reaching every core flop with a 5 ps edge
relation, and later a 889 ps setup budget on its 10,951 SE pins. The flow SDC now budgets
scan_en on core_clk only and does not repair its setup (it changes only at the 100 MHz test
clock); its hold and the scan data paths stay timed.

place-1: where the time went
============================

With the exceptions fixed, buffering (``repair_design``) took 45 minutes, most of it after the
scan_en tree was built, where each of the last 15,000 nets took up to 3 s. A stack of the process
showed the time in the parasitic reduction of the cap-limit check. The cause was not found. The
setup repair that followed reached -305 ps on the policy's count path and was stopped. Before
repair, timing at global placement had named the paths that RTL had to change:

.. list-table::
   :header-rows: 1

   * - Path
     - Before repair
     - Change
   * - Function bits (S5) through the 64-way count and limit read to the S6 compares
     - -1,287 ps
     - Function decoded and limit read at S5, count candidates added at S6 (commit 96e4811)
   * - Slot compares through the verdict to the event queue's chip enable
     - -310 ps
     - Push register, the event written a cycle after S7 (commit 96e4811)
   * - Slot compares through hit select and policy to the stash bindings and counts
     - -422 to -460 ps
     - Tile reduction moved into S6, match and flap as single bits (commit 5f003f2)

place-2 (r2): placed at RTL 96e4811
===================================

Synthesis, floorplan, global placement and buffering (51 minutes) ran on commit 96e4811, then
setup repair at both corners with 20% of the failing endpoints as the TNS target, and detailed
placement. From ``flow/report_place.tcl`` on the placed database, with placement parasitics::

    worst slack max -44.17
    worst slack min -6.54
    tns max -33828.65
    cells 61232, SLVT 8210 (13.4%), cell area 9245 um2, macros 23174 um2, core 56471 um2, utilization 57.4%

.. list-table::
   :header-rows: 1

   * - Figure
     - After buffering
     - Placed
   * - WNS at SS
     - -444 ps
     - -44.2 ps
   * - TNS
     - -963 ns
     - -33.8 ns
   * - Cells
     - 60,872
     - 61,232
   * - SLVT share
     - 10.4%
     - 13.4%

The worst path runs from the S2 descriptor register through the hash (ten XOR levels) and the
bucket-reuse compares to the engine's request registers, the grant that the plan names as a risk.
The failing endpoints (up to 2,000 paths) are the stash bindings (119), the window's limit
registers (about 750, from the reset port through 17 buffer levels), the count array (about 650,
from the decrement queue head) and the descriptor output registers (41, from the reset port).
The last three are changed in commit 5f003f2 (decrement stage, late reset of the window and the
event queue) and were not yet placed. The reset path to the output registers and to the tiles'
bank enables remains: the reset port's 355 ps input budget leaves about 500 ps to reach every
core register.

The clock step's log of place-2 shows that synthesis merged the equal bank address registers of
the four tiles of each way (tiles 0 to 3 use ``g_tile[3].u_tile.bank_address``), against the
floorplan's plan of bank registers above each tile. A ``(* keep *)`` on the signals, tried in a
synthesis of its own, left the netlist unchanged and was not kept.

The clock step's log of place-2 shows that synthesis merged the equal bank address registers of
the four tiles of each way (tiles 0 to 3 use ``g_tile[3].u_tile.bank_address``), against the
floorplan's plan of bank registers above each tile. A ``(* keep *)`` on the signals, tried in a
synthesis of its own, left the netlist unchanged and was not kept.

Hold is with ideal clocks and means nothing before the tree. Setup was repaired with 20% of the
failing endpoints as the TNS target to keep the run short, so TNS is not what a full repair
gives.

place-3 (r3): placed at RTL 5f003f2
===================================

The same steps on commit 5f003f2, with the S7, decrement and window reset changes::

    worst slack max -60.63
    worst slack min -9.00
    tns max -21013.60
    cells 61986, SLVT 7750 (12.5%), cell area 9201 um2, macros 23174 um2, core 56626 um2, utilization 57.2%

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2 (96e4811)
     - place-3 (5f003f2)
   * - WNS at SS
     - -44.2 ps
     - -60.6 ps
   * - TNS
     - -33.8 ns
     - -21.0 ns
   * - Stash binding endpoints failing
     - 119
     - 0
   * - Window limit endpoints failing
     - about 750
     - 0

The stash and window groups are gone and TNS fell by a third, but WNS is 16 ps worse. The worst
path is again the S2 hash and grant into ``u_core.u_engine.request_clear``, now 893 ps long
against 832 ps; the repair reached it with a different result in this run. The remaining failing
groups are the descriptor output registers (80, from the reset port), the new decrement select
registers (62, from the queue head and the pushed decrements) and the count array. The grant
path needs an RTL change: the engine updates its request registers from the grant in the cycle
the grant is resolved.
