=====================================
place-5: the grant a cycle late (r5)
=====================================

place-5 ran synthesis, floorplan and placement with setup repair on commit 2a6269f, whose RTL
takes the S2 hash and grant off the engine's request registers, puts the count array on the late
reset and decodes the decrement select ahead of the S7 reservation. The flow is that of commit
23b02da, with four threads while other runs shared the machine (setup repair took 39 minutes).
From ``flow/report_place.tcl`` on the placed database, with placement parasitics and ideal
clocks::

    worst slack max -48.40
    worst slack min -9.30
    tns max -2246.75
    cells 65459, SLVT 10052 (15.4%), cell area 9455 um2, macros 23174 um2, core 56771 um2, utilization 57.5%

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4 (RTL 5f003f2)
     - place-5 (RTL 2a6269f)
   * - WNS at SS
     - -83.2 ps
     - -48.4 ps
   * - TNS
     - -26.6 ns
     - -2.2 ns
   * - Failing count endpoints (of 2,000 paths listed)
     - over 600
     - 8
   * - Cells
     - 64,039
     - 65,459

The remaining failing endpoints, by group::

    13 u_core.u_engine.request_row[*]$_DFFE_PP_
    12 u_core.desc_out_data[*]$_SDFF_PN0_
     7 u_core.u_stash.g_entry[*].u_entry_gate.u_cell
     6 u_core.u_engine.walk_index[*]$_DFFE_PP_

The engine's own hash into ``request_row``, the reset port into the output registers and the
stash entries' clock-gate enables are next. The last is also the worst path after the clock tree
(cts-2), where the gate's clock arrives ahead of the registers that launch its enable. place-5
was not taken further than placement.
