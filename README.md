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

![Global route of lifou_sg: the sixteen banks along the south edge as eight tiles, the event queue on the north edge, wires by layer from M2 to M7](doc/images/global_route.png)

The picture is the global route of the release build (flow commit 23b02da, RTL 5f003f2), drawn
from its route guides by `scripts/route_picture.py --guides`: banks and the event queue outlined,
wires by layer. `doc/images/congestion.png` (`scripts/congestion_map.py`) is the same route's
demand against free tracks, and `doc/images/placement.png` the placement of run place-2.

## Status

The block is not signed off, and no routed database exists yet. The release build went from a
clean clone through synthesis, placement, the clock tree and global route; its detailed route
went from 30,134 to 4,919 violations in three passes, slowing after the second, and was stopped unfinished, so no GDS,
hand-off view or whole `signoff` run exists. RTL freeze is declared at commit 2a6269f. The
figures below come from the runs named, at the commits given; runs/runs.rst has every run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | signoff bench, 425355b |
| Learn rate at 80% load | one learn per 32 cycles | 21.9 cycles a learn; 19.6 with one heavy flow, 31.8 with two alternating flows | signoff bench, 425355b |
| Setup at SS, placed | 889 ps with 20 ps of slack | WNS -48.4 ps, TNS -2.2 ns (placement parasitics, ideal clocks) | place-5, 2a6269f |
| Setup at SS, after the tree | as above | WNS -224.9 ps, TNS -22.4 ns (placement parasitics) | cts-4, 2a6269f |
| Setup at SS, global route | as above | WNS -219.6 ps, TNS -158 ns | grt-1, 5f003f2 (flow 23b02da) |
| Hold, global route | 0 at SS and FF, 10 ps margin in repair | +24.6 ps at SS, +8.8 ps at FF | grt-1, 5f003f2 |
| Insertion delay at SS | under 400 ps | 539.7 ps | grt-1, 5f003f2 |
| Clock skew at SS | under 30 ps | 148.2 ps (registers), 85.2 ps (banks) | grt-1, 5f003f2 |
| Hold buffers | under 6% of cell area | 7,663, 5.44% | grt-1, 5f003f2 |
| SLVT share | under 25% at A0, cap 35% | 13.1% of cells | grt-1, 5f003f2 |
| Cells | about 50,000, at most 100,000 | 74,000 after global route | grt-1, 5f003f2 |
| Utilization | 54% at the floorplan | 55.5% at global placement, 59.0% after global route (cells and macros over the core) | release build, 23b02da |
| Outline | 2:1 | 339.8 x 169.8 um (2.001) | synth-2, 3b9b0dc |
| Routing | M1 to M7, no overflow | global route 0 overflow, 23.0% of free tracks; detailed route unfinished at 4,919 violations | grt-1, drt-1 |
| Scan | 16 core chains and one ring chain | 16 chains of 663 or 664 flops and one of 181; shift through every chain passes on the placed netlist | release build, 810d6b4 |
| Outputs known after reset | no control output unknown | passes on the placed netlist (Icarus) | release build, 810d6b4 |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; 98.3% and 97.7%; 28 of 30 and 18 of 20 | signoff, 8aece42 |
| Bench on gates | every run from four starts | 24 of 24 on the global-routed netlist of r3 | signoff gatesim, 5f003f2 |
| Protocol models | run to completion | both, 2.1 and 3.9 million states | make model, 5f003f2 |
| Timing, DRC, LVS, antennas, power and IR on the routed block | as the limits file gives | not run: no routed database | none |

### Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- RTL freeze at commit 2a6269f. A later RTL change needs a reason from a report, a review or a
  failing test, and its record in runs/.
- Specification, interface specification, integration notes, review table and model-checking
  page in doc/, matched to the RTL on the third bypass and on walk victims that have a stash
  entry (commits 8aece42 and 425355b).
- Reference model in Python (model/) with 50 unit tests.
- A self-checking bench of twelve runs, about 28 s together, with coverage and mutants in CI
  (runs/bench-1.rst gives the survivors and the four coverage exclusions' reasons).
- The flow from RTL to GDS by `make final`, hand-off views by `make views`, pictures by
  `make pictures` and `make signoff` with the project's own checks beside the signoff command.
  Buffering in placement takes about a minute since the scan enable is split and flops keep their
  size until the tree (runs/place-4.rst).
- Scan chains stitched by location, each scan_out gated by scan_en, and the shift simulation and
  the reset simulation as own checks with self-tests.
- CI through global placement with the early sign-off run, a supply check and the floorplan and
  scan check.

### Open
- No routed database: detailed routing takes about 22 GB and over two hours at eight threads, and
  the first one was stopped unfinished (runs/route-1.rst). GDS, views, IR, power, DRC, LVS and the
  first `make signoff` follow it. signoff/pending lists every check not yet run.
- Setup after the tree misses by about 225 ps. The worst path is a stash entry's clock-gate
  enable, launched from a bank register across the die and checked at a gate clocked early. The
  engine's own hash into `request_row` and the reset port into the output registers follow.
- The clock tree: 540 ps of insertion against 400 and 148 ps of skew against 30. The wire from
  the west pin to the root takes 137 ps, and the spread is within both the gated and the free
  registers (runs/cts-2.rst).
- Hold repair after global route took 51 minutes for 3,710 buffers, and hold buffers are at 5.44%
  of cell area against 6%.
- Synthesis merges the equal bank address registers of the four tiles of a way, and the banks of
  neighbouring tiles abut, leaving the channels inside each tile at 93 to 100% of M5.
- Mutant survivors: the limit gate's inverted clock, the park condition's decide-state term, the
  side-write removal term (a bench gap now that the specification requires it), the class turn's
  reset value and the window's idle compare.
- The Murphi models predate the third bypass and never take a victim that has a stash entry;
  the bench covers the static-insert half of the bypass only.
- The hand-off timing views are written from the functional SDC with its driving cells, which
  adds the clock port's driver to every arc; not yet changed.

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
failed. `.ci/run` runs it on a clean checkout, in 25.9 minutes at commit 8d24458 on 6 cores of
a loaded machine (bench 148 s, coverage 152 s, mutants 600 s). `make model` runs the
protocol models (Debian package rumur), outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level bench |
| model/ | the reference model and its tests |
| murphi/ | protocol models |
| doc/ | specification, interface, integration notes, review table |
| flow/ | flow settings, Tcl stages and constraints by mode |
| scripts/ | the project's own checks and picture scripts |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | the table of runs and their records |
| tests/cases/ | test inputs written by the project |
