=====================================
r18: first layout of RTL change 8
=====================================

r18 is ``make final NUM_CORES=12`` from a clean build folder at commit b1853cf, the RTL of RTL
change 8 (runs/rtl-change-8.rst) with the flow of r17, whose clock step options stay off. It was
placed anew. The flow's inputs other than rtl/ are those of r17's build.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup at SS
   * - synthesis, floorplan, placement
     - 12 minutes
     - n/a
   * - clock tree
     - 6 minutes
     - n/a
   * - global route with repair
     - 22 minutes
     - -148.5 ps, -9.3 ns, 0 overflow (24.7% of free tracks on M2 to M7)
   * - first detailed route
     - 1 hour 14 minutes, 38.0 GB, 12 threads
     - 0 violations
   * - hold stage on the extraction
     - 11 minutes
     - -109.5 ps on the extraction before its repair, -110.2 ps on global routes after it
   * - second detailed route
     - 1 hour 29 minutes, 37.1 GB, 12 threads
     - 0 violations

The first detailed route shared the machine with bench runs at 3 to 6 threads and a CI check at 4
threads, the second ran alone.

A scratch timing session on the global route's database gave the worst path from the reset input
``core_rst_n``, whose input delay is taken at the mean register arrival, through the reset logic
of the output register ``desc_out_data[36]``. An AND3x4 on that net drove 60.7 fF with a 127 ps
slew into a 200 ps repeater. The next paths were the engine's side write into stash entry 3's clock
gate (-100.9 ps) and the reset input into tile 7 (-83.9 ps).

Picture
=======

``make pictures`` drew ``doc/images/route.png`` and ``doc/images/congestion.png`` from r18's final
database. The global route used 24.7% of free tracks on M2 to M7, with no gcell over 100%.

Sign-off
========

The full sign-off of r18 is signoff-12 (``runs/signoff-12.rst``), with the own checks and the
hand-off views.
