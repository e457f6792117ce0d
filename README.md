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

The picture is the routed block of run r8 (commit d504275, RTL 272a1b7), drawn from its final
database by `scripts/route_picture.py`: banks and the event queue outlined, wires by layer.
`doc/images/congestion.png` (`scripts/congestion_map.py`) is the same build's global-route demand
against free tracks (23.6% of free tracks used on M2 to M7, no gcell over 100%), and
`doc/images/placement.png` the placement of run place-2.

## Status

The block is routed and not signed off, and B0 is not built. The latest sign-off, signoff-2, ran
the whole `signoff` command on build r8 (RTL 272a1b7, flow d504275; run from a checkout of
9d1cd06, runs/signoff-2.rst): `SIGNOFF FAIL`, 22 checks passed, rtl, slack, clocks and electrical
open, and ir failed only because its pending row had nothing left to cover (the row is removed).
Every miss is in signoff/pending with its figure. The figures below come from signoff-2 unless the
row names another run; runs/runs.rst has every run. The RTL in main (commit c1c5c5a and later) has
a second change after freeze that no routed build has yet, and the flow in main repairs setup after
global route, which r8 did not.

| Target | Specification | A0, measured | Run, commit | B0 |
|---|---|---|---|---|
| Latency | constant, at most 9 cycles | 7 cycles in every bench run | signoff-2, r8 | not built |
| Learn rate at 80% load | one learn per 32 cycles | 21.9 cycles a learn; 19.6 with one heavy flow, 31.8 with two alternating flows | signoff-2, r8 | not built |
| Setup at SS | 889 ps, extracted, 5% OCV | -319.5 ps, 1,715 of 24,217 endpoints, -108.3 ns in all (a stage-0 descriptor register into `table_mac_function_match`); -10.0 ps at TT (2 endpoints from the reset port) | signoff-2, r8 | ECO repair estimate -245.3 ps on r8, not routed |
| Hold at SS and FF | no miss (B0: 10 ps uncertainty) | +15.0 ps at SS, +3.1 ps at FF | signoff-2, r8 | ECO repair estimate +3.1 ps with 10 ps, not routed |
| Port-register skew | as the limits file gives | core_clk 47.8 ps against 44.5 ps at SS (1 of 757 port registers) | signoff-2, r8 | not built |
| Slew | 150 ps (B0: 100 ps data, 75 ps clock) | 4 pins over at each corner, the clock-gate tree's leaf buffer inputs, worst 226 ps | signoff-2, r8 | not built |
| Insertion delay at SS | under 400 ps | 498.6 ps | signoff-2 own checks, r8 | not built |
| Clock skew at SS | under 30 ps | 100.5 ps | signoff-2 own checks, r8 | not built |
| Static IR drop | 3% | VDD 1.96% at the tile-7 bank, VSS 1.29% | signoff-2, r8 | not built |
| Power | as the workload gives | 136.1 mW at SS | signoff-2, r8 | not built |
| Hold buffers | under 6% of cell area (B0: 10%) | 2,499, 1.62% | signoff-2 own checks, r8 | not built |
| SLVT share | under 25% at A0, cap 35% | 18.9% of cells | signoff-2 own checks, r8 | not built |
| ECO budget | at most 6% of A0's instances | | | 1,364 changes (1.66%) in the repair on r8, not routed |
| Cells | about 50,000, at most 100,000 | 56,950 after synthesis, 82,231 routed | signoff-2, r8 | not built |
| Utilization | 54% at the floorplan | 60.7% routed (cells and macros over the core) | signoff-2 own checks, r8 | not built |
| Outline | 2:1, at most 59,000 um2 | 341.28 x 172.8 um, 58,973 um2 | signoff-2, r8 | not built |
| Routing | M1 to M7, no overflow | global route 0 overflow, 23.7% of free tracks; detailed route 0 violations after 9 passes; routing, drc and lvs pass | r8, signoff-2 | not built |
| Scan | 16 core chains and one ring chain | 16 chains of 681 or 682 flops and one of 181; shift through every chain passes | signoff-2 own checks, r8 | not built |
| Outputs known after reset | no control output unknown | passes on the routed netlist; the check's self-test fails (no register drives `desc_out_valid`) | signoff-2 own checks, r8 | not built |
| Bench on RTL, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16 items; coverage and mutants pass | signoff-2, r8 | not built |
| Bench on gates | every run from four starts | 24 of 24 on the routed netlist | signoff-2, r8 | not built |
| RTL against the netlist | every register shown equal | 3,859 of 11,037 registers not shown equal, `desc_out_valid` differs; every macro input proved | signoff-2, r8 | not built |
| Protocol models | run to completion | both, 3.5 and 3.9 million states | make model, 272a1b7 | |

### Closed
- Locked limits copied. CI runs `signoff run --only lock,design,bench,coverage,mutants`.
- Static IR drop: VDD 1.96% and VSS 1.29% in signoff-2, with four 2 um M8 straps per rail in every
  25 um and 2 um M9 straps.
- Hold at both corners in signoff-2 (+3.1 ps at FF), repaired after global route with a 10 ps
  margin; hold buffers 1.62% of cell area.
- DRC, LVS, routing, grid, power, crossings, equiv, gatesim, bench, coverage and mutants pass in
  signoff-2.
- RTL freeze at commit 2a6269f; two changes after it, each with its reason from a report, an
  independent reader's proof and the bench, mutant and learn-rate runs (doc/design_review.rst;
  runs/closure-1.rst and runs/closure-2.rst).
- Specification, interface specification, integration notes (both revisions), review table and
  model-checking page in doc/.
- Reference model in Python (model/) with 50 unit tests; a self-checking bench of twelve runs.
- The flow from RTL to GDS by `make final`, hand-off views by `make views` (Liberty of each corner
  in a session of its own, LEF, netlist, SPEF under each corner's name, SDC of each mode, GDS),
  pictures by `make pictures` and `make signoff` with the own checks beside the signoff command.

### Open
- A0 is not signed off. Setup misses by 319.5 ps at SS. The leading causes are long wires across
  the block in one cycle: a stage-0 descriptor register to the table compare (about 500 ps of
  repeaters), the policy counts from the stash state and their own decrement, the reset port to
  the east registers, and the engine's request rows through the hash. Three attempts are recorded
  (the split stash compare, the tile-side victim index, setup repair after global route); the
  second and third are in main but not yet in a routed build.
- Clock tree: insertion 498.6 ps and skew 100.5 ps against 400 and 30 ps, port-register skew
  47.8 ps against 44.5 ps. About 200 ps of the insertion is the eight repeaters from the west port
  to the root. A balancing trial halved the skew at the clock step and made setup worse.
- Slew: 4 pins over 150 ps at each corner, the inputs of two leaf buffers of the clock-gate tree.
- rtl: 3,859 registers not shown equal, and synthesis drives `desc_out_valid` from an AND of two
  flops instead of its register, which also breaks the own reset check's self-test (listed in
  signoff/pending as reset_known).
- Routing time: the detailed route of r8 took 2 hours 51 minutes at 10 threads and 36.7 GB.
- B0: the ECO's repair ran on r8 (1,364 changes, 1.66% of instances); its detailed route, GDS,
  change list, views and sign-off are not done, and `make signoff` does not yet build B0. Release
  1.0 is not declared.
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
failed. `.ci/run` runs it on a clean checkout, in 31.1 minutes at commit c1c5c5a on 4 cores of
a loaded machine (3 of 3 steps passed). `make model` runs the
protocol models (Debian package rumur), outside CI.

`make final NUM_CORES=12` builds the routed database and GDS from a clean checkout, and
`make signoff NUM_CORES=12` then writes the hand-off views to build/views and runs the whole
sign-off with `--record` and the own checks. Stage by stage on this machine, for the build of
signoff-1: synthesis 4 minutes, floorplan 3, placement 45, clock tree 9, global route 47,
detailed route and fill 2 hours 19 minutes (35.3 GB), final stage and GDS 10, views 4 and the
sign-off run 45 minutes. For r8 (signoff-2): synthesis to the clock step 41 minutes at 8 threads,
global route 23, detailed route 2 hours 51 minutes at 10 threads (36.7 GB), fill, final stage and
GDS 14, and the sign-off run 44 minutes. Detailed routing needs most of a 48 GB machine.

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
