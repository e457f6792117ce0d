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

The picture is the routed block of run r15 (RTL of commit 71061ae), drawn from its final database
by `scripts/route_picture.py`: banks and the event queue outlined, wires by layer.
`doc/images/congestion.png` (`scripts/congestion_map.py`) is the same build's global-route demand
against free tracks (24.5% of free tracks used on M2 to M7), and `doc/images/placement.png` the
placement of run place-2.

## Status

Neither revision is signed off. A0 is build r15 and B0 is the timing ECO on it, run b0-r15.
Release 1.0, declared further down, is the older pair r10 and b0-r10 with its own figures,
and no release has been declared on r15.

- A0 is build r15: RTL of commit 71061ae (RTL change 6), synthesis to global route from a clean
  build folder at 71061ae, and the detailed routes, hold stage and final stage at commit 116df9a
  (the same flow files, with the hold stage's second slew repair). Its sign-off, signoff-9
  (`make signoff-a0 NUM_CORES=12` at commit f80c04b, runs/signoff-9.rst), gives `SIGNOFF OPEN`:
  24 checks passed, and rtl, slack, clocks and electrical open, each on signoff/pending with its
  figure, cause and best figure. Setup at SS is -95.7 ps over 691 endpoints (-12.0 ns in all,
  the lowest total so far), from the engine's relocation register into a stash entry's clock
  gate enable. Hold misses by 7.6 ps at FF on one scan input. The slew and clock misses are all
  on three clock nets, two of which the clock step merged after r15 moves.
- The own checks beside signoff-9 passed 5 of 6: check-clock fails on insertion (416.0 ps) and
  skew (86.6 ps, the lowest routed figure so far).
- B0 is the ECO on r15 (run b0-r15, eco/ of commit 4acccdf). Its sign-off, signoff-b0-3
  (`signoff run signoff/lifou_sg_b0.toml -j 12 --out build/signoff/b0 --record`, the command of
  `make -f eco/eco.mk signoff-b0`, at commit 6b0472b with eco/ unchanged since 4acccdf,
  runs/signoff-b0-3.rst), gives `SIGNOFF OPEN`: 25 checks passed, frozen among them, and rtl,
  slack, clocks and electrical open, each on signoff/pending. Setup at SS is -61.8 ps over 312
  endpoints, the best B0 figure so far, with 4.24% of A0's instances changed. B0's own checks
  passed 6 of 8: the clock slew check (73 pins over 75 ps) and the clock tree check fail.
- runs/misses.rst lists each open miss with its cause, its recorded attempts and their figures.
  A0's setup, slew, port-register skew, insertion delay and skew have had three or more; the
  register clock pin slew at TT, new in r15, has had one on its present cause, and B0's clock
  figures have fewer than three of their own, since B0 keeps A0's tree and may only resize its
  buffers in place. Neither issue of closure is therefore done by that rule.
- Merged after r15 and not yet routed: the clock steps of port-skew-1 (commit 2d837f3,
  runs/port-skew-1.rst) and gated-leaves-1 (commit 64b23ca, runs/gated-leaves-1.rst). The first
  moves level-5 buffers that have the event queue macro between them and their loads, moves gates' tree leaves from 50 um instead of 40, and moves port registers far from
  the mean to a fitting leaf. On r15's placement at global route every port register is within
  44.5 ps of the mean (r15: 8 outside), skew is 79.9 ps (112.2) and setup after the route's repair
  -54.6 ps (-84.9). The second gives registers that a clock leaf reaches only across a macro a
  leaf buffer of their own; with both, no leaf net crosses the event queue macro at global route,
  the worst register clock pin reads 44.8 ps at TT and skew 51.7 ps, and setup after the route's
  repair -77.9 ps and -5.3 ns. Main's `make` therefore builds a block whose routed figures are not
  measured.
- The rtl rows of both revisions are faults of the command, marked 'tool:' on signoff/pending: it
  reports registers as not equal (3,077 of 12,312 on r15) that exist under their RTL names with
  the RTL's next state. The own check `scripts/check_rtl_registers.py` (`make check-rtl`,
  `make -f eco/eco.mk check-b0-rtl`) stands in and proves every register, output and macro
  input of the routed netlist equal to the RTL in one cycle from equal states
  (runs/rtl-proof-2.rst; on r15 12,322 registers paired and 14,799 points proved).
- runs/runs.rst lists every run. A0's figures below come from signoff-9 and the own checks beside
  it, B0's from signoff-b0-3, unless a cell names another run.

| Target | Specification | A0 (r15, signoff-9) | B0 (b0-r15, signoff-b0-3) |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | 7 cycles (same RTL; gate-level bench 24 of 24) |
| Learn rate at 80% load | one learn per 32 cycles | 21.9 cycles a learn; 19.6 with one heavy flow, 31.8 with two alternating flows | same RTL |
| Setup at SS | 889 ps, extracted, 5% OCV | -95.7 ps, 691 of 26,684 endpoints, -12.0 ns in all (the engine's relocation register into stash entry 1's clock gate enable, then the stash entries' enables, the engine's request rows and the policy queue); met at TT (+70.7) and FF (+132.6); least worst slack so far -74.1 ps on r12 (signoff-6) | -61.8 ps, 312 endpoints, -5.9 ns (a stash entry register through the stash lookup into `u_stash.hit`); TT +73.4 ps, FF +132.2 ps |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +19.5 ps at SS, +2.2 ps at TT, -7.6 ps at FF on one endpoint (`scan_in[8]` into a tile 7 register clocked behind a slow clock leaf) | +17.4 ps at SS, +7.3 ps at TT, -7.8 ps at FF on 5 endpoints, with 10 ps |
| Port-register skew | 44.5 ps | core_clk 49.4 ps at SS, 47.5 at TT, 45.9 at FF, 1 of 767 registers at each corner | 62.2 ps at SS, 59.1 at TT, 57.1 at FF, 2 of 767 registers (the same tile 7 register as A0's) |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | 13 clock leaf inputs over 150 ps at SS (12 at TT, 13 at FF), worst 199.8 ps, no data pin; register clock pins: 10 over 60 ps at TT, worst 137.4 ps (clocks check) | 1,002 pins over 100 ps at SS (952 data pins, worst 116.6 ps; 50 clock pins, worst 224.2 ps), 48 at TT, 44 at FF; clock pins: 73 over 75 ps at SS (own check); register clock pins: 27 over 60 ps at TT, worst 213.7 ps (clocks check) |
| Insertion delay at SS | under 400 ps | 416.0 ps | 434.4 ps |
| Clock skew at SS | under 30 ps | 86.6 ps | 110.1 ps |
| Static IR drop | 3% | VDD 1.96% at the tile-7 bank, VSS 1.18% | VDD 1.96%, VSS 1.20% |
| Power at SS | as the workload gives | 133.3 mW | 133.6 mW |
| Hold buffers | under 6% of cell area (B0: 10%) | 2,214, 1.34% | 4,046, 2.82% |
| SLVT share | under 25% at A0, cap 35% | 18.5% of cells | 18.6% of cells |
| ECO budget | at most 6% of A0's instances | | 3,609 of 85,056 (4.24%): 2,697 added, 763 resized, 149 moved |
| Cells | about 50,000, at most 100,000 | 59,557 after synthesis, 85,039 routed | 87,736 |
| Utilization | 54% at the floorplan | 62.1% routed (cells and macros over the core) | 62.6% |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | same (frozen check passes) |
| Routing | M1 to M7, no overflow | global route 0 overflow, 24.5% of free tracks; two detailed routes, 0 violations in 1 hour 5 and 1 hour 8 minutes; routing, drc and lvs pass | detailed route of every net again, 0 violations in 1 hour 14 minutes; routing, drc and lvs pass |
| Scan | 16 core chains and one ring chain | shift through every chain passes | shift through every chain passes |
| Outputs known after reset | no control output unknown | passes on the routed netlist, with its self-test | passes, with its self-test |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; lines 98.5%, branches 97.9%; 28 of 30 and 18 of 20 | same RTL, signoff-b0-3 |
| Bench on gates | every run from four starts | 24 of 24 on the routed netlist | 24 of 24 |
| RTL against the netlist | every register shown equal | the command: 3,077 of 12,312 next states reported differing ('tool:'); own check `make check-rtl` passes (12,322 registers paired, 14,799 points proved, planted inverter caught) | the same 'tool:' item (3,077 of 12,312); own check `make -f eco/eco.mk check-b0-rtl`: 12,322 registers paired, 14,799 points proved, self-test caught |
| Protocol models | run to completion | both, 3.5 and 3.9 million states | make model, 272a1b7 |

B0's change list (`build/eco/results/asap7/lifou_sg/b0/changes.tsv`, written by `eco/changes.py`)
by kind: 1,965 hold buffers and 732 repeaters from the slew and setup repairs added; 485 cells
changed to another threshold voltage, 159 to another size and 116 to both, and 3 clock buffers
resized in place; 149 cells moved by legalization; none removed. That is 3,609 of A0's 85,056
instances (4.24%).

### Release 1.0

Release 1.0 is the hand-off of A0 (build r10) and B0 (run b0-r10) at commit 5100e79, whose message
names release 1.0. The runs behind its figures used RTL and flow of commit 02d27ed and eco/ of
commit 1f6bfd5, which that commit leaves unchanged; runs/signoff-4.rst and runs/signoff-b0-1.rst
give them. `make views` writes both revisions' GDS, LEF abstract, Liberty for SS and FF, netlist,
SPEF under each corner's name and the SDC of each mode.

It is not signed off. `signoff run --release` gave `SIGNOFF FAIL` on A0 (25 passed; rtl, slack,
clocks and electrical failed) and on B0 (26 passed; the same four failed), since a release
accepts no open item. Its misses:

- A0 (r10): setup at SS -123.6 ps, port-register skew 51.6 ps, 18 clock pins over 150 ps, 3,814
  registers not shown equal by the command, clock insertion 511.7 ps and skew 120.0 ps.
- B0 (b0-r10): setup at SS -112.4 ps, port-register skew 50.0 ps, 1,253 pins over 100 ps and 71
  clock pins over 75 ps at SS, the same 3,814 registers, clock insertion 515.3 ps and skew
  123.0 ps.

Main has moved on since: RTL changes 4, 5 and 6, the flow changes of r11, r13, r14 and r15 (the
hold stage and the clock step of cts-6), the ECO's changes of b0-r11 and b0-r15 and the clock step
of port-skew-1 are not in release 1.0. r15 and b0-r15 are the best routed pair so far, and
`signoff run --release` has not been run on them, so no release has been declared on them.

### Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- Setup at TT and FF in both revisions. Hold at SS and TT in A0, and in B0 at SS and TT with its 10 ps.
- Static IR drop: VDD 1.96% and VSS 1.18% in signoff-9, with four 2 um M8 straps per rail in
  every 25 um and 2 um M9 straps.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  A0 (signoff-9) and B0 (signoff-b0-3), and frozen passes for B0 (ports, logic, clock tree, pins, pin order,
  outline).
- Data pins within the 150 ps slew limit in A0 (r15), after the hold stage's second slew repair.
- RTL against the netlist, by the own check (`scripts/check_rtl_registers.py`, 6 minutes on r15,
  with a self-test that plants an inverted register) in place of the command's rtl item.
- B0's ECO runs from make: repair on A0's extraction (clock buffers, hold, data slew), slew, setup
  and hold repair on the global routes, then a detailed route of the whole block. 4.24% of A0's instances changed, within the 6% budget (`scripts/check_eco_budget.py`).
- Routing: A0's two detailed routes 1 hour 5 and 1 hour 8 minutes in r15, B0's 1 hour 14 minutes, each at
  12 threads with 0 violations. The hold stage's second route doubles A0's routing time.
- Outputs leave registers: every output is proved in both revisions.
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/. Reference model in Python (model/) with 50 unit tests; a
  self-checking bench of twelve runs; property proofs of the engine and the stash (`make formal`).

### Open
- Setup at SS. A0's worst path on r15 (-95.7 ps) starts at the engine's relocation register,
  clocked at 362.9 ps, and ends at the clock gate enable of stash entry 1, whose clock pin is
  reached at 220.1 ps because the gate sits above its own tree (runs/signoff-9.rst). The stash
  entries' enables, the engine's request rows and the policy queue follow. The eight stash entry
  gates' enables are 8 of the 691 failing endpoints, and runs/gated-leaves-1.rst weighs clock-step
  and RTL answers (a compare registered a cycle ahead costs a cycle of each side write); none has
  been tried.
- Hold at FF in A0: -7.6 ps on one endpoint, `scan_in[8]` into `g_tile[7].u_tile.g_held[1].stored[2]`,
  clocked late behind `clkbuf_leaf_20_core_clk`, whose input reads 195 ps at FF.
- Slew in A0: 13 clock leaf inputs over 150 ps, on a 110 um level-2 net of the gates' tree and on
  the leaves of two level-5 buffers that the router takes around the event queue macro. The clock
  step of port-skew-1 moves both kinds of buffer and has not been routed.
- Register clock pin slew at TT in A0: 10 pins over 60 ps, worst 137.4 ps, on the leaf net of
  stash entry 3's gated clock, whose registers lie on both sides of the event queue macro. The
  clock step of gated-leaves-1 (merged after r15, not routed) gives such registers a leaf buffer of
  their own and reads 44.8 ps at TT on global routes (runs/gated-leaves-1.rst).
- Port-register skew: one register over 44.5 ps at every corner in A0 (49.4 ps at SS), the same
  register as the hold miss.
- Clock tree: insertion 416.0 ps and skew 86.6 ps at SS against 400 and 30 ps (r15).
- B0 (b0-r15): setup at SS -61.8 ps over 312 endpoints, from a stash entry register through the
  stash lookup into `u_stash.hit`; hold -7.8 ps at FF with 10 ps on 5 endpoints into stash
  registers whose leaf net runs around the event queue macro; 952 data pins at 100 to 116.6 ps at
  SS, repaired to 95 ps on global routes that read lower than the extraction
  (runs/eco-margin.rst has the trial of a wider margin); 50 clock pins over 100 ps and 73 over
  75 ps, worst 224.2 ps, whose drivers are over the limit at every size or end their rows, so that
  within the ECO's rules they need other wires; port-register skew 62.2 ps; insertion 434.4 ps and
  skew 110.1 ps. The last hold repair of the ECO's first step added 1,786 cells on placement
  estimates, and how many of them the extraction needs was not looked into.
- rtl in both revisions: the command's item stays open as a 'tool:' row on signoff/pending, with
  the own register proof standing in (runs/rtl-proof-2.rst). Why the command does not pair these
  registers was not looked into, since its checks are not the project's to audit.
- The ECO's setup repair on A0's extraction crashes this OpenROAD (signal 11); it runs on global
  routes instead. Its hold repair stops with RSZ-3009 when a clock gate is locked, so the gates
  are released for the hold repair alone (`eco/gate_nets.tcl`). The hold stage's setup repair
  aborts in its last-gasp phase on r14 (signal 6), so that phase is skipped. A clock buffer that
  would grow past the end of its row is not resized (commit 61f8b76, after the ECO's placement
  check failed on r15).
- Relocation register 0's index hash and flops of RTL change 6 are never read, since a failed walk
  always ends in register 1 (review finding C18). The specification now says that it does; the
  logic is not removed.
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
failed. `.ci/run` runs it on a clean checkout, in 12.9 minutes at commit 155270e with 12 cores (3 of 3 steps passed; the later commits change only this file). `make model` runs the
protocol models (Debian package rumur), outside CI. `make formal` proves, on the engine and the
stash, that a side write carries the indices of its own key, that a failed walk's victim is always
taken from relocation register 1, and that every stash entry holds the indices of its key, and
checks that each broken copy of the units fails. It runs outside CI, in about 15 seconds.

`make final NUM_CORES=12` builds A0's routed database and GDS from a clean checkout, and
`make signoff NUM_CORES=12` then runs B0's ECO, writes the hand-off views of both revisions to
build/views/a0 and build/views/b0, and runs the whole sign-off of A0 and then of B0, each with
`--record` and the own checks (`make signoff-a0` and `make -f eco/eco.mk signoff-b0` run one
revision). For r15 on this machine: synthesis and floorplan 4 minutes, placement 6, clock tree 4
and global route 21 at 12 threads; first detailed route 1 hour 5 minutes at 12 threads
(37.9 GB); hold stage 3 and 8 minutes and its detailed route 1 hour 8 minutes (36.8 GB); fill,
final stage and GDS 5 minutes; A0's views and sign-off 30 minutes at 12 threads. For b0-r15: repair 5 minutes, global route with repair 14 minutes, detailed route 1 hour 14 minutes at 12 threads (37.4 GB), extraction and GDS 6 minutes.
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
