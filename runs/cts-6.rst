=============================================
cts-6: insertion delay and skew of r13's tree
=============================================

r13 was signed off with the core_clk registers at 311.5 to 411.0 ps at SS (insertion 411.0 ps,
skew 99.5 ps in ``scripts/check_clock_tree.tcl``), against the specification's 400 and 30 ps.
This record measures r13's routed tree by subtree, traces the spread to the balancing of the clock
step, and gives two trials of a changed clock step. Both trials ran the clock step and global
route from r13's placed database (``3_place.odb``, RTL d16f6c4) in folders of their own at three
threads. Neither was routed in detail or extracted.

r13's routed tree
=================

Register clock arrivals were read on copies of r13's databases at SS, in the same session setup as
``scripts/check_clock_tree.tcl``: ``4_cts.odb`` on placement estimates, ``5_1_grt.odb`` on its
global routes and ``6_final.odb`` with its SPEF. Each register is assigned to a subtree by the clock
gate on its path, if any. Port registers are those reached from the descriptor inputs (reset and
scan enable aside) or reaching an output. This rule finds 298 of them, where the sign-off's port
check counts 765, so that row is a sample.

.. list-table:: r13 core_clk register arrivals at SS, ps (min / mean / max)
   :header-rows: 1

   * - Subtree
     - Pins
     - Pads per branch
     - Clock step
     - Global route
     - Extraction
   * - ungated registers
     - 5,839
     - 0
     - 399.2 / 443.5 / 497.2
     - 342.2 / 376.1 / 476.4
     - 311.5 / 343.3 / 410.4
   * - port registers (any subtree)
     - 298
     - 0 to 5
     - 405.1 / 459.9 / 505.9
     - 348.6 / 376.2 / 473.6
     - 316.8 / 343.4 / 406.1
   * - tile gates (32)
     - 3,464
     - 0 to 4
     - 463.3 / 480.6 / 515.9
     - 384.2 / 420.2 / 463.4
     - 342.7 / 382.0 / 411.0
   * - stash entry gates (8)
     - 832
     - 3
     - 462.3 / 472.9 / 482.8
     - 409.9 / 416.9 / 426.9
     - 384.0 / 391.2 / 398.9
   * - window gates (64)
     - 832
     - 4 to 6
     - 459.6 / 475.6 / 487.6
     - 404.6 / 418.0 / 430.9
     - 378.8 / 391.3 / 401.9
   * - queue gates (8)
     - 448
     - 0 or 4
     - 473.0 / 484.8 / 493.1
     - 418.1 / 425.7 / 433.0
     - 366.7 / 373.1 / 389.6
   * - relocation, sweep, key and host gates
     - 526
     - 0 to 3
     - 473.6 / 483.7 / 507.5
     - 437.5 / 447.0 / 455.2
     - 379.5 / 400.1 / 410.2
   * - all registers
     - 11,941
     -
     - 399.2 / 461.9 / 515.9
     - 342.2 / 399.7 / 476.4
     - 311.5 / 364.8 / 411.0
   * - bank and queue macros
     - 17
     -
     - 385.8 / 424.3 / 444.4
     - 319.6 / 342.8 / 374.2
     - 288.6 / 317.2 / 355.5

The earliest register at sign-off is ``u_core.refresh_request_key[8]`` (311.5 ps), below
``clkbuf_5_12_0_core_clk_regs`` and ``clkbuf_leaf_136_core_clk_regs`` in the west half, whose
leaves see their input at 280 to 288 ps. The latest is tile 4's ``maintenance_row[38]`` (411.0 ps)::

    clkbuf_0_core_clk        (169.9 133.9)  in 101.9
    clkbuf_1_1_0_core_clk    (192.2 121.2)  in 133.9
    clkbuf_2_2_0_core_clk    (203.5  93.7)  in 169.8
    clkbuf_leaf_23_core_clk  (200.4 100.2)  in 209.3
    clkbuf_pad_8, _101, _187, _265          in 242.3 to 306.1
    u_maintenance_gate       (191.8  96.9)  in 326.9
    clkbuf_0_..maintenance_clock            in 343.7
    clkbuf_4_4_0_..maintenance_clock        in 380.1

Next to it are the registers of the key gate (three pads, 409.5 ps), the sweep gate (two pads,
407.1 ps), the ungated register ``g_tile[5].bank_address[0][0]`` (410.4 ps) and the eight leaves
below ``clkbuf_5_25_0_core_clk_regs`` (398 to 402 ps).

Causes
======

Target and passes. The clock step pads every branch towards the 90th percentile of all register
arrivals on placement estimates, 484.6 ps in r13 (``lifou_sg branches balanced to 484.6 ps: 367
buffers added, 0 branches moved up``). That percentile is set by the late branches themselves:
the unpadded gates of tiles 0 to 2 and of the host (491 to 516 ps) and the leaves below
``clkbuf_5_25_0_core_clk_regs`` (497 ps). Gates and leaves shared six passes, and leaves were only
treated in a pass in which no gate changed. The window gates took five and six pads, so every pass
went to the gates. All 367 pads stand ahead of clock gates, and no ungated leaf was padded or moved
up. At the clock step the ungated registers averaged 443.5 ps and the gated ones 473 to 505 ps.

The estimate. A balancing pad is a short stage, and it reads the same on placement estimates and
on the extraction (21 ps at SS each, 64.3 against 64.0 ps for the stash entries' three). The tree's
long stages read too slow on placement estimates. From the clock step to sign-off the inputs of
the level-5 buffers of the register tree moved by -67 to -113 ps, the west half the most, and the
ungated registers by -100 ps on average, against -79 to -84 ps for the gated registers with two to
five pads. Balanced on those estimates, the padded branches end 20 to 25 ps late at sign-off.

.. list-table:: Placement estimate and extraction by stage (input to next input), r13 tree
   :header-rows: 1

   * - Stage length
     - Stages
     - Estimate, ps
     - Global route, ps
     - Extraction, ps
   * - under 10 um
     - 1,021
     - 27.4
     - 27.9
     - 26.6
   * - 10 to 20 um
     - 369
     - 44.7
     - 42.5
     - 39.6
   * - 20 to 40 um
     - 275
     - 55.6
     - 48.6
     - 44.7
   * - 40 to 60 um
     - 30
     - 65.0
     - 55.1
     - 48.7
   * - over 60 um
     - 8
     - 99.2
     - 85.7
     - 67.8

With the clock wire at 20 ohm/um (the extracted M5 and M6) in place of the flow's 57 ohm/um, the
same database put every level-5 input within 28 ps of the extraction and each level-5 stage within
9 ps.

The gates' tree. ``clkbuf_2_3_0_core_clk`` at (180.7, 93.4) drives leaf buffers at up to 115 um
(``clkbuf_leaf_27_core_clk`` at 72.3 um), and that stage takes 98 ps at sign-off. These leaves see
their input at 250 to 269 ps, while the register tree's level-3 buffers 16 to 40 um from them see
212 ps. The gates of tiles 0 to 2 on them clock their registers at 393 to 403 ps with no pad, so
they alone miss the insertion limit, and the 203.5 ps leaf slew of signoff-7 is on this net.

The late ungated leaves. ``clkbuf_5_25_0_core_clk_regs`` stands 23 um west of the centre of its
leaves and 21 um west of its own driver, so eight leaves hang on about 30 um of wire and see their
input at 356 to 358 ps against 280 to 345 ps elsewhere.

The worst setup path. ``u_stash.binding[273]`` into ``u_stash.hit_mac_function_match`` (-79.5 ps)
launches at 389.1 ps behind three pads (64 ps), and the capturing register is on leaf 268 of
``clkbuf_5_25_0_core_clk_regs`` at 398.9 ps late. The 344.9 ps of the report is that register's
early arrival, with the 0.95 derate. The check loses 31 ps to the clock (389.1 - 344.9 - 13.2 of
reconvergence credit), mostly the derate on about 290 ps of path that the two registers do not
share.

The slew at ``g_tile[5].bank_address[0][0]``. The tree builder clustered this register with tile
4's bank address registers on ``clkbuf_leaf_361_core_clk_regs``. It stands at (229.2, 89.9), 46 um
from the leaf buffer at (184.2, 88.8), while the other 14 loads lie within 7 um of it. In the SPEF
its pin is 2.94 kohm from the driver against at most 0.51 kohm for the others, and the pin sees
89.5 ps at SS (84.2 ps at TT in signoff-7). The global route read 39 ps on the same pin.

Change
======

``flow/clock_post.tcl``, ahead of the balancing:

- A register clock pin of the ungated tree over 20 um from its leaf buffer moves to the nearest
  ungated leaf (17 pins on r13's placement).
- From there on the step times the tree with 20 ohm/um of clock wire.
- A leaf buffer of the gates' tree over 80 um from its driver moves to the input net of the
  register tree's nearest level-3 buffer when that is within 40 um (five leaves, all onto
  ``clknet_1_0_1_core_clk_regs``).
- A level-5 buffer over 15 um from the centre of its loads moves there when its input wire does
  not get longer (five buffers).

The balancing then aims at the median arrival of the ungated registers. Gates get pads in passes of
their own while their branch is over 10 ps early, and leaves get six passes after them, in the
first of which a leaf over 15 ps late moves one level up.

Trials
======

Both trials ran the flow's steps ``do-cts`` and ``do-5_1_grt`` at three threads, on copies of
r13's placed database. The clock step is deterministic here, and the tree builder built
the same tree as in r13 both times. r13's own global route (at 12 threads, as r11's) is the
reference. Arrivals are read as above. Setup and hold come from the global route's own repair log
and from a fresh session on ``5_1_grt.odb`` with the flow's constraints read again.

- t1: the pin moves, the wire value and the new balancing, without the two tree moves (a scratch
  copy of the step). ``lifou_sg register clock pins moved to a nearer leaf: 17``, ``lifou_sg
  branches balanced to 352.0 ps: 147 buffers added at gates, 164 at leaves, 4 branches moved up``.
  A first version of the gates' tree rule asked the placement estimate whether a leaf was late and
  moved none, because the estimate reads the 115 um stage 31 ps short.
- t2: the change as committed. ``lifou_sg gate tree leaves moved to the register tree: 5``, five
  level-5 buffers moved 17 to 27 um, ``lifou_sg branches balanced to 359.9 ps: 202 buffers added at
  gates, 205 at leaves, 7 branches moved up``.

.. list-table:: Clock step and global route, r13 and the trials
   :header-rows: 1

   * - Figure
     - r13
     - t1
     - t2
   * - pads of the clock step (gates, leaves)
     - 367 (367, 0)
     - 311 (147, 164)
     - 407 (202, 205)
   * - hold buffers of the clock step
     - 4,302
     - 1,731
     - 1,783
   * - core_clk registers at global route, ps
     - 342.2 to 476.4, skew 134.1
     - 351.1 to 553.8, skew 202.7
     - 357.5 to 433.1, skew 75.6
   * - ungated / gated registers, mean, ps
     - 376.1 / 422.2
     - 384.2 / 390.9
     - 384.8 / 382.6
   * - 1st to 99th percentile, ps
     - 347.4 to 461.6
     - 352.6 to 433.4
     - 362.3 to 425.5
   * - port registers, ps
     - 348.6 to 473.6
     - 354.8 to 550.8
     - 358.2 to 427.0
   * - clock cell inputs over 100 ps, worst
     - 21, 299.1 ps (``clkbuf_leaf_27_core_clk``)
     - 24, 433.9 ps (``clkbuf_leaf_189_core_clk_regs``)
     - 17, 169.5 ps (``clkbuf_leaf_160_core_clk_regs``)
   * - worst register clock pin slew, ps
     - 39.1
     - 45.8
     - 35.2
   * - setup after the route's repair: WNS, TNS, endpoints
     - -121.1 ps, -44.7 ns, 1,596
     - -82.9 ps, -35.4 ns, 1,351
     - -100.1 ps, -27.7 ns, 1,341
   * - hold after the route's repair
     - -17.4 ps (RSZ-0064), 24 buffers
     - -117.1 ps (RSZ-0064), 184 buffers
     - +10.0 ps, 233 buffers
   * - fresh session: setup WNS, TNS, hold
     - -121.1 ps, -47.6 ns, -16.9 ps
     - -87.5 ps, -52.0 ns, -116.5 ps
     - -92.3 ps, -31.3 ns, +9.7 ps
   * - cells after global route, wire
     - 87,366, 1,020,538 um
     - 85,767, 1,018,883 um
     - 84,550, 1,012,911 um

t1 failed. On its global route the eight far leaves of ``clknet_5_25_0_core_clk_regs`` saw 412 to
434 ps of transition (162 to 181 ps on r13's) and clocked their registers at
up to 553.8 ps. Hold repair at the route then stopped at -117.1 ps on scan paths into those
registers (``u_stash.hit_function[5]/SI``). The tiles' gates on the far leaves of the gates' tree
were still the latest gated registers (up to 435.2 ps).

t2 helps on every figure that was read. The gated and ungated registers now have the same mean,
the skew at global route falls from 134.1 to 75.6 ps and the latest register from 476.4 to 433.1
ps, hold is met with its 10 ps margin at the route, the worst setup slack improves by 21 ps and
the failing setup by 17 ns, and the clock step adds 2,500 fewer hold buffers. The worst setup
endpoint after the route's repair is a clock gate's enable (``g_tile[7].u_data_gate/ENA``), which
the fewer pads ahead of the gates now check earlier. r13's global route read the registers about 35 ps
later on average than its extraction, but t2 was not extracted, so it is not known whether it
meets the 400 ps insertion limit at sign-off.

The latest registers of t2 are those of ``clkbuf_leaf_160_core_clk_regs`` (433.1 ps). When
``clkbuf_5_25_0_core_clk_regs`` moved east to the centre of its leaves, this one leaf stayed 22 um
west of it, saw 169.5 ps at its input, and still got a pad from the placement estimate. The next
are padded leaves of the north middle (``clkbuf_leaf_149`` to ``_187``, 415 to 425 ps), which the
estimate with 20 ohm/um read early and the global route reads late.

Not run
=======

- Neither trial was routed in detail, extracted or signed off, so insertion and skew at SS on the
  extraction, the port-register skew and the clock pin slew at TT are not known for the change.
  The move of ``g_tile[5].bank_address[0][0]`` to a near leaf is only seen at the route (35.2 ps
  worst register pin), since the long tail showed at the detailed route.
- No trial with the 90th-percentile target and only the tree moves was run, so the share of each
  part of the change is not separated beyond t1.
- The leaf left behind by a moved level-5 buffer (``clkbuf_leaf_160_core_clk_regs``) could join
  the nearest level-5 net; that was not tried.
- The remaining skew of 75.6 ps at global route is above the specification's 30 ps.
