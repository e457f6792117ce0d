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

The picture is the routed block of run r14 (RTL of commit 6c1f0fd, flow of commit a06992e), drawn
from its final database by `scripts/route_picture.py`: banks and the event queue outlined, wires
by layer. `doc/images/congestion.png` (`scripts/congestion_map.py`) is the same build's global-route
demand against free tracks (24.3% of free tracks used on M2 to M7), and `doc/images/placement.png`
the placement of run place-2.

## Status

Neither revision is signed off. A0 is build r14, B0 is still the timing ECO on the older build
r11 (run b0-r11), and release 1.0, declared further down, is the older pair r10 and b0-r10 with
its own figures. Main has moved on since r14 with three changes that no run has built through
sign-off, so main's `make` builds a block that has not been measured.

- A0 is build r14: RTL of commit 6c1f0fd (RTL change 5), flow of commit a06992e (r13's flow with
  the hold stage, whose setup repair now skips its last-gasp phase after that phase aborted
  OpenROAD on this block). Its sign-off, signoff-8 (`make signoff-a0 NUM_CORES=12` at commit
  a06992e, runs/signoff-8.rst), gives `SIGNOFF OPEN`: 24 checks passed, and rtl, slack, clocks
  and electrical open, each on signoff/pending with its figure. Hold is met at every corner.
  Setup at SS is -129.6 ps, worse than r13's -79.5 ps (signoff-7, RTL d16f6c4): the engine's
  write data crosses the west half of the block into tile 0, whose gated data clock arrives
  86 ps before the launch register's.
- The own checks beside signoff-8 passed 4 of 6: check-clock fails on insertion and skew, and
  check-rtl failed in its self-test on an escaped net name. The self-test was fixed (commit
  116612f) and `make check-rtl` on r14 then passed; signoff-8's own-check log still shows the
  failure.
- B0 is the ECO on r11 (run b0-r11, eco/ of commit 0bf7c3f). Its sign-off, signoff-b0-2
  (`make -f eco/eco.mk signoff-b0` at commit f4d3683, runs/signoff-b0-2.rst), gives
  `SIGNOFF OPEN`: 25 checks passed, frozen among them, and rtl, slack, clocks and electrical
  open, each on signoff/pending with its figure. No ECO has run on r13 or r14.
- Merged after r14 and not yet through the flow:
  - a second slew repair in the hold stage, after its setup repair (commit ad0b008).
  - the clock step of cts-6 (commit f7136d7, runs/cts-6.rst): gated and ungated registers
    balanced to the median of the ungated ones in passes of their own, the tree timed at
    20 ohm/um, far gate-tree leaves moved onto the register tree, level-5 buffers moved to their
    loads and far register pins moved to the nearest leaf. On r13's placement its global route
    gave core_clk registers 357.5 to 433.1 ps (skew 75.6 ps against r13's 134.1) and met hold.
  - RTL change 6 (commit 71061ae, runs/rtl-change-6.rst): the stash's MAC and function compare
    per entry beside the key, and the two table indices of each entry's key stored with it
    (198 flops), so that neither the lookup nor a commit start has a second compare or a hash
    after the entry select. No cycle changes. Bench 12 of 12, coverage 98.51% and 97.93%,
    mutants 28 of 30 and 18 of 20, learn intervals unchanged. Its review (doc/design_review.rst,
    findings C16 to C19) found no functional fault; runs `migration` and `relocation` gained
    cases that catch three copies of the new compares that the bench passed, and `make formal`
    runs the change's index proofs.
  - A build of both to global route (run r15 to global route, runs/runs.rst) gave -84.9 ps of
    setup at SS after the route's repairs (r14 -134.1 ps at the same step), hold met with 10 ps
    and no overflow; core_clk registers 357.6 to 469.8 ps on global routes, skew 112.2 ps. It was
    not routed in detail.
- The rtl rows of both revisions are faults of the command, marked 'tool:' on signoff/pending: it
  reports registers as not equal (2,930 of 12,114 on r14) that exist under their RTL names with
  the RTL's next state. The own check `scripts/check_rtl_registers.py` (`make check-rtl`,
  `make -f eco/eco.mk check-b0-rtl`) stands in and proves every register, output and macro
  input of the routed netlist equal to the RTL in one cycle from equal states
  (runs/rtl-proof-2.rst; on r14 12,124 registers paired and 14,601 points proved).
- runs/runs.rst lists every run. A0's figures below come from signoff-8 and the own checks beside
  it, B0's from signoff-b0-2, unless a cell names another run.

| Target | Specification | A0 (r14, signoff-8) | B0 (b0-r11, signoff-b0-2) |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | 7 cycles (same RTL; gate-level bench 24 of 24) |
| Learn rate at 80% load | one learn per 32 cycles | 21.9 cycles a learn; 19.6 with one heavy flow, 31.8 with two alternating flows | same RTL |
| Setup at SS | 889 ps, extracted, 5% OCV | -129.6 ps, 1,774 of 26,288 endpoints, -65.5 ns in all (the engine's write data into tile 0, then tiles 0 and 1's write data and maintenance index); met at TT (+35.0) and FF (+109.7); best so far -79.5 ps on r13 (signoff-7) | -90.8 ps, 593 endpoints, -12.0 ns (the engine's state register across the block into tile 7's data clock gate enable); TT +102.2 ps, FF +164.7 ps |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +16.4 ps at SS, +10.4 ps at TT, +8.1 ps at FF, after the hold stage (runs/hold-1.rst) | +17.1 ps at SS, +7.2 ps at TT, +1.9 ps at FF, with 10 ps |
| Port-register skew | 44.5 ps | core_clk 48.0 ps at SS (53 of 768), 37.5 at TT, 32.6 at FF | 48.6 ps at SS (72 of 765), 44.7 at TT, 46.1 at FF |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | 7 pins over at SS (6 at TT and FF): five inputs of one net of the hold stage's slew repair whose loads its setup repair sized up, worst 172.0 ps, and two clock leaf inputs, worst 160.9 ps; register clock pins met at TT (57.6 ps against 60) | 926 pins over 100 ps at SS (908 data pins, worst 118.1 ps; 18 clock buffer inputs, worst 181.6 ps), 18 at TT and FF; clock pins: 28 over 75 ps at SS (own check); one register clock pin at 74.8 ps at TT against the clocks check's 60 ps |
| Insertion delay at SS | under 400 ps | 429.4 ps | 414.5 ps |
| Clock skew at SS | under 30 ps | 103.4 ps | 104.6 ps |
| Static IR drop | 3% | VDD 1.96% at the tile-7 bank, VSS 1.61% | VDD 1.96%, VSS 1.20% |
| Power at SS | as the workload gives | 137.8 mW | 134.4 mW |
| Hold buffers | under 6% of cell area (B0: 10%) | 4,061, 2.46% | 5,577, 3.43% |
| SLVT share | under 25% at A0, cap 35% | 20.1% of cells | 19.1% of cells |
| ECO budget | at most 6% of A0's instances | | 2,201 of 87,383 (2.52%): 1,132 added, 951 resized, 118 moved |
| Cells | about 50,000, at most 100,000 | 58,696 after synthesis, 85,466 routed | 88,498 |
| Utilization | 54% at the floorplan | 62.0% routed (cells and macros over the core) | 62.2% |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | same (frozen check passes) |
| Routing | M1 to M7, no overflow | global route 0 overflow, 24.3% of free tracks; two detailed routes, 0 violations in 1 hour 11 and 1 hour 9 minutes; routing, drc and lvs pass | detailed route of every net again, 0 violations in 1 hour 15 minutes; routing, drc and lvs pass |
| Scan | 16 core chains and one ring chain | shift through every chain passes | shift through every chain passes |
| Outputs known after reset | no control output unknown | passes on the routed netlist, with its self-test | passes, with its self-test |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; lines 98.5%, branches 97.9%; 28 of 30 and 18 of 20 | same RTL as r11, figures of signoff-b0-2 |
| Bench on gates | every run from four starts | 24 of 24 on the routed netlist | 24 of 24 |
| RTL against the netlist | every register shown equal | the command: 2,930 of 12,114 next states reported differing ('tool:'); own check `make check-rtl` passes on r14 after its self-test fix (12,124 registers paired, 14,601 points proved, planted inverter caught) | the same 'tool:' item; own check `make -f eco/eco.mk check-b0-rtl`: 12,120 registers paired, 14,597 points proved, self-test caught |
| Protocol models | run to completion | both, 3.5 and 3.9 million states | make model, 272a1b7 |

B0's change list (`build/eco/results/asap7/lifou_sg/b0/changes.tsv`, written by `eco/changes.py`)
by kind: 441 hold buffers and 691 repeaters from the slew and setup repairs added; 706 cells
changed to another threshold voltage, 240 to another size (68 of them to another threshold
voltage too), and 5 clock buffers resized in place; 118 cells moved by legalization; none
removed.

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

Main has moved on since: RTL changes 4, 5 and 6, the flow changes of r11, r13 and r14 (the hold
stage), the clock step of cts-6 and the ECO's changes of b0-r11 are not in release 1.0, and no
release has been declared on them.

### Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- Setup at TT and FF in both revisions. Hold at SS, TT and FF in both revisions: A0 by the hold
  stage after the first detailed route (r13 and r14, runs/hold-1.rst), B0 with its 10 ps by the
  ECO.
- Static IR drop: VDD 1.96% and VSS 1.61% in signoff-8, with four 2 um M8 straps per rail in
  every 25 um and 2 um M9 straps.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  A0 (signoff-8) and B0 (signoff-b0-2), and frozen passes for B0 (ports, logic, clock tree,
  pins, pin order, outline).
- Register clock pin slew at TT: 57.6 ps in r14 against the clocks check's 60 ps.
- RTL against the netlist, by the own check (`scripts/check_rtl_registers.py`, 8 minutes on r14,
  with a self-test that plants an inverted register) in place of the command's rtl item.
- B0's ECO runs from make: repair on A0's extraction (clock buffers, hold, data slew), slew, setup
  and hold repair on the global routes, then a detailed route of the whole block. 2.52% of A0's
  instances changed, within the 6% budget (`scripts/check_eco_budget.py`).
- Routing: A0's two detailed routes 1 hour 11 and 1 hour 9 minutes in r14, B0's 1 hour 15
  minutes, each at 12 threads with 0 violations. The hold stage's second route doubles A0's
  routing time.
- Outputs leave registers: every output is proved in both revisions.
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/. Reference model in Python (model/) with 50 unit tests; a
  self-checking bench of twelve runs; property proofs of the engine and the stash (`make formal`).

### Open
- Setup at SS. A0's worst path on r14 (-129.6 ps) is the engine's write data across the west half
  of the block into tile 0, launched through balancing pads at 378.7 ps and captured behind
  tile 0's data clock gate at 293.0 ps, so it loses 86 ps to the clock and about 240 ps to the
  wire (runs/signoff-8.rst). r13's worst paths (-79.5 ps), from the stash entries into
  `hit_mac_function_match` and through the engine's hash into `request_row`, are taken off by RTL
  change 6, and the clock step of cts-6 balances gated and ungated registers to one median; both
  are merged and neither is routed. The engine-to-tile write data has no RTL answer yet; a
  register stage near the tiles would cost a cycle of the write path.
- Slew at SS: the five inputs of one net of the hold stage's slew repair (worst 172.0 ps), whose
  loads its setup repair then sized up (commit ad0b008 repairs slew again after the setup repair;
  not yet run), and two
  clock leaf inputs of the clock-gate tree (160.9 ps), whose level-2 nets span about 108 um
  (runs/signoff-5.rst); cts-6 moves far gate-tree leaves onto the register tree.
- Port-register skew at SS: 48.0 ps against 44.5 ps (r14), met at TT and FF.
- Clock tree: insertion 429.4 ps and skew 103.4 ps at SS against 400 and 30 ps (r14; 411.0 and
  99.5 ps in r13). cts-6 gave 357.5 to 433.1 ps at global route on r13's placement (skew 75.6 ps),
  still over both limits.
- B0 has not been run on r13 or r14, nor on RTL changes 5 and 6.
- B0's slew: 908 data pins at 100 to 118.1 ps at SS, repaired to 95 ps on global routes that read lower than the extraction (runs/eco-margin.rst has the trial of a wider margin), and 28 clock pins over 75 ps, worst 181.6 ps, whose drivers are over the limit at every size, so that within the ECO's rules they need other wires. One register clock pin is at 74.8 ps at TT against the clocks check's 60 ps.
- rtl in both revisions: the command's item stays open as a 'tool:' row on signoff/pending, with
  the own register proof standing in (runs/rtl-proof-2.rst). Why the command does not pair these
  registers was not looked into, since its checks are not the project's to audit.
- The ECO's setup repair on A0's extraction crashes this OpenROAD (signal 11); it runs on global
  routes instead. Its hold repair stops with RSZ-3009 when a clock gate is locked, so the gates
  are released for the hold repair alone (`eco/gate_nets.tcl`). The hold stage's setup repair
  aborts in its last-gasp phase on r14 (signal 6), so that phase is skipped.
- Relocation register 0's index hash and flops of RTL change 6 are never read, since a failed walk
  always ends in register 1 (review finding C18); the specification does not yet say so and the
  logic is not removed.
- Mutant survivors: four of the 50 drawn survive, and none can be seen at the ports
  (runs/bench-3.rst). RTL change 5's new survivor is caught by the races run's held-row case. The
  victim case of the third bypass is still reached by chance, about one round in ten.

The block has one level, so flat timing is the sign-off timing itself.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform, Yosys with read_slang,
Verilator, Icarus Verilog for the own netlist checks, Python 3, Rumur for `make model`, SymbiYosys with Yices for `make formal` and, for the layout picture, KLayout's Python module in
`$PYTHON_EXE`.

## Test

    make test

runs the reference model's unit tests, `signoff run signoff/lifou_sg.toml --only
lock,design,bench,coverage,mutants` and `.ci/flow_ci.sh` (the flow through global placement with the scan
chains stitched, the early sign-off run on the placed database, a supply check on a legalised copy
and `scripts/check_floorplan.py` with its self-test). It prints the number of steps passed and
failed. `.ci/run` runs it on a clean checkout, in 11.9 minutes at commit 92e48ed with 12 cores
(3 of 3 steps passed; later commits touch only this file). `make model` runs the
protocol models (Debian package rumur), outside CI. `make formal` proves, on the engine and the
stash, that a side write carries the indices of its own key, that a failed walk's victim is always
taken from relocation register 1, and that every stash entry holds the indices of its key, and
checks that each broken copy of the units fails. It runs outside CI, in about 15 seconds.

`make final NUM_CORES=12` builds A0's routed database and GDS from a clean checkout, and
`make signoff NUM_CORES=12` then runs B0's ECO, writes the hand-off views of both revisions to
build/views/a0 and build/views/b0, and runs the whole sign-off of A0 and then of B0, each with
`--record` and the own checks (`make signoff-a0` and `make -f eco/eco.mk signoff-b0` run one
revision). For r14 on this machine: synthesis and floorplan 3 minutes, placement 6, clock tree 9
and global route 27 at 12 threads; first detailed route 1 hour 11 minutes at 12 threads
(38.1 GB); hold stage 2 and 8 minutes and its detailed route 1 hour 9 minutes (36.6 GB); fill,
final stage and GDS 5 minutes; A0's views and sign-off 30 minutes at 12 threads. For b0-r11:
repair 5 minutes, global route with repair 13 minutes, detailed route 1 hour 15 minutes at 12
threads (36.5 GB), extraction and GDS 5 minutes.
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
