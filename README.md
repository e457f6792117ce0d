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

The picture is the routed block of run r10 (RTL and flow of commit 02d27ed), drawn from its final
database by `scripts/route_picture.py`: banks and the event queue outlined, wires by layer.
`doc/images/congestion.png` (`scripts/congestion_map.py`) is the same build's global-route demand
against free tracks (23.4% of free tracks used on M2 to M7), and `doc/images/placement.png` the
placement of run place-2.

## Status

Neither revision is signed off. Release 1.0 is declared below as a hand-off that is not signed
off, with every miss listed.

- A0 is build r10, RTL change 3 routed (runs/closure-4.rst). Its sign-off, signoff-4
  (`make signoff-a0` at commit 1f6bfd5, runs/signoff-4.rst), gives `SIGNOFF OPEN`: 24 checks
  passed, and rtl, slack, clocks and electrical open, each on signoff/pending with its figure.
- B0 is the timing ECO on r10's routed database (run b0-r10, eco/ as in commit 1f6bfd5). Its
  sign-off (`make -f eco/eco.mk signoff-b0`, runs/signoff-b0-1.rst) gives `SIGNOFF FAIL`: 25
  checks passed, frozen among them, and rtl, slack, clocks and electrical failed, since none of
  them was on signoff/pending when it ran. They are listed there now, each with its figure.
- The figures below come from those two runs unless a row names another. runs/runs.rst has every
  run. RTL, flow and eco/ are unchanged from commit 1f6bfd5 to the commit that declares release
  1.0 (5100e79), so `make signoff` there rebuilds these results.
- Since release 1.0, main carries RTL change 4 (the sweep compare reads the core's copies of the
  visited bucket's keys, and the engine's row select is registered a cycle ahead;
  runs/rtl-change-4.rst, reviewed in doc/design_review.rst, bench extended in runs/bench-4.rst),
  port buffers placed at their pins, and a clock trunk of three BUFx24 in place of the tree
  repair's eight repeaters. Its build r11 (commit d16f6c4) is routed with 0 violations, but its
  global route read -121.1 ps after repair against r10's -96.3 ps, and it has not been signed
  off. The table below is therefore not a measurement of main's RTL: it is release 1.0's.

| Target | Specification | A0 (r10, signoff-4) | B0 (b0-r10) |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | 7 cycles (same RTL; gate-level bench 24 of 24) |
| Learn rate at 80% load | one learn per 32 cycles | 21.9 cycles a learn; 19.6 with one heavy flow, 31.8 with two alternating flows | same RTL |
| Setup at SS | 889 ps, extracted, 5% OCV | -123.6 ps, 1,306 of 25,903 endpoints, -43.5 ns in all (a tile's maintenance row into the stash's sweep compare); met at TT (+30.5 ps) and FF (+112.4 ps) | -112.4 ps, 474 endpoints, -13.7 ns (stash binding into `hit_mac_function_match`); TT +58.0 ps, FF +118.1 ps |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +14.6 ps at SS, +4.9 ps at FF | +9.6 ps at SS, +0.5 ps at FF, with 10 ps |
| Port-register skew | 44.5 ps | core_clk 51.6 ps at SS (143 of 752), 47.5 at TT, 51.4 at FF | 50.0 ps at SS (57 of 752); TT and FF met |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | 18 clock leaf inputs over at SS, worst 217.5 ps | 1,253 pins over 100 ps at SS (59 at TT, 56 at FF), worst 257.4 ps; clock pins: 71 over 75 ps at SS, worst 144.0 ps (own check) |
| Insertion delay at SS | under 400 ps | 511.7 ps | 515.3 ps |
| Clock skew at SS | under 30 ps | 120.0 ps | 123.0 ps |
| Static IR drop | 3% | VDD 1.97% at the tile-7 bank, VSS 1.33% | VDD 1.97% |
| Power at SS | as the workload gives | 138.0 mW | 138.1 mW |
| Hold buffers | under 6% of cell area (B0: 10%) | 3,951, 2.48% | 4,009, 2.53% |
| SLVT share | under 25% at A0, cap 35% | 19.1% of cells | 19.9% of cells |
| ECO budget | at most 6% of A0's instances | | 1,203 of 83,354 (1.44%): 232 added, 872 resized, 99 moved |
| Cells | about 50,000, at most 100,000 | 57,855 after synthesis, 83,337 routed | 83,569 |
| Utilization | 54% at the floorplan | 61.3% routed (cells and macros over the core) | 61.3% |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | same (frozen check passes) |
| Routing | M1 to M7, no overflow | global route 0 overflow, 23.4% of free tracks; detailed route 0 violations after 8 passes in 1 hour 9 minutes; routing, drc and lvs pass | detailed route of every net again, 0 violations after 9 passes in 1 hour 12 minutes; routing, drc and lvs pass |
| Scan | 16 core chains and one ring chain | shift through every chain passes | shift through every chain passes |
| Outputs known after reset | no control output unknown | passes on the routed netlist, with its self-test | passes, with its self-test |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; lines 98.4%, branches 97.9%; 28 of 30 and 18 of 20 | same RTL, same figures |
| Bench on gates | every run from four starts | 24 of 24 on the routed netlist | 24 of 24 |
| RTL against the netlist | every register shown equal | 3,814 of 11,922 registers not shown equal; all 171 outputs and 2,299 macro inputs proved | the same 3,814; equiv proves B0's netlist against A0's |
| Protocol models | run to completion | both, 3.5 and 3.9 million states | make model, 272a1b7 |

B0's change list (`build/eco/results/asap7/lifou_sg/b0/changes.tsv`, written by `eco/changes.py`)
by kind: 58 hold buffers, 173 repeaters from the slew and setup repairs and one output-port buffer
added; 652 cells changed to another threshold voltage, 217 to another size, and 3 clock buffers
resized in place; 99 cells moved by legalization; none removed.

### Release 1.0

Release 1.0 is the hand-off of A0 (build r10) and B0 (run b0-r10) at the commit that adds this
section, whose message names release 1.0.
The runs behind its figures used RTL and flow of commit 02d27ed and eco/ of commit 1f6bfd5, which
that commit leaves unchanged. `make views` writes both revisions' GDS, LEF abstract, Liberty for
SS and FF, netlist, SPEF under each corner's name and the SDC of each mode.

It is not signed off. `signoff run --release` gives `SIGNOFF FAIL` on A0 (25 passed; rtl, slack, clocks and
electrical failed) and on B0 (26 passed; the same four failed), since a release accepts no open
item. Both release runs also pass the record check, which compares 20 figures with
`runs/signoff.csv` (runs/signoff-b0-1.rst). Every miss is on signoff/pending:

- A0: setup at SS (-123.6 ps), port-register skew (51.6 ps), 18 clock pins over 150 ps, 3,814
  registers not shown equal, clock insertion (511.7 ps) and skew (120.0 ps).
- B0: setup at SS (-112.4 ps), port-register skew (50.0 ps), 1,253 pins over 100 ps and 71 clock
  pins over 75 ps at SS, the same 3,814 registers, clock insertion (515.3 ps) and skew (123.0 ps).

### Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- Hold at both corners in both revisions (A0 +4.9 ps at FF; B0 +0.5 ps at FF with 10 ps of
  uncertainty); hold buffers 2.48% of cell area at A0.
- Setup at TT and FF in both revisions.
- Static IR drop: VDD 1.97% and VSS 1.33% in signoff-4, with four 2 um M8 straps per rail in
  every 25 um and 2 um M9 straps.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  both revisions; frozen passes for B0 (ports, logic, clock tree, pins, pin order, outline), and
  B0's abstract LEF equals A0's but for its date.
- B0's ECO runs from make: repair on A0's extraction (clock buffers, hold, data slew with output
  ports buffered at their pins), setup and hold repair on the global routes, then a detailed route
  of the whole block (runs/closure-4.rst). 1.44% of A0's instances changed, within the 6% budget
  (`scripts/check_eco_budget.py`).
- Routing time: A0's detailed route 1 hour 9 minutes and B0's 1 hour 12 minutes at 12 threads.
- Outputs leave registers: rtl proves every output in both revisions.
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/. Reference model in Python (model/) with 50 unit tests; a
  self-checking bench of twelve runs.

### Open
- Setup at SS in both revisions. A0's worst path starts at a tile's maintenance row register,
  launched 463 ps into the cycle behind its clock gate, and crosses the block through eight
  repeaters into the row select and the stash's sweep compare at `u_engine.sweep_expire[0]`.
  It needs an RTL change (a register for the swept row or its select near the stash). A first
  version of that change, registering the engine's row select one cycle ahead, sits on the
  branch `rtl-change-4` with its own proofs and bench runs; in a trial placement it took setup
  there from -54.9 to -33.7 ps but left a maintenance-row path into `sweep_expire` at -6.4 ps,
  and it has had no independent review, so it is not merged. B0's ECO brings the total from
  -43.5 to -13.7 ns but not the worst path.
- Clock tree: insertion 511.7 ps and skew 120.0 ps against 400 and 30 ps, port-register skew
  51.6 ps against 44.5 ps. About 180 ps of the insertion is the eight repeaters from the west
  port to the root. In r10 one level-5 buffer drives 16 leaf buffers over 45 by 24 um, and 18
  leaf inputs see up to 217.5 ps.
- B0's data slew: its global route took some unchanged nets on long detours (20.8 to 146.4 um
  for one repeater net), and 1,253 pins exceed 100 ps at SS. Its clock pins: 71 over 75 ps at SS,
  since the clock step resized only 3 buffers.
- rtl: 3,814 registers not shown equal (the tiles' held rows and write data, the policy counts,
  the stash bindings).
- The ECO's setup repair on A0's extraction crashes this OpenROAD (signal 11); it runs on global
  routes instead, which read r9's worst endpoints within about 35 ps of the extraction.
- The output port buffer move that would fix A0's long port wires (found for `scan_out[15]` on
  r9) is only in B0's ECO; A0's flow still places a port buffer where placement leaves it.
- Mutant survivors: four of the 50 drawn survive, and none can be seen at the ports
  (runs/bench-3.rst). The victim case of the third bypass is still reached by chance, about one
  round in ten.

The block has one level, so flat timing is the sign-off timing itself.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform, Yosys with read_slang,
Verilator, Icarus Verilog for the own netlist checks, Python 3, Rumur for `make model` and, for the layout picture, KLayout's Python module in
`$PYTHON_EXE`.

## Test

    make test

runs the reference model's unit tests, `signoff run signoff/lifou_sg.toml --only
lock,design,bench,coverage,mutants` and `.ci/flow_ci.sh` (the flow through global placement with the scan
chains stitched, the early sign-off run on the placed database, a supply check on a legalised copy
and `scripts/check_floorplan.py` with its self-test). It prints the number of steps passed and
failed. `.ci/run` runs it on a clean checkout, in 13.2 minutes at commit 67c6c6a on 4 cores of
a loaded machine (3 of 3 steps passed; later commits touch records and this file). `make model` runs the
protocol models (Debian package rumur), outside CI.

`make final NUM_CORES=12` builds A0's routed database and GDS from a clean checkout, and
`make signoff NUM_CORES=12` then runs B0's ECO, writes the hand-off views of both revisions to
build/views/a0 and build/views/b0, and runs the whole sign-off of A0 and then of B0, each with
`--record` and the own checks (`make signoff-a0` and `make -f eco/eco.mk signoff-b0` run one
revision). For r10 and b0-r10 on this machine: synthesis 2 minutes, floorplan 1, placement 11,
clock tree 8 and global route 18 at 12 threads; detailed route 1 hour 9 minutes at 12 threads
(36.4 GB); fill, final stage and GDS 5 minutes; A0's views and sign-off 33 minutes at 12 threads.
B0's repair took 5 minutes and its global route with repair 11 minutes at 4 threads, its detailed
route 1 hour 12 minutes at 12 threads (37.0 GB), its views 2 minutes and its sign-off 35 minutes.
Detailed routing needs most of a 48 GB machine, and two sign-off runs beside a third ran it out
of memory once.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench |
| model/ | the reference model and its tests |
| murphi/ | protocol models |
| doc/ | specification, interface, integration notes, review table |
| flow/ | flow settings, Tcl stages and constraints by mode |
| eco/ | the B0 timing ECO on A0's routed database, by step |
| scripts/ | the project's own checks and picture scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | the table of runs and their records |
| tests/cases/ | test inputs written by the project |
