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

The picture is the routed block of run r9 (commit 5230229), drawn from its final database by
`scripts/route_picture.py`: banks and the event queue outlined, wires by layer.
`doc/images/congestion.png` (`scripts/congestion_map.py`) is the same build's global-route demand
against free tracks (23.1% of free tracks used on M2 to M7, no gcell over 100%), and
`doc/images/placement.png` the placement of run place-2.

## Status

A0 is routed and not signed off, B0 is not built, and release 1.0 is not declared. The latest
sign-off, signoff-3, ran `make signoff-a0` at commit 00d7650 on build r9 (RTL and flow of commit
5230229, runs/signoff-3.rst): `SIGNOFF OPEN`, 24 checks passed, and rtl, slack, clocks and
electrical open, each on signoff/pending with its figure. The figures below come from signoff-3
unless the row names another run; runs/runs.rst has every run. B0's ECO repaired r9 and routed it
globally, and its detailed route stopped in the third pass on a pin without an access point
(runs/closure-3.rst). Main after commit ca73100 also holds RTL change 3, the tiles' own copies of
the lookup fields, which a trial has taken to placement and no build has routed yet.

| Target | Specification | A0, measured | Run, commit | B0 |
|---|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | signoff-3, r9 | not built |
| Learn rate at 80% load | one learn per 32 cycles | 21.9 cycles a learn; 19.6 with one heavy flow, 31.8 with two alternating flows | signoff-3, r9 | not built |
| Setup at SS | 889 ps, extracted, 5% OCV | -140.9 ps, 1,264 of 24,335 endpoints, -40.0 ns in all (the engine's state into its sweep compare); met at TT (+33.8 ps) and FF | signoff-3, r9 | ECO estimate -191.9 ps on r9, not routed |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +23.5 ps at SS, +0.4 ps at FF | signoff-3, r9 | ECO estimate +3.0 ps with 10 ps, not routed |
| Port-register skew | as the limits file gives | core_clk 75.5 ps against 44.5 ps at SS (2 of 752 port registers) | signoff-3, r9 | not built |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | 1 pin over at each corner, the output port `scan_out[15]`, 238.8 ps at SS; clock pins at most 27.3 ps at TT | signoff-3, r9 | not built |
| Insertion delay at SS | under 400 ps | 488.9 ps | signoff-3 own checks, r9 | not built |
| Clock skew at SS | under 30 ps | 126.0 ps | signoff-3 own checks, r9 | not built |
| Static IR drop | 3% | VDD 1.96% at the tile-7 bank, VSS 1.32% | signoff-3, r9 | not built |
| Power | as the workload gives | 136.3 mW at SS | signoff-3, r9 | not built |
| Hold buffers | under 6% of cell area (B0: 10%) | 2,596, 1.67% | signoff-3 own checks, r9 | not built |
| SLVT share | under 25% at A0, cap 35% | 20.3% of cells | signoff-3 own checks, r9 | not built |
| ECO budget | at most 6% of A0's instances | | | 991 changes (1.2%) in the repair on r9, not routed |
| Cells | about 50,000, at most 100,000 | 57,295 after synthesis, 82,136 routed | signoff-3, r9 | not built |
| Utilization | 54% at the floorplan | 60.8% routed (cells and macros over the core) | signoff-3 own checks, r9 | not built |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | signoff-3, r9 | not built |
| Routing | M1 to M7, no overflow | global route 0 overflow, 23.2% of free tracks; detailed route 0 violations after 6 passes in 1 hour 11 minutes; routing, drc and lvs pass | r9, signoff-3 | detailed route stopped (DRT-1231) |
| Scan | 16 core chains and one ring chain | shift through every chain passes | signoff-3 own checks, r9 | not built |
| Outputs known after reset | no control output unknown | passes on the routed netlist, and its self-test catches a fault behind `desc_out_valid` and `ring_out_valid` | signoff-3 own checks, r9 | not built |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; lines 98.4%, branches 97.9%; 28 of 30 and 18 of 20 | signoff-3, r9 | not built |
| Bench on gates | every run from four starts | 24 of 24 on the routed netlist | signoff-3, r9 | not built |
| RTL against the netlist | every register shown equal | 3,854 of 11,093 registers not shown equal; all 171 outputs and 2,299 macro inputs proved | signoff-3, r9 | not built |
| Protocol models | run to completion | both, 3.5 and 3.9 million states | make model, 272a1b7 | |

### Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- Hold at both corners (+0.4 ps at FF in signoff-3), repaired after global route with a 10 ps
  margin; hold buffers 1.67% of cell area.
- Setup at TT and FF (+33.8 and +106.1 ps in signoff-3).
- Static IR drop: VDD 1.96% and VSS 1.32% in signoff-3, with four 2 um M8 straps per rail in every
  25 um and 2 um M9 straps.
- Outputs leave registers: synthesis keeps the registers that sample a register array
  (`memory -nordff`), so `desc_out_valid` comes from `u_core.desc_out_valid`, rtl proves every
  output, and the own reset check's self-test passes.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  signoff-3.
- Routing time: the detailed route of r9 took 1 hour 11 minutes at 12 threads (36.4 GB), against
  2 hours 51 minutes for r8 at 10 threads; why it converged in six passes instead of nine was not
  traced.
- RTL freeze at commit 2a6269f; two changes after it in r9, each with its reason from a report, an
  independent reader's proof and the bench, mutant and learn-rate runs (doc/design_review.rst;
  runs/closure-1.rst and runs/closure-2.rst).
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/.
- Reference model in Python (model/) with 50 unit tests; a self-checking bench of twelve runs.
- The flow from RTL to GDS by `make final`; A0's hand-off views by `make views-a0` (Liberty of each
  corner in a session of its own, LEF, netlist, SPEF under each corner's name, SDC of each mode,
  GDS); pictures by `make pictures`; A0's sign-off with the own checks by `make signoff-a0`.
  `make views` and `make signoff` also build and sign off B0 (`make eco`, `views-b0`,
  `signoff-b0`), and that part has not yet run to its end, since B0's route stops.

### Open
- A0 is not signed off. Setup misses by 140.9 ps at SS. The worst path now stays inside the
  engine (its state register through about 40 levels of the sweep's select and compare into
  `sweep_expire`), and the stage-0 descriptor register through 22 repeaters into the table compare
  follows at -138.4 ps. RTL change 3 answers the second (each tile compares against its own copy
  of the lookup fields); it is proved equal to the RTL before it, passes the bench and an
  independent review, and in a trial to placement (t10) took setup there from -142.8 to -54.9 ps
  and TNS from -26.5 to -7.9 ns. It is not yet routed (runs/closure-3.rst).
- Clock tree: insertion 488.9 ps and skew 126.0 ps against 400 and 30 ps, port-register skew
  75.5 ps against 44.5 ps. About 190 ps of the insertion is the eight repeaters from the west port
  to the root.
- Slew: the output port `scan_out[15]` at 238.8 ps against 150 ps.
- rtl: 3,854 registers not shown equal (the tiles' held rows and write data, the policy counts,
  the stash bindings).
- B0: the ECO's repair (991 changes, 1.2%) and global route ran on r9; the detailed route stopped
  in its third pass with DRT-1231 on the D pin of an untouched flop whose net kept its wires. No B0
  database, GDS, change list, views or sign-off exist. The repair's slew step missed four
  output-port nets in that run (it looked them up as pins); with the lookup fixed a second run
  offered them, changed none of them, and stopped on the same pin in the same pass. Release 1.0 is
  not declared.
- `signoff run signoff/lifou_sg.toml --release` on r9 gives `SIGNOFF FAIL`, 25 passed, with rtl,
  slack, clocks and electrical failed, since a release takes no pending row. RTL change 3 was
  merged while it ran, so it read two commits and is not a release run of one (runs/signoff-3.rst).
  B0's was not run, since B0 has no database.
- Mutant survivors: four of the 50 drawn survive, and none can be seen at the ports. Copies with
  the limit gate's inverted clock, the park condition's decide-state term and the window's idle
  compare were built and pass all twelve runs (runs/bench-3.rst), and the class turn's reset value
  only picks which class goes first after a reset. The sweep check of a key with a stash entry
  (design review C1) is now reached in run `refresh_aging`. The victim case of the third bypass is
  still reached by chance, about one round in ten, because the walk's last victim shows at no port
  before it lands.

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
failed. `.ci/run` runs it on a clean checkout, in 15.5 minutes at commit 02d27ed on 4 cores of
a loaded machine (3 of 3 steps passed; later commits touch eco/, records and this file). `make model` runs the
protocol models (Debian package rumur), outside CI.

`make final NUM_CORES=12` builds the routed database and GDS from a clean checkout, and
`make signoff NUM_CORES=12` then writes the hand-off views of both revisions to build/views/a0 and
build/views/b0 and runs the whole sign-off of A0 and then of B0, each with `--record` and the own
checks (`make signoff-a0` and `make signoff-b0` run one revision). For r9 (signoff-3), stage by
stage on this machine: synthesis 2 minutes, floorplan 1, placement 11, clock tree 8, global route
16 at 12 threads, detailed route 1 hour 11 minutes at 12 threads (36.4 GB), fill, final stage and
GDS 6, views and the sign-off run of A0 36 minutes at 8 threads. B0's repair took 11 minutes and
its global route under a minute at 4 threads; its detailed route needs about 35 GB at 12 threads.
Detailed routing needs most of a 48 GB machine.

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
