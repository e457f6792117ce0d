# Lifou-SG

Lifou-SG is the IPv4 source-guard and address-learning table of a 400 GbE SmartNIC. It takes one
128-bit host-transmit descriptor per core cycle, checks its source MAC and IPv4 against a two-way
cuckoo table of 4,096 learned and static bindings, and returns the descriptor with an 8-bit verdict
(permit, learned, moved, spoof drop, quota drop or flap-locked) exactly 7 cycles later. Learn
limits and counts for 64 functions, move counting and flap lock sit beside the table, a
maintenance engine shares the banks with the lookups, and a node on the chip's 32-bit register
ring reaches the configuration and an event queue. The block is one flat level, `lifou_sg`, in
ASAP7 at 1.125 GHz (889 ps) with a 200 MHz ring clock, with sixteen fakeram_256x128 table banks
and one fakeram_256x64 event queue.

![Routed lifou_sg: the sixteen banks along the south edge as eight tiles, the event queue on the north edge, signal wires by layer from M2 to M7](doc/images/route.png)

The picture is the routed block of run r19 (RTL change 9, commit 5214b2a), drawn from its final
database by `scripts/route_picture.py`: banks and the event queue outlined, wires by layer.
`doc/images/congestion.png` (`scripts/congestion_map.py`) is the same build's global-route demand
against free tracks (25.4% of free tracks used on M2 to M7), and `doc/images/placement.png` the
placement of run place-2.

## Status

Neither revision is signed off. The RTL is RTL change 9 (runs/rtl-change-9.rst): every access of a
relocation walk gives up after its grant wait, as rule 8 of the specification requires (RTL change
8, runs/rtl-change-8.rst), and a walk's accesses wait 64 to 71 cycles where other accesses wait 8
to 15, so that few walks give up under rotating flows. RTL change 7's repairs
(runs/rtl-change-7.rst) stand beneath both. Its A0 layout is build r19 (commit 5214b2a), built
a second time from a clean build folder at commit 6999989 with the same figures (run r19-again).
B0 of r19 has not been finished: its ECO's repair and global route have run on r19-again, but
not its detailed route, sign-off, own checks or views. The last finished B0 layout is b0-r17 on
r17 (RTL change 7, eco/ of commit 78bb666), so the B0 figures below are b0-r17's, and b0-r17
still has the walk fault. r18 (RTL change 8) and its ECO b0-r18 are replaced by r19 and were not
signed off as a pair. Release 1.2, declared further down, is r17 and b0-r17 and still has the
walk fault; no release of RTL change 8 or 9 has been declared. Both RTL changes were laid out
anew, so no ECO or metal patch was made for them.

- A0 is build r19: `make final NUM_CORES=12` at commit 5214b2a (runs/r19.rst), from the global
  placement of a first build of RTL change 9 (r19-first) whose placement repair had stalled on
  the late reset register's output. The flow now moves that register from the reset pin to the
  mean of its loads before placement's setup repair. Global route ended at -129.8 ps after its
  repair, and both detailed routes with 0 violations (1 hour 16 minutes and about 1 hour 26
  minutes at 12 threads, 38.4 GB). Built again from a clean build folder at commit 6999989 (run
  r19-again, 4 hours 57 minutes), it gave the same figures at every stage, and its release run
  (release-a0-3, stopped before its verdict) the same setup and port-register figures as signoff-13 (runs/r19.rst).
- A0's sign-off, signoff-13 (the steps of `make signoff-a0` at commit 8ae3296, 10 threads,
  runs/signoff-13.rst), gives `SIGNOFF FAIL`: 25 checks passed; clocks failed on the port
  registers at SS (47.7 ps against 44.45, 2 of 812 over, met at TT and FF), and rtl ('tool:') and
  slack are open. Setup at SS misses by 175.0 ps over 2,500 endpoints (-152.6 ns), from the
  engine's state register through the write data source decode and 13 repeaters into tile 0's
  write data; most failing endpoints lie on high-fanout control nets that cross the block. TT and
  FF setup and hold at every corner are met. No pin reads over 150 ps, and register clock pins
  are at most 33.9 ps at TT. Bench on gates, equiv, drc, lvs, routing, power (134.3 mW) and IR
  drop (VDD 1.96%, VSS 1.16%) pass. A0's views of r19 were written by `make views-a0`.
- A0's own checks (`make own-checks`, beside signoff-13) pass 5 of 6. The clock check gives
  registers from 332.6 to 414.2 ps, so insertion (414.2 ps against 400) and skew (81.6 ps against
  30) miss. The cell check gives 86,437 cells, 19.8% SLVT and 2,409 hold buffers (1.44% of cell
  area), and check-rtl proves 14,843 points with all 12,366 registers paired.
- r18 (RTL change 8) was signed off as signoff-12 (runs/signoff-12.rst: setup -112.5 ps, port
  registers 23.7 ps), and its ECO b0-r18 was routed but not signed off. Both are replaced by r19.
- B0 of r17 is run b0-r17: `make -f eco/eco.mk eco` on r17 with eco/ of commit 78bb666, which
  changed 3,126 of A0's 85,987 instances (3.64%), none moved. Its sign-off, signoff-b0-5
  (runs/signoff-b0-5.rst), gives `SIGNOFF FAIL`: 25 checks passed; clocks failed, and rtl, slack
  (-116.7 ps from the reset input) and electrical (1,267 pins over 100 ps) are open. Hold is met at
  every corner with B0's 10 ps. B0's own checks pass 6 of 8 (35 clock pins over 75 ps, insertion
  451.6 ps and skew 128.0 ps).
- B0's [frozen] table keeps placement (the macros too) and the M8 and M9 grid with their vias,
  and excepts only the clock buffers that the change list names as resized in place, written by
  `scripts/frozen_except.py` (5 on b0-r17). On b0-r17 all 12 of its items pass. The check has not
  been seen failing on a moved tree buffer. The committed list is b0-r18's (2 buffers) and is
  written anew when B0 of r19 is run.
- Scan chains of r19 (`scripts/scan_shift.py` on the final netlist, shift through every chain
  passes): chains 0 to 15 on `core_clk` hold 762 flops each, except chains 0, 3, 6, 9 and 12 with
  761; chain 16 on `ring_clk` holds 179. Every scan flop has only an inverting output and no
  inverter stands between flops, so the chains of 761 and 179 invert and those of 762 do not.
- The learn rate misses the statement of work for three flows that rotate cycle by cycle in one
  group of each way: 68.1 cycles a learn in the worst of 4,096 draws, with a new key on every
  eighth cycle at 78% load, counted by learn verdicts (`make rotating-draws`, run
  rotating-draws-1, runs/rotating-draws-1.rst; signoff/pending row learn_rate). This is a worst of
  draws, not a bound. The bench's own 16 draws give 53.8 (run walk-bench-3, `make
  check-learn-rate`), and on those draws RTL change 8's engine gives 69.6.
- runs/misses.rst lists each open miss with its cause, its recorded attempts and their figures.
- Bench run `refresh_aging` has a phase for the sweep beside queued refreshes (runs/bench-5.rst):
  bindings at age 3 hit at offsets one cycle apart about their visit must be kept when the hit was
  a permit, and bindings at age 3 must expire while the same row of the other way has a refresh
  queued for each slot at the visit. It fails on a copy of the engine whose refresh protection
  takes the other way's queue entries, and on one whose protection ignores the way; both passed
  every run before. The sign-off command's CI groups pass on it (run bench-5, commit fc0bf2e).
- The rtl rows of both revisions are faults of the command, marked 'tool:' on signoff/pending: it
  reports registers as not equal (3,930 of 12,317 on r19, 3,080 on r17 and b0-r17) that exist
  under their RTL names with the RTL's next state. The own check `scripts/check_rtl_registers.py`
  (`make check-rtl`, `make -f eco/eco.mk check-b0-rtl`) stands in and proves every register,
  output and macro input of the routed netlist equal to the RTL in one cycle from equal states
  (runs/rtl-proof-2.rst; on r19 12,366 registers paired and 14,843 points proved).
- The hand-off views of r19 (GDS, LEF abstract, Liberty for SS and FF each written in a session of
  its own, netlist, SPEF and SDC) were written by `make views-a0` to build/views/a0. B0's views of
  r19 have not been written.
- runs/runs.rst lists every run. A0's figures below come from signoff-13 and the own checks beside
  it, B0's from signoff-b0-5 and its own checks on b0-r17, unless a cell names another run.

| Target | Specification | A0 (r19, signoff-13) | B0 (b0-r17 on r17, signoff-b0-5) |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | 7 cycles (RTL change 7; gate-level bench 24 of 24) |
| Learn rate at 80% load | one learn per 32 cycles | 25.1 cycles a learn in bench run workload (a new key every 16th cycle, lookups of random present keys on the others), 19.0 in heavy_flow (a new key every 16th cycle, one present key on the others) and 31.8 in alternating (two present keys whose buckets share one group in each way, alternating, and a new key in those groups every 32nd cycle, each learned, so 31.8 is the offered rate). Each run starts at 3,250 bindings (79.3%), counts inserts over 4,070 cycles and leaves the sweep stopped (SWEEP_INTERVAL 0). The workload figure is 25.1 on this bench for RTL changes 7, 8 and 9 alike in this bench's builds; signoff-11's build gave 21.5, for a reason not found (runs/rtl-change-8.rst). The rate holds at intervals of 256 and more. With a new key every eighth cycle and lookups of present keys on the others at 80% load, it is 23.3 to 24.7 cycles a learn with the sweep stopped, 22.4 to 28.1 at 1,024 and 27.3 to 31.5 at 256, against 42.8 to 46.2 at 64 and 46.8 to 52.2 at 1 (run workload with +new_key_every=8 and +sweep_interval, four seeds each, RTL change 7, runs/learn-sweep-1.rst) | RTL change 7: 21.5, 19.4 and 31.8 (signoff-b0-5) |
| Learn rate, three rotating flows at full rate | one learn per 32 cycles | missed: 68.1 cycles a learn in the worst of 4,096 draws (35.6 to 68.1, mean 47.2, 99th percentile 58.2; `make rotating-draws`, bench run rotating from seeds 1 to 128, 32 draws each, run rotating-draws-1 at commit de4a0f4); a worst of draws, not a bound. Each draw starts from a core reset, learns random keys one every 14 cycles to 3,200 bindings (78%), waits 2,000 cycles, and then for 6,400 cycles looks up three learned keys whose buckets lie in one group of each way in turn on every cycle, with a new random key on every eighth; cycles a learn are 6,400 over the new keys answered learned. Keys with a bucket in those groups wait in the stash (signoff/pending learn_rate). The 16 draws of bench run alternating give 40.3 to 53.8 (run walk-bench-3), and RTL change 8's engine 69.6 on those draws | RTL change 7; not measured with the 16 draws |
| Setup at SS | 889 ps, extracted, 5% OCV | -175.0 ps, 2,500 of 26,772 endpoints, -152.6 ns in all (the engine's state register through the write data source decode into the tiles' write data); met at TT (+57.7) and FF (+136.7); r18 gave -112.5 ps (signoff-12); least worst so far -60.0 ps on r17 (signoff-11) | -116.7 ps, 740 endpoints, -12.7 ns (the same path, lengthened by the slew repair); TT +25.5 ps, FF +100.3 ps; least worst so far -61.8 ps on b0-r15 (signoff-b0-3) |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +27.2 ps at SS, +15.9 ps at TT, +3.9 ps at FF | +17.4 ps at SS, +7.9 ps at TT, +1.3 ps at FF, with 10 ps |
| Port-register skew | 44.5 ps | missed: core_clk 47.7 ps at SS (2 of 812 outside), 42.5 at TT, 40.2 at FF; met on r18 (23.7 ps) | missed: 67.1 ps at SS, 66.1 at TT, 66.4 at FF, 8 to 13 of 805 outside; met on b0-r16 |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | no pin over 150 ps at SS, TT or FF; register clock pins at most 33.9 ps at TT | 1,267 pins over 100 ps at SS, 8 at TT, 7 at FF, worst 159.5 ps (the same clock pin); clock pins: 35 over 75 ps at SS (own check); register clock pins 71.5 ps at TT, 3 over 60 ps |
| Insertion delay at SS | under 400 ps | missed: 414.2 ps (403.0 on r18, 449.9 on r17, 385.3 on r16) | missed: 451.6 ps |
| Clock skew at SS | under 30 ps | 81.6 ps (72.1 on r18, 130.4 on r17, 52.3 on r16) | 128.0 ps |
| Static IR drop | 3% | VDD 1.96% at the tile-7 bank, VSS 1.16% | VDD 1.96%, VSS 1.14% |
| Power at SS | as the workload gives | 134.3 mW | 133.6 mW |
| Hold buffers | under 6% of cell area (B0: 10%) | 2,409, 1.44% | 4,400, 2.92% |
| SLVT share | under 25% at A0, cap 35% | 19.8% of cells | 19.3% of cells |
| ECO budget | at most 6% of A0's instances | | 3,126 of 85,987 (3.64%): 2,308 added, 813 resized, 5 clock buffers resized in place, none moved (`scripts/check_eco_budget.py`) |
| Cells | about 50,000, at most 100,000 | 60,411 after synthesis, 86,437 routed | 88,278 |
| Utilization | 54% at the floorplan | 62.3% routed (cells and macros over the core) | 62.5% |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | same (frozen check passes) |
| Routing | M1 to M7, no overflow | global route 0 overflow, 25.4% of free tracks; two detailed routes, 0 violations; routing, drc and lvs pass | detailed route of every net again, 0 violations in 1 hour 17 minutes; routing, drc and lvs pass |
| Scan | 16 core chains and one ring chain | shift through every chain passes | shift through every chain passes |
| Outputs known after reset | no control output unknown | passes on the routed netlist, with its self-test | passes, with its self-test |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; lines 98.3%, branches 97.9%; 28 of 30 and 18 of 20 | RTL change 7, signoff-b0-5 |
| Bench on gates | every run from four starts | 24 of 24 on the synthesised and routed netlists | 24 of 24 |
| RTL against the netlist | every register shown equal | the command: 3,930 of 12,317 next states reported differing ('tool:'); own check `make check-rtl` passes (12,366 registers paired, 14,843 points proved, planted inverter caught) | the same 'tool:' item; own check `make -f eco/eco.mk check-b0-rtl`: 12,359 registers paired, 14,836 points proved, self-test caught |
| Protocol models | run to completion | both, 3.5 and 4.1 million states (pipeline model with walks that give up a wait), run on RTL change 8; not run again for RTL change 9, whose wait length the models do not hold | make model, 272a1b7 |

### Release 1.2

Release 1.2 is the hand-off of A0 (build r17) and B0 (run b0-r17), declared by the commit whose
message names release 1.2. It is the latest declared release. Its RTL, RTL change 7, has the walk
fault that RTL change 8 repairs: a relocation walk waits without a limit for a bucket that
rotating flows hold, and while it waits no other engine work starts. No release of RTL change 8
or 9 has been declared, since B0 of r19 has not been finished. Its figures come from signoff-11 (commit 78bb666) and signoff-b0-5
(commit d7e97b0) and the own checks beside them. The builds used RTL of commit 7de6730, the flow
of commit 7de6730 (whose clock step equals that of main with its options off) and eco/ of commit
78bb666. runs/signoff-11.rst and runs/signoff-b0-5.rst give the runs, and `make views-a0` and
`make -f eco/eco.mk views-b0` wrote both revisions' GDS, LEF abstract, Liberty for SS and FF,
netlist, SPEF under each corner's name and the SDC of each mode.

It is not signed off. `signoff run --release` (runs release-a0-2 and release-b0-2, at commit
27fe7f2, 4 threads each, side by side) gave `SIGNOFF FAIL` on A0 (25 passed; rtl, slack, clocks
and electrical failed) and on B0 (26 passed; rtl, slack, clocks and electrical failed), since a
release accepts no open item. Its misses, each on signoff/pending with its cause and in
runs/misses.rst with its attempts:

- A0 (r17): setup at SS -60.0 ps over 897 endpoints; port registers 74.5 ps; 3 clock buffer
  inputs over 150 ps; insertion 449.9 ps and skew 130.4 ps (own check); 3,080 registers not shown
  equal by the command, whose next states the own check proves.
- B0 (b0-r17): setup at SS -116.7 ps over 740 endpoints; port registers 67.1 ps and 3 register
  clock pins over 60 ps at TT; 1,267 pins over 100 ps at SS and 35 clock pins over 75 ps (own
  check); insertion 451.6 ps and skew 128.0 ps (own check); the same 3,080 registers not shown
  equal by the command.

### Release 1.1

Release 1.1 was the hand-off of A0 (build r16) and B0 (run b0-r16) at commit badce6a, whose
message names release 1.1. Its figures come from signoff-10 (commit 3396fac) and signoff-b0-4
(commit 1024421) and the own checks beside them. The builds used RTL of commit 71061ae, the flow
of commit dfb0e0e and eco/ of commit 389e007, and the release commit leaves all three unchanged.
runs/signoff-10.rst and runs/signoff-b0-4.rst give the runs. `make views` writes both revisions'
GDS, LEF abstract, Liberty for SS and FF, netlist, SPEF under each corner's name and the SDC of
each mode; the views of r16 and b0-r16 were built that way.

It was not signed off. `signoff run --release` gave `SIGNOFF FAIL` on A0 (27 passed; rtl and slack
failed, at commit 3396fac) and on B0 (27 passed; rtl, slack and electrical failed, at commit
a7089b0, whose build inputs and pending rows for B0 are those of badce6a), since a release
accepts no open item. Its misses, each on signoff/pending with its
cause and in runs/misses.rst with its attempts:

- A0 (r16): setup at SS -85.1 ps over 970 endpoints; clock skew 52.3 ps (own check); 3,083
  registers not shown equal by the command, whose next states the own check proves.
- B0 (b0-r16): setup at SS -66.7 ps over 362 endpoints; hold at FF -0.7 ps on one scan path with 10 ps; 963
  pins over 100 ps at SS and 20 clock pins over 75 ps (own check); clock skew 52.8 ps (own check);
  the same 3,083 registers not shown equal by the command.

### Release 1.0

Release 1.0 was the hand-off of A0 (build r10) and B0 (run b0-r10) at commit 5100e79, with figures
in runs/signoff-4.rst and runs/signoff-b0-1.rst. `signoff run --release` gave `SIGNOFF FAIL` on
both (A0: setup -123.6 ps, port-register skew 51.6 ps, 18 clock pins over 150 ps, insertion
511.7 ps and skew 120.0 ps; B0: setup -112.4 ps, 1,253 pins over 100 ps, the same clock misses),
with 3,814 registers not shown equal by the command in both. Release 1.1 replaces it.

### Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- Setup at TT and FF in both revisions. Hold at every corner in A0 (r19) and in B0 (b0-r17, with
  its 10 ps).
- Slew in A0 (r19, signoff-13): no pin over 150 ps.
- Rule 8 for relocation walks (RTL changes 8 and 9): a walk's read, step write and placement write
  give up after 64 to 71 cycles without a grant, with a bench phase for each that fails on RTL
  change 7, and three rotating flows learn no slower than 59.3 cycles a learn in any of the
  bench's 16 draws, a check that fails on RTL change 8. It is a check against walks that give up
  too soon, not a bound of the traffic: 22 of 4,096 other draws are slower (next section).
- Static IR drop: VDD 1.96% and VSS 1.16% in signoff-13, with four 2 um M8 straps per rail in
  every 25 um and 2 um M9 straps.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  A0 (signoff-13) and B0 (signoff-b0-5 on b0-r17). B0's frozen check passes with the table that keeps
  placement, the M8 and M9 grid and the clock tree with only the buffers resized in place
  excepted (signoff-b0-5).
- RTL against the netlist, by the own check (`scripts/check_rtl_registers.py`, 5 minutes on r19,
  with a self-test that plants an inverted register) in place of the command's rtl item.
- B0's ECO runs from make: repair on A0's extraction (clock buffers for slew, then for insertion,
  skew and port registers, hold, data slew), slew, setup and hold repair on the global routes,
  then a detailed route of the whole block, with no start cell moved. 3.64% of A0's instances
  changed on b0-r17, within the 6% budget (`scripts/check_eco_budget.py`).
- Routing: A0's two detailed routes (r19) and B0's (b0-r17), each at 12 threads with 0 violations.
- The sweep keeps a slot with a queued refresh, and only that slot: bench run `refresh_aging`
  fails on copies of the engine with the protection's way compare inverted or removed
  (runs/bench-5.rst).
- Outputs leave registers: every output is proved in both revisions.
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/. Reference model in Python (model/) with 50 unit tests; a
  self-checking bench of twelve runs; property proofs of the engine and the stash (`make formal`).

### Open
- B0 of RTL change 9 is not finished. Its ECO's repair and global route ran on r19-again (run
  b0-r19, `make -f eco/eco.mk` with eco/ unchanged since b0-r17, 6 threads): 3,533 changes of a budget of 5,187, setup estimated at -147.4 ps on global routes (b0-r18 on r18: -68.6 ps) and hold at +3.1 ps. Its detailed
  route, the frozen check's list of clock buffers resized in place, B0's sign-off, its own checks
  and its views have not been run, and no release has been made of RTL change 8 or 9. A0 from a
  clean build folder took 4 hours 57 minutes here, and B0's ECO, detailed route and sign-off take
  about 2 hours 30 minutes more. The last finished layouts are r19 (A0, commit 5214b2a) and b0-r17
  (B0 on r17, RTL change 7, eco/ of commit 78bb666). B0's figures in this file are b0-r17's, and
  the latest release, 1.2, has the walk fault.
- Setup at SS. A0 (r19) misses by 175.0 ps over 2,500 endpoints (-152.6 ns). Its worst path runs
  from the engine's state register through the write data source decode and 13 repeaters into
  tile 0's write data, and most failing endpoints lie on high-fanout control nets whose repeater
  chains cross the block: `u_stash.aux_last` into the policy counts (900) and the stash (485), and
  the engine's state into the tiles (554) (runs/signoff-13.rst). r18 missed by 112.5 ps, from
  relocation register 0 into stash entry 3's clock gate enable (runs/signoff-12.rst); that path
  could take a second cycle, since the side write is requested at least one cycle after the
  register loads, which the engine proof holds, but no such exception has been written. On r17 the
  worst path was the reset input `core_rst_n` (-60.0 ps), which is r19's worst at TT and FF. A register stage for the reset near
  the tiles would change the RTL's reset timing and has not been tried. B0 (b0-r17) misses by
  116.7 ps on r17's reset path (runs/signoff-b0-5.rst).
- Clock tree: A0 (r19) misses the port registers at SS (47.7 ps against 44.45, 2 of 812 over,
  `u_core.count_move` the latest), insertion (414.2 ps) and skew (81.6 ps against 30), with the
  flow that gave r18 23.7, 403.0 and 72.1 ps; which registers form r19's late and early ends was
  not read. On r18 the latest registers were the stash's binding registers behind the entry clock
  gates and the earliest the pipeline's data registers (runs/signoff-12.rst). B0
  (b0-r17) misses the port registers (67.1 ps), 3 register clock pins over 60 ps at TT, 35 clock
  pins over 75 ps, insertion 451.6 ps and skew 128.0 ps on r17's tree. Causes on r17: a gate-tree
  leaf left 118 um from its driver behind wire-repair repeaters, and a late leaf moved up 71 um
  onto an overloaded level-3 net (runs/signoff-11.rst). The trials of runs/cts-retap-1.rst were
  not routed, and their options stay off. B0 cannot move A0's tree.
- B0's data slew: 1,267 pins over 100 ps at SS (8 at TT, 7 at FF), repaired to 95 ps on global
  routes, which read lower than the extraction (recorded for b0-r11 and b0-r15); which pins make up
  the count on b0-r17 was not read.
- The learn rate under three flows that rotate cycle by cycle in one group of each way: 68.1
  cycles a learn against 32 in the worst of 4,096 draws (run rotating-draws-1), a worst of draws
  and not a bound, since more draws can give a slower one. Such flows leave the engine only about
  one cycle in 16 on their groups, and keys with a bucket there wait in the stash, so most new
  keys meet a full stash. The slow draws are not those with failed walks (the worst had one);
  what else sets a draw's rate was not counted. Three attempts are recorded (RTL changes 7, 8 and
  9).
- The bench's bound of 59.3 cycles a learn a draw holds on its 16 draws only by the draws its
  seed gives: 22 of 4,096 draws exceed it, and a set of 16 of those draws has a worst above 59.3
  about one time in twelve (runs/rotating-draws-1.rst).
- The bench's rounds for a walk whose step write or placement write is withdrawn (run walk_wait)
  reach their case only while the walk's read is offered about 15 cycles after the new key, as
  a probe copy of the engine showed in 8 of 8 rounds (runs/rtl-change-9.rst). A change of the
  engine's timing can move them out of that window, and their check would also pass if the
  walk's read were withdrawn in place of its write.
- The 16 draws take their keys from the bench's random generator, which register accesses also
  use, so a bench change that adds or removes an access changes later draws. The counts of the 64
  functions are compared after the last draw only.
- A move that replaces a walk's written entry in place, followed by a failed walk, can still put
  all 8 stash entries in use until the move commits. The commit needs no walk, so the stash does
  not stall.
- The bench phases for three races of RTL change 7 meet the race at one or a few timings, and the
  timeout of a delete's table write is not reached by the bench (runs/rtl-change-7.rst).
- The last hold repair of the ECO's first step adds about 1,000 to 2,000 hold buffers on placement
  estimates (1,219 cells changed by that step on b0-r17, 2,036 hold buffers on b0-r16), after the
  data slew repair leaves hold negative on them; how many the extraction needs was not looked into.
- rtl in both revisions: the command's item stays open as a 'tool:' row on signoff/pending, with
  the own register proof standing in (runs/rtl-proof-2.rst). It was tried again in signoff-13
  (3,930 of 12,317), signoff-12 (3,085 of 12,349), signoff-11 and signoff-b0-5 (3,080 of 12,349). Why the command does not pair these registers was not looked
  into, since its checks are not the project's to audit.
- B0's frozen check has passed, but no run has shown it failing on a moved or rewired tree buffer.
- The ECO's setup repair on A0's extraction crashes this OpenROAD (signal 11); it runs on global
  routes instead. Its hold repair stops with RSZ-3009 when a clock gate is locked, so the gates
  are released for the hold repair alone (`eco/gate_nets.tcl`). The hold stage's setup repair
  aborts in its last-gasp phase on r14 (signal 6), so that phase is skipped. A clock buffer grows
  only where the larger size fits at its own location.
- The bench's phase for queued refreshes at a visit meets its case at one timing of the engine:
  on it a queued refresh alone keeps the slot for hits 18 to 8 cycles ahead of the first hit
  that finds its binding expired, and the phase's reach check fails only when that hit moves
  more than 7 cycles earlier or 15 later. The bucket and slot compares of the protection have no
  case of their own (runs/bench-5.rst).
- Bench time: the bench check notes that its twelve runs took over the 40 s it asks for, as it
  runs them side by side (48 s at 8 jobs in CI at e15e86c, 56 s at 12 jobs in run bench-5); one
  at a time they take about 33 s (runs/bench-5.rst).
- Mutant survivors: four of the 50 drawn survive, and none can be seen at the ports
  (runs/bench-3.rst). RTL change 5's new survivor is caught by the races run's held-row case. The
  victim case of the third bypass is still reached by chance, about one round in ten.

The block has one level, so flat timing is the sign-off timing itself.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform, Yosys with read_slang,
Verilator, Icarus Verilog for the own netlist checks, Python 3, Rumur for `make model`, SymbiYosys
with Yices for `make formal` and, for the layout picture, KLayout's Python module in
`$PYTHON_EXE`.

## Test

    make test

runs the reference model's unit tests, `signoff run signoff/lifou_sg.toml --only
lock,design,bench,coverage,mutants` and `.ci/flow_ci.sh` (the flow through global placement with the scan
chains stitched, the early sign-off run on the placed database, a supply check on a legalised copy
and `scripts/check_floorplan.py` with its self-test). It prints the number of steps passed and
failed. `.ci/run` runs it on a clean checkout, in 15 minutes at commit e15e86c with its default
`NUM_CORES=8` and an empty HOME, alone on the machine (3 of 3 steps passed; the later commits
change only the records in runs/ and this file). Its bench check notes that the twelve runs took
48 s in all at 8 jobs, over the 40 s the command asks for; one at a time they take about 33 s
(runs/bench-5.rst). `make model` runs the
protocol models (Debian package rumur), outside CI. `make formal` proves, on the engine and the
stash, that a side write carries the indices of its own key, that a walk alternates its relocation
registers from register 0 and takes the victim of a failure at its move limit from register 1, and
that every stash entry holds the indices of its key, and
checks that each broken copy of the units fails. It runs outside CI, in about 15 seconds.
`make rotating-draws` runs the bench's draws under three rotating flows from seeds 1 to 128, 32
draws each (`ROTATING_SEEDS`, `ROTATING_DRAWS`), and prints every draw's learn interval and the
worst, outside CI, in about 35 minutes at `NUM_CORES=4` with the bench's build.

`make final NUM_CORES=12` builds A0's routed database and GDS from a clean checkout, and
`make signoff NUM_CORES=12` then runs B0's ECO, writes the hand-off views of both revisions to
build/views/a0 and build/views/b0, and runs the whole sign-off of A0 and then of B0, each with
`--record` and the own checks (`make signoff-a0` and `make -f eco/eco.mk signoff-b0` run one
revision). After a new ECO run, `make -f eco/eco.mk frozen-except-b0` writes the clock buffers
resized in place into B0's [frozen] table, and B0's sign-off stops until that list is committed.
For r19 on this machine: synthesis, floorplan and placement 17 minutes, clock tree 6 and global
route 22 at 12 threads; the detailed routes took 1 hour 16 minutes (38.4 GB, beside a bench run
and a CI check) and about 1 hour 26 minutes alone; built again from a clean build folder beside bench and CI
runs, the whole of r19 took 4 hours 57 minutes. A0's sign-off took 33 minutes at 10 threads
with its own checks, views and pictures beside it. For b0-r17: repair 6 minutes and global route with repair 20
minutes at 6 threads, detailed route 1 hour 17 minutes at 12 threads (37.4 GB) beside two
3-thread trials, extraction and GDS 5 minutes, and B0's sign-off 30 minutes at 12 threads with
its own checks 24 minutes after it.
Detailed routing needs most of a 48 GB machine, and two sign-off runs beside a third ran it out
of memory once.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench |
| model/ | the reference model and its tests |
| murphi/ | protocol models |
| formal/ | property proofs of the engine and the stash, and their broken copies |
| doc/ | specification, interface, integration notes, review table |
| flow/ | flow settings, Tcl stages and constraints by mode |
| eco/ | the B0 timing ECO on A0's routed database, by step |
| scripts/ | the project's own checks and picture scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | the table of runs and their records |
| tests/cases/ | test inputs written by the project |
