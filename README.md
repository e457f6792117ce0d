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

![Placement of lifou_sg: the sixteen banks in one row along the south edge as eight tiles, the event queue on the north edge east of centre, the logic in the band above](doc/images/placement.png)

The picture is the placed database of run place-2 (commit 96e4811), drawn by
`scripts/layout_boxes.py` and `scripts/layout_picture.py`: banks red, flops blue, logic green,
buffers yellow.

## Status

The block is not signed off. A placed database exists; the clock tree, routing, GDS and a whole
`signoff` run do not yet. Figures below come from the runs named, at the commits given.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | bench, 5f003f2 |
| Learn rate at 80% load | one learn per 32 cycles | 23.9 cycles a learn; 19.6 with one heavy flow, 31.8 with two alternating flows | bench, 5f003f2 |
| Core clock at SS, placed | 889 ps, A0 with 20 ps of slack | WNS -44.2 ps, TNS -33.8 ns; at the newer RTL WNS -60.6 ps, TNS -21.0 ns (placement parasitics, ideal clocks) | place-2, 96e4811; place-3, 5f003f2 |
| Cells as placed | about 50,000 | 61,986 with taps, scan, buffers and repair (no tree or hold buffers yet) | place-3, 5f003f2 |
| Stash depth | 8 to 32 | 8 | depth-8, 3b9b0dc |
| Utilization | 54% at the floorplan | 55.5% at the floorplan, 57.4% placed (cells and macros over the core) | place-2, 96e4811 |
| Outline | 2:1 | 339.8 x 169.8 um (2.001) | synth-2, 3b9b0dc |
| SLVT share | at most 35% (25% planned at A0) | 12.5% of cells | place-3, 5f003f2 |
| Scan | 16 core chains and one ring chain | 16 chains of 658 or 659 flops, chain 16 of 181 | CI, 5f003f2 |
| Bench on RTL | every run passes | 12 of 12 | signoff bench, 5f003f2 |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | signoff mutants, 5f003f2 |
| Protocol models | run to completion | both, 2.1 and 3.9 million states, under 2 minutes each | make model, 5f003f2 |
| Setup and hold after the tree, slew, IR, DRC, LVS | as the limits file gives | not run | none |

### Closed
- Locked limits copied; `signoff run --only lock,design,bench,mutants` passes.
- Specification, interface specification, integration notes, review table and the model-checking
  page in doc/.
- Reference model in Python (model/) with 45 unit tests.
- The full RTL of the five units, with the timing changes that placement called for (see
  runs/place-1.rst).
- A self-checking bench of twelve runs, 20 s together, and mutants in CI.
- Murphi models of the engine's messages and of the pipeline, run by `make model` outside CI.
- Synthesis at the slow corner against 889 ps, the cell count and the stash depth.
- Floorplan by script, scan swap, scan chains stitched by location, global and detailed placement
  with setup repair at both corners. Placed WNS at SS was within 45 ps of the period at commit
  96e4811 (place-2, -44.2 ps) and is 60.6 ps short at 5f003f2 (place-3).
- CI through global placement with the early sign-off run, a supply check on a legalised copy and
  the floorplan and scan check.

### Open
- Placed timing misses the A0 target of 20 ps of slack. At commit 5f003f2 (place-3) the worst
  path is the S2 hash and grant into the engine's request registers (-60.6 ps), then the output
  registers' reset and the decrement select and count registers. The reset port's 355 ps input
  budget leaves about 500 ps to reach the pipeline registers. Synthesis merges the equal bank
  address registers of the four tiles of a way, so one register drives banks up to 150 um apart;
  `(* keep *)` on the signals did not stop it.
- Clock tree: the first run (cts-1) failed in hold repair, and a trial with the macros on their
  nearest leaves gave 549 ps of insertion against 400 and -135 ps of hold before repair. Routing,
  GDS, the hand-off views and `make signoff` follow it.
- Buffering in placement takes 45 to 50 minutes, most of it in a slow parasitic reduction whose
  cause was not found.
- Coverage is not in CI yet, and RTL freeze is not declared.
- The project's own checks that need a tree or a routed database: scan shift simulation,
  four-state reset simulation, insertion delay and skew (`scripts/check_clock_tree.tcl` written,
  not yet run on a tree). `scripts/check_cells.py` (SLVT and hold-buffer share) runs on any
  database and has not yet been made a flow step.
- Three mutants over all modules and four in control logic survive; runs/bench-1.rst gives each
  reason.
- The relocation run reproduces the engine model's counterexample (a key moved while a failing
  walk holds it), but a copy of the design that never drops such a victim also passes it, so the
  case does not yet catch that fault.

The block has one level, so flat timing is the sign-off timing itself.

## Tools

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS is signed off),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its asap7 platform, Yosys with read_slang,
Verilator, Python 3, Rumur for `make model` and, for the layout picture, KLayout's Python module in
`$PYTHON_EXE`.

## Test

    make test

runs the reference model's unit tests, `signoff run signoff/lifou_sg.toml --only
lock,design,bench,mutants` and `.ci/flow_ci.sh` (the flow through global placement with the scan
chains stitched, the early sign-off run on the placed database, a supply check on a legalised copy
and `scripts/check_floorplan.py` with its self-test). It prints the number of steps passed and
failed. `.ci/run` runs it on a clean checkout, in 21.5 minutes at commit 8dc661d on 8 cores
(mutants 404 s, the flow through global placement most of the rest). `make model` runs the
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
