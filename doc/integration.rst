============================
Lifou-SG integration notes
============================

Lifou-SG is delivered as one hardened block, ``lifou_sg``, with its GDS, LEF, Liberty, netlist,
SPEF and SDC built by ``make``. It is placed between the header parser, on its west side, and the
classifier, on its east side, with the register ring along its north edge and the scan ports on its
south edge. The long axis runs west to east. The die is 341.28 by 172.8 um and the core
336.96 by 168.48 um inside it, fixed at RTL freeze so that a later synthesis does not move the
outline.

Revisions
=========

A0 is the block as routed from the RTL. B0 is a timing change on A0's routed
database under tighter rules: 10 ps of hold uncertainty at both corners instead of 5 ps, and
transition limits of 100 ps on data nets and 75 ps on clock nets instead of the kit's 150 ps.
B0 may resize cells in place, swap their threshold voltage, and add and place buffers, on at most
6% of A0's instances, and its tree buffers may only be resized where they stand.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - A0 to B0
   * - Function, ports, pins and pin order
     - Unchanged. B0's netlist is proved equal to A0's.
   * - Outline, LEF abstract, macros, power grid
     - Unchanged. The abstract is written again from B0's database and must equal A0's but for
       the date.
   * - Routing
     - Redone. B0's detailed route starts again from its global route for every net, so every
       wire may differ from A0's, and B0's SPEF replaces A0's for every corner.
   * - Clock tree
     - Same topology and buffers in the same places; some tree buffers may be of a larger size or
       another threshold voltage. The insertion delay at the port changes by the resizes, and the
       Liberty views of B0 give the value as built.
   * - Port timing
     - Same budgets. The Liberty views of B0 replace A0's; arcs may differ by the resizes near
       the ports, and by a buffer that B0 may place at an output pin to meet the 100 ps limit
       there.
   * - Power
     - Same supply pins and bumps. Leakage rises with each cell swapped to a faster threshold
       voltage, and the figure of each revision is in the README.

The chip times the block with the Liberty view of each corner, written one corner at a time, or
flat with the netlist and the SPEF of the corner. Flat timing has not been run on this block.
Hold inside a block timed flat at the top can read a few ps worse than in the block alone, so the
chip should keep about 5 ps of hold margin on the paths into and out of the block. The kit has one set of extraction rules,
so the SPEF of the three corners is one extraction under three names.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Source and relation
   * - ``core_clk``
     - 889 ps
     - The chip's core clock, shared with the parser and the classifier, whose registers launch
       and capture the descriptor ports.
   * - ``ring_clk``
     - 5 ns
     - The register ring's clock. Asynchronous to ``core_clk``, and the block synchronizes every
       crossing itself.
   * - both, in shift
     - 10 ns
     - The test clock on both clock ports while ``scan_en`` is 1.

The port budgets count from the mean clock arrival at the block's own registers. The core tree
inside the block is specified to insert under 400 ps at SS; the README gives the figure as built,
and the block's Liberty view gives the value that the chip balances against. The chip balances the parser's and the classifier's registers against it. Both
resets are synchronous, so each clock must run while its reset is low.

Resets
======

Each reset is synchronous to its own clock and active low. The chip drives each from a register
clocked by that clock, so that it meets its port budget. A reset takes effect at the first edge
that samples it low, and one cycle low is enough. The two resets can be asserted in either order,
together or alone, and no sequence between them is needed.

After a core reset the block ignores descriptors for 260 edges while it clears its table, with no
output for them. The register window answers not-ready to the core accesses that it takes in all
but the last three of those edges. The parser may keep sending during that time, and the
classifier then sees a gap in the stream. After a ring reset the node serves frames from the next
ring cycle. It raises no request to the core for 4 ring cycles, so a window access started at once
completes a few cycles later than usual.

Scan shift leaves every register of the block, the pipeline included, holding chain data. The
chip must assert both resets after a scan test and before traffic.

The sweep is stopped after a core reset. Software must write SWEEP_INTERVAL for bindings to age
and for move counts to fall. A pass then takes at least 1,024 times SWEEP_INTERVAL core cycles,
and an unused binding expires between 3 and 4 passes after its last permit.

Port timing
===========

The budgets are the specification's. Input delays are at most the given value and at least 0, and
output delays likewise. The time left inside the block is the period less the outside delay and
the 25 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 14 34

   * - Ports
     - Mode
     - Outside delay
     - Inside
     - Driver and load
   * - ``desc_in_valid``, ``desc_in_data``
     - func
     - 355 ps in
     - 509 ps
     - BUFx2_ASAP7_75t_R
   * - ``core_rst_n``
     - func
     - 355 ps in
     - 509 ps
     - BUFx2_ASAP7_75t_R
   * - ``desc_out_*``
     - func
     - 400 ps out
     - 464 ps
     - 10 fF
   * - ``ring_in_*``, ``ring_rst_n``
     - func
     - 2.5 ns in
     - 2.475 ns
     - BUFx2_ASAP7_75t_R
   * - ``ring_out_*``
     - func
     - 2.5 ns out
     - 2.475 ns
     - 10 fF
   * - Every port
     - shift
     - 3.0 ns
     - 6.975 ns
     - BUFx2_ASAP7_75t_R, 10 fF

Every output leaves from a register, and the descriptor and ring ports meet their registers near
their own edge of the block. The descriptor outputs must cross a channel to the classifier within
the 400 ps that the chip keeps for them.

Register ring
=============

The node is one stop on the chip's daisy-chained 32-bit register ring. ``ring_in_*`` comes from the
upstream node and ``ring_out_*`` goes to the downstream one. A word sampled at ring edge *j* is
driven on ``ring_out_*`` after edge *j*, and frames are passed in the same order. A frame that
leaves the ring master with hop count *h* is served by the node *h* + 1 places downstream, so the
block's hop count is the number of nodes between the master and it. Software can confirm the
position by reading the ID register, 0x4C534701.

The node keeps passing frames while the core is in reset. While ``ring_rst_n`` is low it passes
nothing, and frames that reach it then are lost. The chip should therefore reset the ring as a
whole, or the ring master should repeat frames that did not return.

Scan
====

The block has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``, with ``scan_en`` shared
by all of them. Chains 0 to 15 are on ``core_clk`` and chain 16 is on ``ring_clk``, so no chain
needs a lockup latch. The modes are ``func``, with ``scan_en`` at 0, and ``shift``, with
``scan_en`` at 1 and both clocks at 100 MHz. While ``scan_en`` is 1 every clock gate is open and
every SRAM is idle. The scan flops have only an inverting output, so a chain may invert its data.
The chain lengths and inversions are recorded in the README from the scan stitch run. The chip's
test controller must hold ``scan_en`` at 0 in functional operation.

Power
=====

The block has one supply, VDD, and its ground, VSS. Its supply pins are the M8 and M9 straps. The
M9 straps run north to south and alternate between VDD and VSS every 25 um.

The chip feeds the block from bumps directly over it, at a pitch of 50 um for each rail, through
16 um pads that land on the M9 straps of their rail. The core has room for about 20 pads of each
rail. The block's static drop is judged at SS from the strap points under each pad and is at most
3% per rail. The chip's own drop in its bumps, package and upper metal comes on top of this and
is budgeted by the chip. The block's power is estimated at about 100 mW, and the measured figure is
recorded in the README from the sign-off power run.

What the chip provides
======================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - Core clock
     - 889 ps, balanced at the descriptor neighbours against the block's insertion delay, running
       during a core reset.
   * - Ring clock
     - 5 ns, from the ring's clock tree.
   * - Test clock
     - 10 ns on both clock ports in shift.
   * - Resets
     - ``core_rst_n`` and ``ring_rst_n``, each from a register on its own clock, active low.
   * - Descriptor source
     - The parser on the west edge, meeting the 355 ps input budget. It tolerates no
       backpressure, and descriptors sent during a core reset and the table clear get no output.
   * - Descriptor sink
     - The classifier on the east edge, capturing 400 ps after the block's output registers.
   * - Ring neighbours
     - The upstream and downstream ring nodes on the north edge, meeting 2.5 ns each way.
   * - Scan
     - ``scan_en`` held at 0 in functional operation, and the chains connected to the chip's
       test controller on the south edge.
   * - Power
     - Bumps at 50 um per rail over the block, with 16 um pads aligned to the M9 straps.
   * - Software
     - LIMIT and FLAP_THRESHOLD set as needed, SWEEP_INTERVAL written to start aging, and the
       event queue popped often enough that it does not fill.
