==========================
b0-r19: B0's ECO on r19
==========================

B0 of RTL change 9 is ``make -f eco/eco.mk eco`` on r19's routed database, with eco/ unchanged
since b0-r17 (commit 78bb666's steps, as on b0-r17 and b0-r18). It starts from A0's
``6_final.odb`` and its extraction, under B0's constraints (10 ps of hold uncertainty, 100 ps
data slew, 75 ps clock slew), and may add or resize cells but moves no start cell.

Repair and global route (run b0-r19-2 on r19-third)
===================================================

The first run of these two steps (b0-r19, on r19-again) was lost with its build folder. They ran
again on r19-third (runs/r19.rst, section Third build) with ``make -f eco/eco.mk
.../eco_2_groute.odb NUM_CORES=6`` at commit c1b535f, beside A0's release run at 6 threads, and
gave the same figures. The repair on A0's extraction took 7 minutes and the global route with its
repairs 20 minutes. Each step prints its running count of changes against the budget (6% of A0's
86,437 instances, 5,187) and its worst setup and hold at SS, under B0's constraints, on the
extraction for the first steps and on global routes from ``global route`` on::

    eco step start: added 0, resized 0, 0 of a budget of 5187; setup -175.0 ps, hold -1.1 ps
    eco step clock: added 0, resized 2, 2 of a budget of 5187; setup -166.1 ps, hold -4.4 ps
    eco step tree: added 0, resized 3, 3 of a budget of 5187; setup -166.1 ps, hold -4.4 ps
    eco step hold: added 12, resized 3, 15 of a budget of 5187; setup -166.1 ps, hold 3.1 ps
    eco step slew: added 240, resized 10, 250 of a budget of 5187; setup -247.3 ps, hold -73.8 ps
    eco step setup: added 240, resized 10, 250 of a budget of 5187; setup -247.3 ps, hold -73.8 ps
    eco step final: added 2186, resized 10, 2196 of a budget of 5187; setup -247.3 ps, hold 3.0 ps
    eco step global route: added 2186, resized 10, 2196 of a budget of 5187; setup -255.7 ps, hold -1.8 ps
    eco step slew at global route: added 2617, resized 32, 2649 of a budget of 5187; setup -276.4 ps, hold -1.8 ps
    eco step setup at global route: added 2742, resized 786, 3528 of a budget of 5187; setup -143.7 ps, hold -1.8 ps
    eco step hold at global route: added 2747, resized 786, 3533 of a budget of 5187; setup -147.4 ps, hold 3.1 ps

(from build/eco/logs/asap7/lifou_sg/b0/eco_1_repair.log and eco_2_groute.log). A0 starts at
-1.1 ps of hold under B0's 10 ps. The data slew repair for B0's 100 ps limit costs 81 ps of setup
on the extraction (-166.1 to -247.3 ps) and leaves hold at -73.8 ps, and the last hold repair on
placement estimates then adds 1,946 cells. The setup repair on global routes brings the estimate
back to -143.7 ps. On b0-r17 the extraction read 41 ps worse than the global routes, so B0's
sign-off may read worse than A0's -175.0 ps; that is not known until B0 is routed and extracted.

Not run yet
===========

B0's detailed route of every net (1 hour 17 minutes at 12 threads on b0-r17), its extraction and
GDS, the change list and the frozen check's list of clock buffers resized in place (``make -f
eco/eco.mk frozen-except-b0``), B0's sign-off and own checks (``make -f eco/eco.mk signoff-b0``)
and B0's views (``make -f eco/eco.mk views-b0``) have not been run on r19. The database of the
global route above is kept in the build folder outside the repository, and the next step starts
from it when it is still at hand.
