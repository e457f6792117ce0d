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

Neither revision is signed off, and no release holds the repair of the relocation walk fault.

- RTL: RTL change 9 (runs/rtl-change-9.rst). Every access of a relocation walk (its read, its
  step write and its placement write) gives up after a grant wait of 64 to 71 cycles, as rule 8
  of the specification's maintenance engine requires, and other engine accesses wait 8 to 15.
  Bench run `walk_wait` fails on RTL change 7 and passes on RTL change 9.
- A0: build r19, `make final NUM_CORES=12` at commit 5214b2a (runs/r19.rst), of RTL change 9.
  Built again from a clean build folder at commits 6999989 (run r19-again) and c1b535f (run
  r19-third, 4 hours 4 minutes alone at 12 threads), it gave the same figures at every stage.
  Sign-off signoff-13 (commit 8ae3296, runs/signoff-13.rst): `SIGNOFF FAIL`, 25 checks pass,
  clocks and slack fail and rtl is a 'tool:' row. Own checks: 5 of 6 pass (the clock tree misses).
  Its release run on r19-third (release-a0-4, commit c1b535f) gives `SIGNOFF FAIL`, 26 checks
  passed and rtl, slack and clocks failed, with the same figures (runs/r19.rst). A0's hand-off
  views are written by `make views-a0`.
- B0 of r19 is not finished. Its ECO's repair and global route ran on r19-third (run b0-r19-2,
  runs/b0-r19.rst); its detailed route, frozen-check list, sign-off, own checks and views have not
  been run. The last finished B0 layout is b0-r17 on r17 (RTL change 7, eco/ of commit 78bb666),
  whose figures the B0 column below gives; b0-r17 has the walk fault.
- The latest release, 1.2, is r17 and b0-r17 (RTL change 7) and has the walk fault: a relocation
  walk waits without a limit for a bucket that rotating flows hold, and meanwhile no other engine
  work starts. No release of RTL change 8 or 9 has been declared. No ECO or metal patch was made
  for RTL changes 8 and 9, since both were laid out anew.
- A0's figures come from signoff-13 and the own checks beside it, B0's from signoff-b0-5 and the
  own checks beside it, unless a cell names another run. runs/runs.rst lists every run, and
  runs/misses.rst gives each open miss with its cause and its recorded attempts; each is a row of
  signoff/pending.

| Target | Specification | A0 (r19, signoff-13) | B0 (b0-r17 on r17, signoff-b0-5) |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | 7 cycles (gate-level bench 24 of 24) |
| Learn rate at 80% load | one learn per 32 cycles | 25.1 cycles a learn in bench run workload (a new key every 16th cycle, lookups of random present keys on the others), 19.0 in heavy_flow (one present key on the others) and 31.8 in alternating (a new key every 32nd cycle in the groups of two alternating present keys, each learned: the offered rate); each run starts at 3,250 bindings (79.3%), counts inserts over 4,070 cycles and leaves the sweep stopped. The bench's builds give 25.1 in workload for RTL changes 7, 8 and 9 alike, while signoff-11's build of RTL change 7 gave 21.5, for a reason not found (runs/rtl-change-8.rst). With a new key every eighth cycle (RTL change 7, four seeds each, runs/learn-sweep-1.rst): 23.3 to 24.7 with the sweep stopped, 27.3 to 31.5 at SWEEP_INTERVAL 256, 42.8 to 46.2 at 64 | RTL change 7: 21.5, 19.4 and 31.8 |
| Learn rate, three rotating flows at full rate | one learn per 32 cycles | missed: 68.1 cycles a learn in the worst of 4,096 draws (35.6 to 68.1, mean 47.2, 99th percentile 58.2; `make rotating-draws`, run rotating-draws-1 at commit de4a0f4), a worst of draws and not a bound; 53.8 in the bench's own 16 draws (run walk-bench-3) | not measured |
| Setup at SS | 889 ps, extracted, 5% OCV | missed: -175.0 ps, 2,500 of 26,772 endpoints, -152.6 ns (the engine's state register through the write data source decode into the tiles' write data); TT +57.7 ps, FF +136.7 ps | missed: -116.7 ps, 740 endpoints, -12.7 ns (from the reset input, lengthened by the slew repair); TT +25.5 ps, FF +100.3 ps |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +27.2 ps at SS, +15.9 ps at TT, +3.9 ps at FF | +17.4 ps at SS, +7.9 ps at TT, +1.3 ps at FF, with 10 ps |
| Port-register skew | 44.5 ps | missed: core_clk 47.7 ps at SS (2 of 812 outside), 42.5 at TT, 40.2 at FF | missed: 67.1 ps at SS, 66.1 at TT, 66.4 at FF, 8 to 13 of 805 outside |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | no pin over 150 ps at SS, TT or FF; register clock pins at most 33.9 ps at TT | missed: 1,267 pins over 100 ps at SS, 8 at TT, 7 at FF, worst 159.5 ps (a clock pin); 35 clock pins over 75 ps at SS (own check); register clock pins 71.5 ps at TT, 3 over 60 ps |
| Insertion delay at SS | under 400 ps | missed: 414.2 ps | missed: 451.6 ps |
| Clock skew at SS | under 30 ps | missed: 81.6 ps | missed: 128.0 ps |
| Static IR drop | 3% | VDD 1.96% at the tile-7 bank, VSS 1.16% | VDD 1.96%, VSS 1.14% |
| Power at SS | as the workload gives | 134.3 mW | 133.6 mW |
| Hold buffers | under 6% of cell area (B0: 10%) | 2,409, 1.44% | 4,400, 2.92% |
| SLVT share | under 25% at A0, cap 35% | 19.8% of cells | 19.3% of cells |
| ECO budget | at most 6% of A0's instances | | 3,126 of 85,987 (3.64%): 2,308 added, 813 resized, 5 clock buffers resized in place, none moved (`scripts/check_eco_budget.py`) |
| Cells | about 50,000, at most 100,000 | 60,411 after synthesis, 86,437 routed | 88,278 |
| Utilization | 54% at the floorplan | 62.3% routed (cells and macros over the core) | 62.5% |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | same (frozen check passes) |
| Routing | M1 to M7, no overflow | global route 0 overflow, 25.4% of free tracks; two detailed routes, 0 violations; routing, drc and lvs pass | detailed route of every net again, 0 violations; routing, drc and lvs pass |
| Scan | 16 core chains and one ring chain | shift through every chain passes | shift through every chain passes |
| Outputs known after reset | no control output unknown | passes on the routed netlist, with its self-test | passes, with its self-test |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; lines 98.3%, branches 97.9%; 28 of 30 and 18 of 20 (run bench-5, commit fc0bf2e) | RTL change 7 (signoff-b0-5) |
| Bench on gates | every run from four starts | 24 of 24 on the synthesised and routed netlists | 24 of 24 |
| RTL against the netlist | every register shown equal | the command reports 3,930 of 12,317 next states differing ('tool:'); own check `make check-rtl` passes (12,366 registers paired, 14,843 points proved, planted inverter caught) | the same 'tool:' item; own check `make -f eco/eco.mk check-b0-rtl` passes (12,359 registers paired, 14,836 points proved) |
| Protocol models | run to completion | both, 3.5 and 4.1 million states, on RTL change 8; not run for RTL change 9, whose wait length the models do not hold | `make model` at 272a1b7 |

The block has one level, so flat timing is the sign-off timing itself.

## Releases

A release is declared by the commit whose message names it. None has been signed off: a release
run of the command accepts no open item.

- Release 1.2 (latest): A0 build r17 and B0 run b0-r17, RTL change 7, which has the walk fault.
  RTL, flow and eco/ of commits 7de6730, 7de6730 and 78bb666; figures from signoff-11 (commit
  78bb666) and signoff-b0-5 (commit d7e97b0), runs/signoff-11.rst and runs/signoff-b0-5.rst.
  `signoff run --release` (runs release-a0-2 and release-b0-2, commit 27fe7f2) gave `SIGNOFF
  FAIL` on A0 (rtl, slack, clocks and electrical) and on B0 (rtl, slack, clocks and
  electrical). A0 (r17): setup at SS -60.0 ps over 897 endpoints, port registers 74.5 ps, 3 clock
  buffer inputs over 150 ps, insertion 449.9 ps and skew 130.4 ps. B0 (b0-r17): as in the table
  above.
- Release 1.1: r16 and b0-r16 at commit badce6a (RTL change 6, runs/signoff-10.rst and
  runs/signoff-b0-4.rst), `SIGNOFF FAIL` on both (A0: rtl and slack; B0: rtl, slack and
  electrical).
- Release 1.0: r10 and b0-r10 at commit 5100e79 (runs/signoff-4.rst and runs/signoff-b0-1.rst),
  `SIGNOFF FAIL` on both.

`make views-a0` and `make -f eco/eco.mk views-b0` write each revision's GDS, LEF abstract, Liberty
for SS and FF (each corner in an OpenROAD session of its own), netlist, SPEF under each corner's
name and the SDC of each mode to build/views/a0 and build/views/b0.

## Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- Rule 8 for relocation walks (RTL changes 8 and 9): a walk's read, step write and placement
  write give up after 64 to 71 cycles without a grant, with a bench phase for each that fails on
  RTL change 7; three rotating flows learn no slower than 59.3 cycles a learn in any of the
  bench's 16 draws, a check that fails on RTL change 8.
- The sweep keeps a slot with a queued refresh, and only that slot: bench run `refresh_aging`
  fails on copies of the engine with the protection's way compare inverted or removed
  (runs/bench-5.rst).
- Setup at TT and FF in both revisions. Hold at every corner in A0 (r19) and in B0 (b0-r17, with
  its 10 ps). Slew in A0 (r19): no pin over 150 ps.
- Static IR drop: VDD 1.96% and VSS 1.16% in signoff-13, with four 2 um M8 straps per rail in
  every 25 um and 2 um M9 straps.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  A0 (signoff-13) and B0 (signoff-b0-5). B0's frozen check passes with the table that keeps
  placement, the M8 and M9 grid and the clock tree, excepting only the buffers resized in place.
- RTL against the netlist, by the own check (`scripts/check_rtl_registers.py`, 5 minutes on r19,
  with a self-test that plants an inverted register) in place of the command's rtl item.
- Scan: on r19, chains 0 to 15 on `core_clk` hold 762 flops each, except chains 0, 3, 6, 9 and 12
  with 761, and chain 16 on `ring_clk` holds 179; shift through every chain passes
  (`scripts/scan_shift.py`). Every scan flop has only an inverting output and no inverter stands
  between flops, so the chains of 761 and 179 invert and those of 762 do not.
- B0's ECO runs from make: repair on A0's extraction (clock buffers for slew, then for insertion,
  skew and port registers, hold, data slew), slew, setup and hold repair on the global routes,
  then a detailed route of the whole block, with no start cell moved. B0's [frozen] table
  excepts only the clock buffers that the change list names as resized in place, written by
  `scripts/frozen_except.py` (`make -f eco/eco.mk frozen-except-b0`).
- Routing: A0's two detailed routes (r19) and B0's (b0-r17), each at 12 threads with 0 violations.
- Outputs leave registers: every output is proved in both revisions.
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/. Reference model in Python (model/) with 50 unit tests; a
  self-checking bench of twelve runs; property proofs of the engine and the stash (`make formal`).

## Open
- B0 of RTL change 9 is not finished. Its ECO's repair and global route ran on r19-third (run
  b0-r19-2, `make -f eco/eco.mk` with eco/ unchanged since b0-r17, 6 threads, runs/b0-r19.rst):
  3,533 changes of a budget of 5,187, setup estimated at -147.4 ps on global routes and hold at
  +3.1 ps. The data slew repair for B0's 100 ps limit costs 81 ps of setup on A0's extraction,
  and on b0-r17 the extraction read 41 ps worse than the global routes, so B0 may sign off with
  worse setup than A0. Its detailed route, the frozen check's list of clock buffers resized in
  place, B0's sign-off, its own checks and its views have not been run, and no release has been
  made of RTL change 8 or 9. The last
  finished layouts are r19 (A0, commit 5214b2a) and b0-r17 (B0 on r17, RTL change 7, eco/ of
  commit 78bb666); the latest release, 1.2, has the walk fault.
- Setup at SS. A0 (r19) misses by 175.0 ps over 2,500 endpoints. Its worst path runs from the
  engine's state register through the write data source decode and 13 repeaters into tile 0's
  write data, and most failing endpoints lie on high-fanout control nets whose repeater chains
  cross the block: `u_stash.aux_last` into the policy counts (900) and the stash (485), and the
  engine's state into the tiles (554) (runs/signoff-13.rst). A register stage for the reset near
  the tiles would change the RTL's reset timing and has not been tried. B0 (b0-r17) misses by
  116.7 ps on r17's reset path (runs/signoff-b0-5.rst).
- Clock tree: A0 (r19) misses the port registers at SS (47.7 ps against 44.45, 2 of 812 over,
  `u_core.count_move` the latest), insertion (414.2 ps) and skew (81.6 ps against 30); which
  registers form r19's late and early ends was not read. B0 (b0-r17) misses the port registers
  (67.1 ps), 3 register clock pins over 60 ps at TT, 35 clock pins over 75 ps, insertion 451.6
  ps and skew 128.0 ps on r17's tree, behind a gate-tree leaf 118 um from its driver and a late
  leaf on an overloaded level-3 net (runs/signoff-11.rst). B0 cannot move A0's tree. The trials
  of runs/cts-retap-1.rst were not routed, and their options stay off.
- B0's data slew (b0-r17): 1,267 pins over 100 ps at SS (8 at TT, 7 at FF), repaired to 95 ps on
  global routes, which read lower than the extraction; which pins make up the count was not read.
- The learn rate under three flows that rotate cycle by cycle in one group of each way: 68.1
  cycles a learn against 32 in the worst of 4,096 draws (run rotating-draws-1), a worst of draws
  and not a bound. Such flows leave the engine about one cycle in 16 on their groups, keys with a
  bucket there wait in the stash, and most new keys meet a full stash. What sets a draw's rate
  beyond that was not counted. Three attempts are recorded (RTL changes 7, 8 and 9).
- The bench's bound of 59.3 cycles a learn holds on its 16 draws only by the draws its seed gives:
  22 of 4,096 draws exceed it, and a set of 16 of those draws has a worst above 59.3 about one
  time in twelve (runs/rotating-draws-1.rst). The 16 draws take their keys from the bench's random
  generator, which register accesses also use, so a bench change that adds or removes an access
  changes later draws. The counts of the 64 functions are compared after the last draw only.
- Bench phases that meet their case at one timing of the engine: run `walk_wait`'s rounds for a
  withdrawn step or placement write need the walk's read about 15 cycles after the new key, and
  their check would also pass if the read were withdrawn in place of the write
  (runs/rtl-change-9.rst); the phase for queued refreshes at a visit fails its reach check only
  when its first expired hit moves more than 7 cycles earlier or 15 later, and the bucket and slot
  compares of the protection have no case of their own (runs/bench-5.rst); the phases for three
  races of RTL change 7 meet the race at one or a few timings, and the timeout of a delete's table
  write is not reached (runs/rtl-change-7.rst).
- A move that replaces a walk's written entry in place, followed by a failed walk, can put all 8
  stash entries in use until the move commits. The commit needs no walk, so the stash does not
  stall.
- The ECO's last hold repair on placement estimates adds 1,000 to 2,000 hold buffers after the
  data slew repair (1,219 cells changed by that step on b0-r17); how many the extraction needs
  was not looked into. Its setup repair on A0's extraction crashes this OpenROAD (signal 11), so
  it runs on global routes; its hold repair stops with RSZ-3009 on a locked clock gate, so the
  gates are released for the hold repair alone (`eco/gate_nets.tcl`); the hold stage's setup
  repair aborts in its last-gasp phase (signal 6), so that phase is skipped; a clock buffer grows
  only where the larger size fits at its own location.
- B0's frozen check has passed, but no run has shown it failing on a moved or rewired tree buffer.
- rtl in both revisions ('tool:'): the command reports registers as not equal (3,930 of 12,317 on
  r19 in signoff-13, 3,927 in release-a0-4, 3,080 of 12,349 on b0-r17) that exist under their RTL names with the RTL's next state; the
  own register proof stands in (runs/rtl-proof-2.rst). Why the command does not pair them was not
  looked into, since its checks are not the project's to audit.
- Bench time: the bench check notes that its twelve runs took over the 40 s it asks for, as it
  runs them side by side (42 s at 8 jobs in CI at 437613b, 56 s at 12 jobs in run bench-5); one
  at a time they take about 33 s (runs/bench-5.rst).
- Mutant survivors: four of the 50 drawn survive, and none can be seen at the ports
  (runs/bench-3.rst). The victim case of the third bypass is reached by chance, about one round
  in ten.
- The protocol models were not run on RTL change 9, whose wait length they do not hold.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform, Yosys with read_slang,
Verilator, Icarus Verilog for the own netlist checks, Python 3, Rumur for `make model`, SymbiYosys
with Yices for `make formal` and, for the layout picture, KLayout's Python module in
`$PYTHON_EXE`.

## Test

    make test

runs the reference model's unit tests, `signoff run signoff/lifou_sg.toml --only
lock,design,bench,coverage,mutants` and `.ci/flow_ci.sh` (the flow through global placement with
the scan chains stitched, the early sign-off run on the placed database, a supply check on a
legalised copy and `scripts/check_floorplan.py` with its self-test). It prints the number of steps
passed and failed. `.ci/run` runs it on a clean checkout: 3 of 3 steps passed in 20 minutes at
commit 437613b with its default `NUM_CORES=8` and an empty HOME, alone on the machine. Its bench
check notes that the twelve runs took 42 s in all at 8 jobs, over the 40 s the command asks for.

Outside CI: `make model` runs the protocol models (Debian package rumur). `make formal` proves,
on the engine and the stash, that a side write carries the indices of its own key, that a walk
alternates its relocation registers from register 0 and takes the victim of a failure at its move
limit from register 1, and that every stash entry holds the indices of its key, and checks that
each broken copy of the units fails (about 15 seconds). `make rotating-draws` runs the bench's
draws under three rotating flows from seeds 1 to 128, 32 draws each (`ROTATING_SEEDS`,
`ROTATING_DRAWS`), and prints every draw's learn interval and the worst (about 35 minutes at
`NUM_CORES=4`).

## Build and sign-off

`make final NUM_CORES=12` builds A0's routed database and GDS from a clean checkout (4 hours 4
minutes for r19-third at 12 threads alone on this machine, of which the two detailed routes took
1 hour 20 and 1 hour 30 minutes at 38.5 GB). `make -f eco/eco.mk eco NUM_CORES=12` then runs B0's
ECO on it (repair and global route 27 minutes at 6 threads on r19-third; the detailed route took 1
hour 17 minutes at 12 threads on b0-r17). After a new ECO run, `make -f eco/eco.mk frozen-except-b0` writes the
clock buffers resized in place into B0's [frozen] table, and B0's sign-off stops until that list
is committed. `make signoff NUM_CORES=12` writes the views of both revisions and runs the whole
sign-off of A0 and then of B0, each with `--record` and the own checks (`make signoff-a0` and
`make -f eco/eco.mk signoff-b0` run one revision; about 33 and 30 minutes). Detailed routing needs
most of a 48 GB machine: run nothing else large beside it.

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
