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

The picture is the routed block of run r17 (RTL change 7, commit 7de6730), drawn from its final
database by `scripts/route_picture.py`: banks and the event queue outlined, wires by layer.
`doc/images/congestion.png` (`scripts/congestion_map.py`) is the same build's global-route demand
against free tracks (24.5% of free tracks used on M2 to M7), and `doc/images/placement.png` the
placement of run place-2.

## Status

Neither revision is signed off. The RTL is RTL change 7 (runs/rtl-change-7.rst), which repairs
eight faults of change 6 in the engine, the stash and the ring node, each with a bench phase that
fails on change 6. Its A0 layout is build r17, a full `make final NUM_CORES=12` from a clean build
folder at commit 7de6730 (the RTL of change 7, flow unchanged). r17 is routed with 0 violations. Of its sign-off only the timing group (run r17-timing,
`signoff run signoff/lifou_sg.toml --only timing -j 12`) and the layout and crossing checks (run
r17-layout) have run (runs/r17.rst), and B0's ECO has not been run on it. Until they have, the full sign-off figures below are those of the last
pair, A0 build r16 and B0 run b0-r16, whose RTL is change 6 with the eight faults. Release 1.1, declared further down, is that pair. Release 1.0 was the older pair r10
and b0-r10.

- r17 (runs/runs.rst): synthesis to global route in 1 hour 2 minutes, setup -84.5 ps and -6.7 ns
  on the global routes after repair, worst into `g_tile[7].u_tile.forward_request[1]` from the
  reset input `core_rst_n`; first detailed route 0 violations in 1 hour 46 minutes (38.6 GB, with
  other jobs on the machine); after it, -96.4 ps at SS on the extraction, repaired in the hold
  stage to -61.1 ps on estimates (the stash entry gates' enables); second detailed route 0
  violations in about 1 hour 25 minutes. These are flow figures.
- r17-timing on r17's final database: setup at SS -60.0 ps over 897 of 26,758 endpoints (-11.8 ns),
  from the reset input `core_rst_n` into tile 7's `forward_request` (r16: -85.1 ps, 970
  endpoints); TT +76.5 ps and FF +133.4 ps; hold met at SS, TT and FF (+22.2, +14.3, +3.3 ps). The
  clocks and electrical items, met on r16, fail on r17: 8 of 805 port registers outside 44.45 ps
  (74.5 ps at SS, worst `g_tile[1].u_tile.maintenance_row[49]`), and 3 clock buffer inputs over
  150 ps at SS (worst `clkbuf_leaf_384_core_clk_regs/A`, 167.0 ps). The clock steps of
  port-skew-1 and gated-leaves-1 were tuned on r15's placement, and r17 is placed anew. The own clock check on r17 (`scripts/check_clock_tree.tcl`)
  gives core_clk registers from 319.5 to 449.9 ps, so insertion (449.9 ps against 400) and skew
  (130.4 ps against 30) miss too (r16: 385.3 and 52.3 ps), and the cell check gives 85,970 cells,
  19.0% SLVT and 3,047 hold buffers (1.84% of cell area). The late end is about 1,250 registers
  behind the gated trees of tiles 0 and 1; why those trees are deeper than on r16 was not read.
  Each miss is a row of signoff/pending.
- r17-layout (`--only crossings,structure,placement,macros,routing,antenna,grid,ir`): every one
  of these passes on r17, with static IR drop of 1.96% on VDD and 1.16% on VSS; the kit has no
  antenna rules.
- Scan chains of r17 (`scripts/scan_shift.py` on the final netlist, shift through every chain
  passes): chains 0 to 15 on `core_clk` hold 761 flops each, except chains 3, 7, 11 and 15 with
  762; chain 16 on `ring_clk` holds 179. Every scan flop has only an inverting output and no
  inverter stands between flops, so the chains of 761 and 179 invert and those of 762 do not. B0
  keeps A0's flops and chains; B0's netlist of r17 does not exist yet.
- The learn rate misses the statement of work for three flows that rotate cycle by cycle in one
  group of each way: 59.3 cycles a learn with a new key on every eighth cycle at 82.9% load
  (run integ1, signoff/pending row learn_rate, `make check-learn-rate`).
- B0's [frozen] table now keeps placement (the macros too) and the M8 and M9 grid, and excepts
  only the clock buffers that the change list names as resized in place, written by
  `scripts/frozen_except.py`; the ECO now moves no start cell (`eco/fit_in_place.tcl`). Neither
  has run on a routed database yet, and `make signoff` stops before B0's sign-off until the
  except list of the new ECO run is written and committed.

The last full sign-offs are of RTL change 6:

- A0 is build r16: RTL of commit 71061ae (RTL change 6), synthesis, floorplan and placement of
  r15 (the same input files), and the clock step with the changes of port-skew-1 and
  gated-leaves-1, both detailed routes, the hold stage and the final stage at commit dfb0e0e
  (`make final NUM_CORES=12`). Its sign-off, signoff-10 (`signoff run signoff/lifou_sg.toml -j 4
  --out build/signoff/full --record`, the command of `make signoff-a0`, at commit 3396fac,
  runs/signoff-10.rst), gives `SIGNOFF OPEN`: 26 checks passed, and rtl and slack open, each on
  signoff/pending with its figure, cause and best figure. The clocks and electrical items pass for the first
  time: every port register within 26.3 ps of the mean, register clock pins at most 48.1 ps at
  TT, and no pin over 150 ps at any corner. Hold passes at every corner. Setup at SS misses by
  85.1 ps over 970 endpoints (-23.3 ns in all), from a stash entry register through the stash's
  move compare into its move count, with the stash entry gates' enables next.
- The own checks (`make own-checks`, beside the first sign-off of r16 at commit 389e007) passed 5
  of 6: check-clock fails on skew (52.3 ps) alone, and
  the insertion delay (385.3 ps) is met.
- B0 is the ECO on r16 (run b0-r16, eco/ of commit 389e007 with the clock buffer resizing of
  b0-clock-1). Its sign-off, signoff-b0-4 (`signoff run signoff/lifou_sg_b0.toml -j 3 --out
  build/signoff/b0 --record`, the command of `make -f eco/eco.mk signoff-b0`, at commit 1024421,
  runs/signoff-b0-4.rst), gives `SIGNOFF OPEN`: 26 checks passed, and rtl, slack and electrical open, each on signoff/pending. Its clocks item passes (port registers within
  22.3 ps, register clock pins at most 50.6 ps at TT). Setup at SS misses by 66.7 ps over 362
  endpoints (-6.9 ns), on the engine's write data into tile 0, and hold by 0.7 ps at FF on one
  scan path with B0's 10 ps. 3,659 of A0's 84,787 instances (4.32%) changed. B0's own checks passed 6 of 8: the clock slew check (20 leaf buffer
  inputs over 75 ps, worst 108.3 ps) and the clock tree check (skew 52.8 ps) fail, and the
  insertion delay (386.7 ps) is met.
- runs/misses.rst lists each open miss with its cause, its recorded attempts and their figures.
  A0's setup at SS has nine and its clock skew six. B0's setup, data slew, clock pin slew and skew
  have three or more, counting two A0 clock-step changes made for causes that B0 records gave,
  since B0 keeps A0's tree and the ECO may only resize it. B0's hold at FF, new on b0-r16, has one.
- The rtl rows of both revisions are faults of the command, marked 'tool:' on signoff/pending: it
  reports registers as not equal (3,083 of 12,312 on r16) that exist under their RTL names with
  the RTL's next state. The own check `scripts/check_rtl_registers.py` (`make check-rtl`,
  `make -f eco/eco.mk check-b0-rtl`) stands in and proves every register, output and macro
  input of the routed netlist equal to the RTL in one cycle from equal states
  (runs/rtl-proof-2.rst; on r16 12,322 registers paired and 14,799 points proved).
- runs/runs.rst lists every run. A0's figures below come from signoff-10 and the own checks beside
  it, B0's from signoff-b0-4 and its own checks, unless a cell names another run.

| Target | Specification | A0 (r16, signoff-10) | B0 (b0-r16, signoff-b0-4) |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | 7 cycles (same RTL; gate-level bench 24 of 24) |
| Learn rate at 80% load | one learn per 32 cycles | RTL change 7 (run integ1): 21.5 cycles a learn in bench run workload (a new key every 16th cycle, lookups of random present keys on the others), 19.4 in heavy_flow (a new key every 16th cycle, one present key on the others) and 31.8 in alternating (two present keys whose buckets share one group in each way, alternating, and a new key in those groups every 32nd cycle, each learned, so 31.8 is the offered rate). Each run starts at 3,250 bindings (79.3%), counts inserts over 4,070 cycles and leaves the sweep stopped (SWEEP_INTERVAL 0). The rate holds at intervals of 256 and more. With a new key every eighth cycle and lookups of present keys on the others at 80% load, on RTL change 7, it is 23.3 to 24.7 cycles a learn with the sweep stopped, 22.4 to 28.1 at 1,024 and 27.3 to 31.5 at 256, against 42.8 to 46.2 at 64 and 46.8 to 52.2 at 1 (run workload with +new_key_every=8 and +sweep_interval, four seeds each, runs/learn-sweep-1.rst) | RTL change 6 (signoff-b0-4): 21.9, 19.6 and 31.8 |
| Learn rate, three rotating flows at full rate | one learn per 32 cycles | missed: 59.3 cycles a learn on RTL change 7 (run integ1; 84.0 on change 6) in bench run alternating after its window, at 82.9% load, with three learned keys whose buckets lie in one group of each way looked up in turn on every cycle and a new random key on every eighth cycle, over 6,468 cycles; keys with a bucket in those groups wait in the stash, and once seven wait every learn is a quota drop (signoff/pending learn_rate) | not measured on RTL change 6's bench |
| Setup at SS | 889 ps, extracted, 5% OCV | -85.1 ps, 970 of 26,684 endpoints, -23.3 ns in all (stash entry 7's register through the move compare into `u_stash.hit_move_count`, then the stash entry gates' enables); met at TT (+74.8) and FF (+134.9); least worst slack so far -74.1 ps on r12 (signoff-6) | -66.7 ps, 362 endpoints, -6.9 ns (the engine's state register into tile 0's write data); TT +83.4 ps, FF +144.7 ps; least worst so far -61.8 ps on b0-r15 (signoff-b0-3) |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +25.4 ps at SS, +13.1 ps at TT, +5.3 ps at FF | +16.6 ps at SS, +6.2 ps at TT, -0.7 ps at FF on one endpoint (`desc_out_data[100]` into the scan input of `desc_out_data[101]`), with 10 ps |
| Port-register skew | 44.5 ps | core_clk 26.3 ps at SS, 23.9 at TT, 22.9 at FF, none outside | core_clk 22.3 ps at SS, 22.8 at TT, 23.6 at FF, none outside |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | none over at any corner, worst 121.1 ps at SS (a data pin); register clock pins at most 48.1 ps at TT (clocks check) | 963 pins over 100 ps at SS, 7 at TT, 4 at FF, worst 121.3 ps (`_077506_/B`); clock pins: 20 over 75 ps at SS, worst 108.3 ps (own check); register clock pins at most 50.6 ps at TT |
| Insertion delay at SS | under 400 ps | 385.3 ps | 386.7 ps |
| Clock skew at SS | under 30 ps | 52.3 ps | 52.8 ps |
| Static IR drop | 3% | VDD 1.96% at the tile-7 bank, VSS 1.24% | VDD 1.96%, VSS 1.22% |
| Power at SS | as the workload gives | 133.6 mW | 133.9 mW |
| Hold buffers | under 6% of cell area (B0: 10%) | 1,838, 1.11% | 3,883, 2.77% |
| SLVT share | under 25% at A0, cap 35% | 18.9% of cells | 18.8% of cells |
| ECO budget | at most 6% of A0's instances | | 3,659 of 84,787 (4.32%): 2,804 added, 702 resized, 153 moved |
| Cells | about 50,000, at most 100,000 | 59,557 after synthesis, 84,770 routed | 87,574 |
| Utilization | 54% at the floorplan | 62.1% routed (cells and macros over the core) | 62.6% |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | same (frozen check passes) |
| Routing | M1 to M7, no overflow | global route 0 overflow, 24.6% of free tracks; two detailed routes, 0 violations in 1 hour 8 and 1 hour 6 minutes; routing, drc and lvs pass | detailed route of every net again, 0 violations in 1 hour 2 minutes; routing, drc and lvs pass |
| Scan | 16 core chains and one ring chain | shift through every chain passes | shift through every chain passes |
| Outputs known after reset | no control output unknown | passes on the routed netlist, with its self-test | passes, with its self-test |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; lines 98.5%, branches 97.9%; 28 of 30 and 18 of 20 | same RTL, signoff-b0-4 |
| Bench on gates | every run from four starts | 24 of 24 on the routed netlist | 24 of 24 |
| RTL against the netlist | every register shown equal | the command: 3,083 of 12,312 next states reported differing ('tool:'); own check `make check-rtl` passes (12,322 registers paired, 14,799 points proved, planted inverter caught) | the same 'tool:' item (3,083 of 12,312); own check `make -f eco/eco.mk check-b0-rtl`: 12,322 registers paired, 14,799 points proved, self-test caught |
| Protocol models | run to completion | both, 3.5 and 3.9 million states | make model, 272a1b7 |

B0's change list (`build/eco/results/asap7/lifou_sg/b0/changes.tsv`, written by `eco/changes.py`)
by kind: 2,158 hold buffers and 646 repeaters from the slew and setup repairs added; 388 cells
changed to another threshold voltage, 210 to another size and 101 to both, and 3 clock buffers
resized in place; 153 cells moved by legalization; none removed. That is 3,659 of A0's 84,787
instances (4.32%).

### Release 1.1

Release 1.1 is the hand-off of A0 (build r16) and B0 (run b0-r16) at commit badce6a, whose
message names release 1.1. Its figures come from signoff-10 (commit 3396fac) and signoff-b0-4
(commit 1024421) and the own checks beside them. The builds used RTL of commit 71061ae, the flow
of commit dfb0e0e and eco/ of commit 389e007, and the release commit leaves all three unchanged.
runs/signoff-10.rst and runs/signoff-b0-4.rst give the runs. `make views` writes both revisions'
GDS, LEF abstract, Liberty for SS and FF, netlist, SPEF under each corner's name and the SDC of
each mode; the views of r16 and b0-r16 were built that way.

It is not signed off. `signoff run --release` gave `SIGNOFF FAIL` on A0 (27 passed; rtl and slack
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
- Setup at TT and FF in both revisions. Hold at every corner in A0 (r16), and in B0 at SS and TT
  with its 10 ps.
- Clocks item in both revisions (r16, b0-r16): every port register within 44.5 ps of the mean at
  every corner, register clock pins within 60 ps at TT.
- Slew in A0: no pin over 150 ps at any corner on r16.
- Insertion delay under 400 ps in both revisions (385.3 and 386.7 ps).
- Static IR drop: VDD 1.96% and VSS 1.24% in signoff-10, with four 2 um M8 straps per rail in
  every 25 um and 2 um M9 straps.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  A0 (signoff-10) and B0 (signoff-b0-4), and frozen passed for b0-r16 under the earlier table
  (ports, logic, clock tree without its buffers, pins, pin order, outline); the present table has
  not run yet.
- RTL against the netlist, by the own check (`scripts/check_rtl_registers.py`, 6 minutes on r16,
  with a self-test that plants an inverted register) in place of the command's rtl item.
- B0's ECO runs from make: repair on A0's extraction (clock buffers for slew, then for insertion,
  skew and port registers, hold, data slew), slew, setup and hold repair on the global routes,
  then a detailed route of the whole block. 4.32% of A0's instances changed, within the 6%
  budget (`scripts/check_eco_budget.py`).
- Routing: A0's two detailed routes 1 hour 8 and 1 hour 6 minutes in r16, B0's 1 hour 2 minutes,
  each at 12 threads with 0 violations.
- Outputs leave registers: every output is proved in both revisions.
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/. Reference model in Python (model/) with 50 unit tests; a
  self-checking bench of twelve runs; property proofs of the engine and the stash (`make formal`).

### Open
- A0 build r17 (RTL change 7) is routed, and its sign-off has run only in parts (timing, and the
  layout and crossing checks): setup -60.0 ps at SS, port registers 74.5 ps, 3 clock pins over
  150 ps, insertion 449.9 ps and skew 130.4 ps (runs/r17.rst). Bench on gates, equiv, rtl,
  power, drc and lvs, the own reset and register checks, the views, and B0's ECO and sign-off on
  r17 have not been run. The other sign-off figures of this README are of RTL change 6 (r16,
  b0-r16).
- The learn rate under three flows that rotate cycle by cycle in one group of each way: 59.3
  cycles a learn against 32 (run integ1). Such flows leave the engine no cycle on their groups, and
  keys with a bucket there wait in the stash. One attempt is recorded (RTL change 7).
- A walk step waits for its grant without a limit, against rule 8 of the specification (work that
  waits for a blocked bucket never stops the engine). Parking a walk with bindings in its
  relocation registers would be a new function and was not added.
- A move that replaces a walk's written entry in place, followed by a failed walk, can still put
  all 8 stash entries in use until the move commits. The commit needs no walk, so the stash does
  not stall.
- The bench phases for three races of RTL change 7 meet the race at one or a few timings, and the
  timeout of a delete's table write is not reached by the bench (runs/rtl-change-7.rst).
- Setup at SS. A0's worst path on r16 (-85.1 ps) starts at a register of stash entry 7, clocked
  at 377.7 ps behind its entry gate's own tree, and ends at the stash's move count, clocked at
  312.1 ps (runs/signoff-10.rst). The stash entry gates' enables follow at -80.4 to -68.4 ps; a
  gate's clock pin sits above its own tree, so the gating check loses that tree's depth.
  runs/gated-leaves-1.rst weighs clock-step and RTL answers (a compare registered a cycle ahead
  costs a cycle of each side write; load-enable multiplexers in place of the entry gates); none
  has been tried. B0 (b0-r16) misses by 66.7 ps on the engine's write data into tile 0.
- Clock skew at SS: 52.3 ps in A0 and 52.8 ps in B0 against 30 ps, between the engine's registers
  on two register-tree leaves (early) and the stash entries behind their gates' own trees (late).
- B0's slew: 963 pins over 100 ps at SS (7 at TT, 4 at FF), almost all data pins that the ECO
  repaired to 95 ps on global routes, which read lower than the extraction (recorded for b0-r11
  and b0-r15); 20 clock leaf inputs
  over 75 ps on level-5 nets of the register tree, whose drivers are over the limit at every size.
- B0's hold at FF: -0.7 ps with 10 ps on one scan path between neighbours
  (`desc_out_data[100]` into `desc_out_data[101]`), left at the repair's 3 ps margin on
  estimates. One attempt is recorded for this class, on b0-r15's cause.
- The last hold repair of the ECO's first step adds about 2,000 hold buffers on placement
  estimates (2,036 on b0-r16), after the data slew repair leaves hold at -82.5 ps on them; how
  many the extraction needs was not looked into.
- rtl in both revisions: the command's item stays open as a 'tool:' row on signoff/pending, with
  the own register proof standing in (runs/rtl-proof-2.rst). It was tried again in signoff-10 and
  signoff-b0-4 (3,083 of 12,312). Why the command does not pair these registers was not looked
  into, since its checks are not the project's to audit.
- The ECO's setup repair on A0's extraction crashes this OpenROAD (signal 11); it runs on global
  routes instead. Its hold repair stops with RSZ-3009 when a clock gate is locked, so the gates
  are released for the hold repair alone (`eco/gate_nets.tcl`). The hold stage's setup repair
  aborts in its last-gasp phase on r14 (signal 6), so that phase is skipped. A clock buffer that
  would grow past the end of its row, or over another clock cell, is not resized.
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
failed. `.ci/run` runs it on a clean checkout, in 23.9 minutes at commit e9cfb16 with 3 cores beside a detailed route (3 of 3 steps passed; the later commits change only the records in runs/, the documents, this file and signoff/pending). `make model` runs the
protocol models (Debian package rumur), outside CI. `make formal` proves, on the engine and the
stash, that a side write carries the indices of its own key, that a failed walk's victim is always
taken from relocation register 1, and that every stash entry holds the indices of its key, and
checks that each broken copy of the units fails. It runs outside CI, in about 15 seconds.

`make final NUM_CORES=12` builds A0's routed database and GDS from a clean checkout, and
`make signoff NUM_CORES=12` then runs B0's ECO, writes the hand-off views of both revisions to
build/views/a0 and build/views/b0, and runs the whole sign-off of A0 and then of B0, each with
`--record` and the own checks (`make signoff-a0` and `make -f eco/eco.mk signoff-b0` run one
revision). For r15 on this machine: synthesis and floorplan 4 minutes and placement 6. For r16:
clock tree 5 minutes and global route 19 at 12 threads; first detailed route 1 hour 8 minutes at
12 threads (38.1 GB); hold stage 3 and 10 minutes and its detailed route 1 hour 6 minutes
(37.0 GB); fill, final stage and GDS 6 minutes; A0's views 2 minutes and sign-off 30 minutes at
12 threads (r15). For b0-r16: repair 6 minutes, global route with repair 15 minutes, detailed
route 1 hour 2 minutes at 12 threads (36.6 GB), extraction and GDS 5 minutes.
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
