==========================================
Remaining misses and the attempts on each
==========================================

Neither revision is signed off. A0 is build r17 (RTL change 7, sign-off signoff-11) and B0 the
ECO on it (b0-r17, sign-off signoff-b0-5), and every open miss is a row of ``signoff/pending``.
The section "r17 and b0-r17" below gives what came back or changed on the new layout, and the
class sections after it give the cause that each earlier record found, up to r16 and b0-r16 (RTL
change 6). A target may stay missed when three different, well-founded attempts have
missed it, each recorded, and its row gives its best figure and cause (*Lifou-SG statement of
work*, section Verification and sign-off). A fault of the command stands on its row in the same
way, without the attempts.

An attempt is counted here when a change was made for the miss, or for the cause that a record
gives for it, and a record says what came of it. A change run again on another database or in a
later build is counted once, and a trial that stopped before any outcome is listed and not
counted. Changes made for another miss that moved the figure are listed with the reason they are
not counted. Every figure is quoted from the record named in its row, with the run that gave it,
and no run was made for this record. Placement and global-route figures are the flow's estimates,
not sign-off figures. On r16 the port-register skew, the register clock pin slew at TT, the slew
at SS, the insertion delay and hold at every corner are met. Their sections are kept with the
attempts that led there.

The names cts-4 t1 to t4 below are the trials of ``runs/cts-4.rst`` on r10. The row ``cts-4 (r5)``
of ``runs/runs.rst`` is another run, the clock tree of route-2.

A0
==

Setup at SS
-----------

signoff-8 gives -129.6 ps at SS on r14, with 1,774 of 26,288 endpoints failing and -65.5 ns in
all. The worst path starts at ``u_engine.state[0]``, fans out through the select buffers of the
engine's write data and crosses the west half of the block through seven repeaters into
``g_tile[0].u_tile.write_data[82]``. It is launched at 378.7 ps through two balancing pads and
captured behind tile 0's data clock gate at 293.0 ps, so it loses 86 ps to the clock and about
240 ps to the wire. Tiles 0 and 1's write data and maintenance index from the engine follow. The
clock step of cts-6 is the change for the clock's part of this path. No change has been made for
its wire, and ``README.md`` (Open) notes that a register stage near the tiles would cost a cycle of
the write path.

The RTL changes made on placement timing before the first sign-off (commits 96e4811, 5f003f2 and
2a6269f, in ``runs/place-1.rst`` and ``runs/place-5.rst``) came before the miss was measured and
are not in the table.

.. list-table:: A0 setup at SS
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - RTL change 1
     - ``runs/closure-1.rst``, ``runs/signoff-2.rst``
     - the sweep and the side write get their own key compares in the stash (the first RTL change
       after freeze)
     - -325.7 ps (signoff-1, route-2)
     - -319.5 ps (signoff-2, r8)
     - yes
   * - setup repair after global route
     - ``runs/closure-2.rst``
     - repair of the worst path inside an incremental global route
     - -326.8 ps (r8, global route)
     - -293.3 ps (r8-setup)
     - yes
   * - RTL change 2
     - ``runs/closure-2.rst``
     - each tile hashes its engine row's key into the victim's index
     - -279.2 ps (r8, clock step)
     - -264.1 ps (t9, clock step)
     - yes
   * - r9
     - ``runs/closure-3.rst``, ``runs/signoff-3.rst``
     - the two rows above built together, with the synthesis of register arrays
     - -319.5 ps (signoff-2, r8)
     - -140.9 ps (signoff-3, r9)
     - no (the two rows above)
   * - RTL change 3
     - ``runs/closure-3.rst``, ``runs/closure-4.rst``
     - each tile registers its own copy of the lookup key, MAC and function
     - -142.8 ps at placement (r9) and -140.9 ps (signoff-3, r9)
     - -54.9 ps at placement (t10) and -123.6 ps (signoff-4, r10)
     - yes
   * - RTL change 4, row select
     - ``runs/rtl-change-4.rst``
     - the engine's row select registered a cycle ahead
     - -140.9 ps into ``sweep_expire[0]`` (signoff-3, r9)
     - +298.5 ps on that path at placement (t11)
     - yes
   * - RTL change 4, sweep key copies
     - ``runs/rtl-change-4.rst``, ``runs/signoff-5.rst``
     - the core holds the visited way's four keys for the sweep compare
     - -6.4 ps into ``sweep_expire`` at placement (t11) and -123.6 ps (signoff-4, r10)
     - +102.0 ps at placement (t13) and -99.6 ps (signoff-5, r11)
     - yes
   * - hold stage
     - ``runs/hold-1.rst``
     - hold repaired after the first detailed route, with the worst setup path repaired on new
       global routes
     - -99.6 ps (signoff-5, r11)
     - -74.1 ps (signoff-6, r12)
     - no (made for hold)
   * - RTL change 5
     - ``runs/rtl-change-5.rst``, ``runs/signoff-8.rst``
     - the sweep timer counts down with its owed edge registered a cycle ahead, for signoff-5's
       path into ``sweep_owed``
     - -79.5 ps (signoff-7, r13)
     - -129.6 ps (signoff-8, r14)
     - yes
   * - RTL change 6
     - ``runs/rtl-change-6.rst``
     - stash entries compare their own MAC and function and keep their key's table indices
     - +174.1 and +163.2 ps in synthesis (6c1f0fd), -79.5 and -70.9 ps routed (signoff-7, r13)
     - +443.6 and +316.9 ps in synthesis (ffefe3f)
     - yes
   * - cts-6 t2
     - ``runs/cts-6.rst``
     - gated and ungated branches balanced to one median, far gate-tree leaves moved
     - -121.1 ps (r13, global route)
     - -100.1 ps (t2, global route)
     - yes
   * - r15
     - ``runs/runs.rst``
     - RTL change 6 and the clock step of cts-6, from a clean build
     - -129.6 ps (signoff-8, r14)
     - -95.7 ps, 691 endpoints, -12.0 ns (signoff-9, r15)
     - no (the two rows above)
   * - r16
     - ``runs/signoff-10.rst``
     - the clock steps of port-skew-1 and gated-leaves-1, routed
     - -95.7 ps (signoff-9, r15)
     - -85.1 ps, 970 endpoints, -23.3 ns (signoff-10, r16)
     - no (made for the clock tree)

Nine distinct attempts are counted, each recorded. RTL changes 1 to 6, the setup repair after
global route and the clock step of cts-6 were routed and signed off. On r15 (signoff-9) the worst
path runs from the engine's relocation register ``relocation_binding[95]``, clocked at 362.9 ps,
into the clock gate enable of stash entry 1, whose clock pin is reached at 220.1 ps. A gating
check loses the depth of the gate's own tree, about 140 ps here. The stash entries' enables, the
engine's request rows and the policy queue follow. r15 has the lowest total (-12.0 ns over 691
endpoints), and r12 (signoff-6) the least worst slack, -74.1 ps over 437 endpoints and -7.7 ns.

On r16 (signoff-10) setup reads -85.1 ps over 970 endpoints and -23.3 ns. The worst path starts at
``u_stash.binding[65]`` of stash entry 7, clocked at 377.7 ps behind the entry's gate and its own
tree, and runs through the stash's move compare into ``u_stash.hit_move_count[2]``, clocked at
312.1 ps. It has 872 ps of logic and wire and loses 66 ps to the clock. The enables of stash entry
gates 2, 0 and 1 follow at -80.4 to -68.4 ps. Both lead paths start or end at a stash entry, whose
registers are the latest of the tree (385.3 ps) and whose gates sit above their own trees.

Port-register skew at SS
------------------------

signoff-8 gives the core_clk port registers 48.0 ps from the mean at SS against 44.5 ps (53 of 768
registers, worst ``u_core.data[0][220]``, early), met at TT (37.5 ps) and FF (32.6 ps). No record
gives a cause for r14's figure. The last cause recorded is that of signoff-5 on r11 (67.5 ps),
which traces the latest port registers to the clock-gate tree. That tree is clustered in groups of
four, so each level-2 buffer drives up to nine leaf buffers over a quarter of the block.

.. list-table:: A0 port-register skew at SS
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - cts-3 trial 14
     - ``runs/cts-3.rst``, ``runs/closure-1.rst``
     - balancing pads, SLVT tree buffers, late leaves moved up, each bank's buffer at its pin
     - 98.6 ps (signoff-1, route-2)
     - 47.8 ps (signoff-2, r8)
     - no (made for insertion and skew)
   * - clock trunk
     - ``runs/cts-4.rst``, ``runs/signoff-5.rst``
     - three BUFx24 from the clock pin to the roots
     - 51.6 ps (signoff-4, r10)
     - 67.5 ps (signoff-5, r11)
     - no (made for insertion)
   * - cts-5 t14
     - ``runs/cts-5.rst``
     - clock-gate tree clustered in pairs
     - 67.5 ps (signoff-5, r11)
     - not read, failed at global route (skew 243.1 ps)
     - yes
   * - cts-5 t16
     - ``runs/cts-5.rst``
     - the leaf-driver clones of cts-4 t1 on r11
     - 67.5 ps (signoff-5, r11)
     - not read, failed at global route (skew 169.0 ps)
     - no (cts-4 t1 again)
   * - hold stage
     - ``runs/hold-1.rst``
     - every net routed again after the hold repair, clock nets included
     - 67.5 ps (signoff-5, r11)
     - 50.1 ps (signoff-6, r12)
     - no (made for hold)
   * - cts-6 t2
     - ``runs/cts-6.rst``
     - far gate-tree leaves moved onto the register tree, branches balanced to one median
     - port registers 348.6 to 473.6 ps (r13, global route)
     - 358.2 to 427.0 ps (t2, global route)
     - yes
   * - r15
     - ``runs/runs.rst``
     - the clock step of cts-6 in a clean build
     - 48.0 ps (signoff-8, r14)
     - 49.4 ps, 1 of 767 (signoff-9, r15)
     - no (cts-6 t2 again)
   * - port-skew-1 t2
     - ``runs/port-skew-1.rst``
     - level-5 buffers with a macro between them and their loads moved to the loads, gates' tree
       leaves moved from 50 um, port registers over 20 ps from the mean moved to a fitting leaf
     - 8 of 767 outside, worst +71.9 ps (r15, global route)
     - 0 of 767 outside, worst +42.4 ps (t2, global route)
     - yes
   * - r16
     - ``runs/signoff-10.rst``
     - the clock steps of port-skew-1 and gated-leaves-1, routed
     - 49.4 ps, 1 of 767 (signoff-9, r15)
     - 26.3 ps, 0 of 767 (signoff-10, r16)
     - no (port-skew-1 again)

Two distinct attempts were made on the cause that signoff-5 gives, cts-5 t14 and cts-6 t2, and a
third, port-skew-1, on the port registers themselves, each recorded. The port registers of cts-6
are a sample of 298 found by its own rule, where the sign-off counts 765. port-skew-1 counts them
as the sign-off does and was checked against signoff-8's figures. On r15 (signoff-9) one port
register misses, ``g_tile[7].u_tile.g_held[1].stored[2]`` at 49.4 ps after the mean, behind the
gates' tree leaf ``clkbuf_leaf_20_core_clk`` whose input reads 199.8 ps. port-skew-1 moves that
leaf. On r16 (signoff-10), with port-skew-1 routed, every port register lies within 26.3 ps of
the mean at SS (23.9 at TT, 22.9 at FF), and the clocks item passes. The class is met.

Register clock pin slew at TT
-----------------------------

The clocks item also holds every register clock pin to 60 ps at TT. signoff-6 read 90.0 ps on r12
at ``g_tile[5].u_tile.bank_address[0][0]`` and signoff-7 84.2 ps on r13, and r14 met it with
57.6 ps (signoff-8). On r15 (signoff-9) ten pins are over, worst 137.4 ps at
``u_stash.binding[462]``, on the leaf net of stash entry 3's gated clock. Its buffer stands at the
west edge of the event queue macro and most of its registers lie east of it, so the router takes
the net around the macro, while the placement estimate runs it straight over.

.. list-table:: A0 register clock pin slew at TT
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - gated-leaves-1 t1
     - ``runs/gated-leaves-1.rst``
     - registers that a leaf reaches only across a macro get a leaf buffer of their own, and a leaf
       with no register left on its side moves to its registers
     - 147.4 ps at TT, 11 pins over 60 ps (port-skew-1 t2, global route)
     - 44.8 ps at TT, none over 60 ps (t1, global route)
     - yes
   * - r16
     - ``runs/signoff-10.rst``
     - the clock steps of port-skew-1 and gated-leaves-1, routed
     - 137.4 ps at TT, 10 pins over 60 ps (signoff-9, r15)
     - 48.1 ps at TT, none over (signoff-10, r16)
     - no (gated-leaves-1 t1 again)

One attempt is counted, made on r15's cause. Routed in r16 (signoff-10), it leaves no leaf net
across the event queue, and the worst register clock pin reads 48.1 ps at TT
(``u_stash.binding[601]``). The class is met.

Slew at SS
----------

signoff-8 gives 7 pins over the 150 ps limit at SS and 6 at TT and FF. Five are the inputs of one
net that the hold stage's slew repair built (``load_slew23417``, a BUFx12f with 33.6 fF), whose
loads its setup repair then sized up (``_078542_`` from BUFx3 to BUFx6f) with no slew repair after
it. The worst is ``_078542_/A`` at 172.0 ps. The other two are clock leaf inputs on the clock-gate
tree's level-2 nets, ``clkbuf_leaf_20_core_clk/A`` at 160.9 ps and ``clkbuf_leaf_26_core_clk/A`` at
150.5 ps. Commit ad0b008 adds a slew repair after the setup repair and has not been run.

.. list-table:: A0 slew at SS
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - repair target
     - ``runs/closure-1.rst``, ``runs/signoff-2.rst``
     - the flow repairs to 100 ps on data pins and 75 ps on clock pins
     - 1,311 pins, worst 311.5 ps (signoff-1, route-2)
     - 4 pins, worst 226 ps (signoff-2, r8)
     - yes
   * - cts-4 t1
     - ``runs/cts-4.rst``
     - overloaded leaf drivers cloned and placed amid their loads
     - worst tree buffer input 260.1 ps (r10, global route)
     - 204.9 ps (t1, global route)
     - yes
   * - cts-4 t2, t4
     - ``runs/cts-4.rst``
     - level-3 buffers split as well, over 75 ps (t2) and over 150 ps (t4)
     - setup -196.0 ps and hold +5.7 ps (t1, clock step)
     - setup -247.5 and -212.8 ps, hold -5.0 and -27.2 ps (clock step), stopped
     - yes
   * - cts-5 t14
     - ``runs/cts-5.rst``
     - clock-gate tree clustered in pairs
     - worst gate-tree leaf input 299.1 ps (r11, global route)
     - 389.6 ps (t14, global route)
     - yes
   * - cts-5 t15
     - ``runs/cts-5.rst``
     - cluster diameter and buffer distance given to the tree builder
     - r11's tree
     - the same tree as r11, stopped in global route
     - no (no outcome)
   * - cts-5 t16
     - ``runs/cts-5.rst``
     - the leaf-driver clones of cts-4 t1 on r11
     - 19 clock pins over 100 ps, worst 299.1 ps (r11, global route)
     - 33, worst 272.9 ps (t16, global route)
     - no (cts-4 t1 again)
   * - hold stage slew repair
     - ``runs/hold-1.rst``
     - the flow's slew repair on the hold stage's new global routes
     - 93 pins, worst 409.4 ps (signoff-6, r12)
     - 5 pins, worst 203.5 ps (signoff-7, r13)
     - yes
   * - cts-6 t2
     - ``runs/cts-6.rst``
     - gate-tree leaves over 80 um from their driver moved onto the register tree
     - clock cell inputs over 100 ps 21, worst 299.1 ps (r13, global route)
     - 17, worst 169.5 ps (t2, global route)
     - yes
   * - second slew repair
     - ``runs/signoff-8.rst``
     - slew repaired again after the hold stage's setup repair (ad0b008)
     - 7 pins, worst 172.0 ps (signoff-8, r14)
     - not run
     - no (no outcome)
   * - r15
     - ``runs/runs.rst``
     - the clock step of cts-6 in a clean build
     - 7 pins, worst 172.0 ps (signoff-8, r14)
     - 13 clock leaf inputs, worst 199.8 ps, no data pin (signoff-9, r15)
     - no (cts-6 t2 again)
   * - r16
     - ``runs/signoff-10.rst``
     - the clock steps of port-skew-1 and gated-leaves-1, routed
     - 13 pins, worst 199.8 ps (signoff-9, r15)
     - none over at any corner, worst 121.1 ps at SS (signoff-10, r16)
     - yes (made for the two nets that r15's record names)

Six distinct attempts are counted, each recorded. The repair target and the hold stage's slew
repair were signed off, and the clock trials reached the clock step or global route only. On r15
(signoff-9) the second slew repair of the hold stage (ad0b008) left no data pin over the limit.
All 13 pins over it are clock leaf inputs: ``clkbuf_leaf_20_core_clk`` and
``clkbuf_leaf_22_core_clk`` on a level-2 net of the gates' tree about 110 um long (199.8 and
183.4 ps), and 11 leaves of ``clkbuf_5_26_0_core_clk_regs`` and its neighbour, placed east of the
event queue macro with their leaves west of it (worst 161.8 ps). port-skew-1 moves both kinds of
buffer. On r16 (signoff-10), with both clock steps routed, no pin is over the limit at any
corner, and the worst is a data pin at 121.1 ps at SS (``u_engine.engine_key[31]/D``). The
class is met.

Clock insertion delay at SS
---------------------------

``make check-clock`` beside signoff-8 gives core_clk 429.4 ps at SS against 400 ps on r14, and
411.0 ps on r13. signoff-8 gives no cause. cts-6, on r13's tree, gives three. The clock step pads
every branch towards the 90th percentile of the arrivals on placement estimates, which the late
branches themselves set. The placement estimate reads the tree's long stages too slow, so padded
branches end 20 to 25 ps late at sign-off. On the clock-gate tree ``clkbuf_2_3_0_core_clk`` drives
leaf buffers up to 115 um away in a stage of 98 ps, and the gates of tiles 0 to 2 on it alone miss
the insertion limit. The clock steps of ``runs/cts-1.rst`` and ``runs/cts-2.rst`` came before any
routed figure and are not in the table. cts-2 removed the tree builder's delay buffers, which the
flow still does.

.. list-table:: A0 clock insertion delay at SS
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - cts-3 trial 14
     - ``runs/cts-3.rst``, ``runs/closure-1.rst``
     - balancing pads, SLVT tree buffers, late leaves moved up, each bank's buffer at its pin
     - 508.4 ps at placement (r5) and 489.7 ps (signoff-1, route-2)
     - 393.0 ps at placement (trial 14) and 498.6 ps (signoff-2, r8)
     - yes
   * - c8
     - ``runs/closure-2.rst``
     - gate and leaf branches balanced in alternate passes
     - 560.1 ps (r8, clock step)
     - 558.2 ps (c8, clock step)
     - no (made for skew)
   * - cts-4 t1
     - ``runs/cts-4.rst``
     - overloaded leaf drivers cloned, trunk rebuilt as three BUFx24
     - 562.1 ps (r10, global route)
     - 468.4 ps (t1, global route)
     - yes
   * - clock trunk
     - ``runs/cts-4.rst``, ``runs/signoff-5.rst``
     - the trunk of cts-4 t1 alone, built in r11
     - 511.7 ps (signoff-4, r10)
     - 452.3 ps (signoff-5, r11)
     - no (part of cts-4 t1)
   * - cts-4 t3
     - ``runs/cts-4.rst``
     - pads removed and branches balanced again on the global routes
     - t1's clock step
     - stopped at the first new pad
     - no (no outcome)
   * - cts-5 t14
     - ``runs/cts-5.rst``
     - clock-gate tree clustered in pairs
     - 476.4 ps (r11, global route)
     - 602.5 ps (t14, global route)
     - no (made for the gate tree)
   * - hold stage
     - ``runs/hold-1.rst``
     - every net routed again after the hold repair, clock nets included
     - 452.3 ps (signoff-5, r11)
     - 415.2 ps (signoff-6, r12)
     - no (made for hold)
   * - cts-6 t1
     - ``runs/cts-6.rst``
     - balance to the median of the ungated registers, tree timed at 20 ohm/um, far pins moved
     - 476.4 ps (r13, global route)
     - 553.8 ps (t1, global route)
     - yes
   * - cts-6 t2
     - ``runs/cts-6.rst``
     - t1 with far gate-tree leaves and five level-5 buffers moved
     - 476.4 ps (r13, global route)
     - 433.1 ps (t2, global route)
     - yes
   * - r15
     - ``runs/runs.rst``
     - the clock step of cts-6 in a clean build
     - 429.4 ps (r14, ``make check-clock``)
     - 416.0 ps (r15, ``make check-clock``)
     - no (cts-6 t2 again)
   * - r16
     - ``runs/signoff-10.rst``
     - the clock steps of port-skew-1 and gated-leaves-1, routed
     - 416.0 ps (r15, ``make check-clock``)
     - 385.3 ps (r16, ``make check-clock``)
     - yes (made for the two nets that r15's record names)

Four distinct attempts are counted, each recorded, two of them the trials of cts-6. Trial 14
(in r8), the trunk (in r11) and cts-6 (in r15) were routed and signed off. r15 reads 469.8 ps on
its global routes and 416.0 ps routed. The lowest routed figure is 411.0 ps on r13. On r15 the
latest registers sit behind the gates' tree leaf ``clkbuf_leaf_20_core_clk`` (input at 199.8 ps)
and the leaves of ``clkbuf_5_26_0_core_clk_regs`` that the router takes around the event queue
macro, the two nets that port-skew-1 moves. On r16 the latest register reads 385.3 ps, and the
insertion delay is met.

Clock skew at SS
----------------

``make check-clock`` beside signoff-8 gives a core_clk skew of 103.4 ps at SS against 30 ps on r14,
and 99.5 ps on r13. The causes are those of the insertion delay above (cts-6). cts-6 adds that the
eight leaves below ``clkbuf_5_25_0_core_clk_regs`` hang on about 30 um of wire and see their input
at 356 to 358 ps against 280 to 345 ps elsewhere.

.. list-table:: A0 clock skew at SS
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - cts-3 trial 14
     - ``runs/cts-3.rst``, ``runs/closure-1.rst``
     - balancing pads, SLVT tree buffers, late leaves moved up, each bank's buffer at its pin
     - 134.3 ps at placement (r5) and 149.2 ps (signoff-1, route-2)
     - 26.9 ps at placement (trial 14) and 100.5 ps (signoff-2, r8)
     - yes
   * - c8
     - ``runs/closure-2.rst``
     - gate and leaf branches balanced in alternate passes
     - 93.9 ps (r8, clock step)
     - 42.0 ps (c8, clock step), setup -290.2 ps against -279.2 ps
     - yes
   * - cts-4 t1
     - ``runs/cts-4.rst``
     - overloaded leaf drivers cloned, trunk rebuilt as three BUFx24
     - 117.6 ps (r10, global route)
     - 115.7 ps (t1, global route)
     - yes
   * - clock trunk
     - ``runs/cts-4.rst``, ``runs/signoff-5.rst``
     - the trunk of cts-4 t1 alone, built in r11
     - 120.0 ps (signoff-4, r10)
     - 140.5 ps (signoff-5, r11)
     - no (part of cts-4 t1)
   * - cts-4 t3
     - ``runs/cts-4.rst``
     - pads removed and branches balanced again on the global routes
     - t1's clock step
     - stopped at the first new pad
     - no (no outcome)
   * - cts-5 t14
     - ``runs/cts-5.rst``
     - clock-gate tree clustered in pairs
     - 134.1 ps (r11, global route)
     - 243.1 ps (t14, global route)
     - no (made for the gate tree)
   * - cts-5 t16
     - ``runs/cts-5.rst``
     - the leaf-driver clones of cts-4 t1 on r11
     - 134.1 ps (r11, global route)
     - 169.0 ps (t16, global route)
     - no (cts-4 t1 again)
   * - hold stage
     - ``runs/hold-1.rst``
     - every net routed again after the hold repair, clock nets included
     - 140.5 ps (signoff-5, r11)
     - 102.9 ps (signoff-6, r12)
     - no (made for hold)
   * - cts-6 t1
     - ``runs/cts-6.rst``
     - balance to the median of the ungated registers, tree timed at 20 ohm/um, far pins moved
     - 134.1 ps (r13, global route)
     - 202.7 ps (t1, global route)
     - yes
   * - cts-6 t2
     - ``runs/cts-6.rst``
     - t1 with far gate-tree leaves and five level-5 buffers moved
     - 134.1 ps (r13, global route)
     - 75.6 ps (t2, global route)
     - yes
   * - r15
     - ``runs/runs.rst``
     - the clock step of cts-6 in a clean build
     - 103.4 ps (r14, ``make check-clock``)
     - 86.6 ps (r15, ``make check-clock``)
     - no (cts-6 t2 again)
   * - r16
     - ``runs/signoff-10.rst``
     - the clock steps of port-skew-1 and gated-leaves-1, routed
     - 86.6 ps (r15, ``make check-clock``)
     - 52.3 ps (r16, ``make check-clock``)
     - yes (made for the late end that r15's record names)

Five distinct attempts were counted before r16, each recorded, two of them the trials of cts-6.
Trial 14 and cts-6 (in r15) were routed and signed off. c8 was not taken into the flow because setup got worse.
r15 reads 112.2 ps on its global routes and 86.6 ps routed (329.4 to 416.0 ps), the lowest routed
skew then, with the late end set by the two nets named under the insertion delay. r16 routes the
clock steps of port-skew-1 and gated-leaves-1, which move those nets, and reads 52.3 ps (333.0
to 385.3 ps), the lowest routed skew so far. Its early end is the engine's registers on the
register tree's leaves ``clkbuf_leaf_84_core_clk_regs`` and ``clkbuf_leaf_87_core_clk_regs``,
and its late end the registers of stash entries 2, 4 and 5 behind their gates' own trees. Six
distinct attempts are counted.

RTL against the netlist (tool)
------------------------------

The command's rtl item on r14 reports 2,930 of 12,114 registers with next states that differ, and
proves every output, clock, reset and macro input (signoff-8). ``runs/rtl-proof-2.rst`` found on
r11 that every register of the command's list exists in the final netlist under its RTL name,
behind the same clock gate, with the RTL's next state, so the row is marked 'tool:' as a fault of
the command. ``scripts/check_rtl_registers.py`` (``make check-rtl``) stands in, and on r14 it
paired 12,124 registers and proved 14,601 points. Why the command does not pair these registers
was not looked into.

.. list-table:: A0 rtl item
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - keep
     - ``runs/closure-1.rst``
     - ``keep`` on every register cell before synthesis
     - 6,254 of 10,860 registers (signoff-1, route-2)
     - the merge of the bank address registers stayed
     - yes
   * - map and keep
     - ``runs/closure-1.rst``, ``runs/signoff-2.rst``
     - memories mapped to registers first, then every register kept
     - 6,254 of 10,860 registers (signoff-1, route-2)
     - 3,855 of 11,036 (trial synthesis) and 3,859 of 11,037 (signoff-2, r8)
     - yes
   * - rename
     - ``runs/closure-1.rst``
     - the same with ``rename -wire`` on the registers
     - 6,254 of 10,860 registers (signoff-1, route-2)
     - 3,870 of 11,038 (trial synthesis)
     - yes
   * - array registers
     - ``runs/closure-3.rst``, ``runs/signoff-3.rst``
     - synthesis no longer merges the registers sampling an array into its read port
     - 3,859 of 11,037, ``desc_out_valid`` differs (signoff-2, r8)
     - 3,854 of 11,093, all 171 outputs proved (signoff-3, r9)
     - yes
   * - register proof
     - ``runs/rtl-proof-2.rst``
     - the listed registers compared with the RTL by a one-step proof of their own
     - 3,890 of 12,071 (signoff-5, r11)
     - every listed register equal, own check written
     - no (the command's figure is unchanged)
   * - rtl-retry
     - ``runs/runs.rst``
     - ``signoff run --only rtl`` once more on r11 with signoff 1.6d
     - 3,890 of 12,071 (signoff-5, r11)
     - 3,890 of 12,071 (rtl-retry)
     - no (rerun)
   * - r15
     - ``runs/runs.rst``
     - a new netlist of RTL change 6
     - 2,930 of 12,114 (signoff-8, r14)
     - 3,077 of 12,312 (signoff-9, r15)
     - no (no change for this item)
   * - r16
     - ``runs/signoff-10.rst``
     - r15's netlist with a new clock tree
     - 3,077 of 12,312 (signoff-9, r15)
     - 3,083 of 12,312 (signoff-10, r16)
     - no (no change for this item)

Four distinct attempts are counted, each recorded, and ``runs/closure-1.rst`` leaves the item
open after its three. The row stands as a fault of the command, for which the rule asks a row with
the best figure and cause and no count of attempts. The row on ``signoff/pending`` gives r14's
2,930, the lowest count, and the own check's proof as the cause, with the cause inside the command
not known.

Learn rate under three rotating flows
-------------------------------------

The statement of work asks for one learn per 32 cycles at 80% load with lookups at full rate.
Three learned keys whose buckets lie in one group of each way, looked up in turn on every cycle,
hold the engine off those groups. With a new random key on every eighth cycle, the bench's
alternating run measures this traffic after its own window, at 82.9% load
(``bench_rotating_learn_interval_cycles``). Keys with a bucket in the flows' groups can be read
only in the cycles in which the new key's lookup leaves them, so they wait in the stash, and once
seven wait every learn is a quota drop.

.. list-table:: Learn rate under three rotating flows
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - Change
     - Cycles a learn
   * - RTL change 7 (runs/rtl-change-7.rst)
     - parked work keeps its read rows and grant waits vary in length, so a free cycle serves
       waiting work
     - 84.0 before, 59.3 after (run integ1)

One attempt is counted. The change was made for waiting work under a periodic free cycle, and it
raised the rate under this traffic as well, which has no free cycle. The row on
``signoff/pending`` is ``learn_rate``, checked by ``make check-learn-rate``.

B0
==

B0 is now the ECO on r16 (run b0-r16, eco/ of commit 389e007, sign-off signoff-b0-4). Its figures
come first in each section below, then b0-r15's (signoff-b0-3) and b0-r11's (signoff-b0-2). B0
keeps A0's clock tree, and the ECO may only resize its buffers in place. A change to A0's clock
step that was made for a cause that a B0 record gives is therefore counted for B0's class as
well, with B0's figures before and after it.

Setup at SS
-----------

signoff-b0-4 gives -66.7 ps at SS on b0-r16, with 362 of 26,684 endpoints failing and -6.9 ns in
all. The worst path runs from the engine's state register ``u_engine.state[3]`` into tile 0's
write data (``g_tile[0].u_tile.write_data[105]``), r14's A0 path. Hold misses by 0.7 ps at FF
with B0's 10 ps on one endpoint, ``desc_out_data[100]`` into the scan input of
``desc_out_data[101]`` (see Hold at FF below).

signoff-b0-3 gives -61.8 ps at SS on b0-r15, with 312 of 26,684 endpoints failing and -5.9 ns in
all, the best B0 figure so far. The worst path runs from a stash entry register
(``u_stash.binding[590]``) through the stash lookup into ``u_stash.hit``. Hold misses by 7.8 ps at
FF with B0's 10 ps on 5 endpoints, into stash registers whose leaf net crosses the event queue
macro and reads 213 ps of transition at their clock pins.


signoff-b0-2 gives -90.8 ps at SS on b0-r11, with 593 of 26,280 endpoints failing and -12.0 ns in
all. The worst path runs from the engine's state register through the decode of the write and
across the block into tile 7's data clock gate enable (``u_core.g_tile[7].u_tile.u_data_gate``),
and tile 7's bank enable and write registers follow. The record gives an enable registered in the
tile as the RTL answer. RTL change 5 moved the write cancel to S3 instead, and B0 has not been run
on it, nor on r13 or r14.

.. list-table:: B0 setup at SS
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - ECO on r8
     - ``runs/closure-2.rst``
     - setup resizing within what is left of the 6% budget, after hold and data slew
     - -319.5 ps (start, r8's extraction)
     - -245.3 ps (repair log), route not finished
     - yes
   * - b0-r9
     - ``runs/closure-3.rst``
     - the same eco/ on r9
     - -140.9 ps (start, r9's extraction)
     - -191.9 ps (repair estimate), route stopped by DRT-1231
     - no (ECO on r8 again)
   * - buffering on estimates
     - ``runs/closure-4.rst``
     - setup repair on placement estimates with buffering allowed
     - -191.9 ps (sizing only, r9)
     - -176.2 ps (eco-r9-trials)
     - yes
   * - repair on the extraction
     - ``runs/closure-4.rst``
     - setup repair on A0's extraction
     - -140.9 ps (signoff-3, r9)
     - OpenROAD crashed twice (signal 11)
     - no (no outcome)
   * - repair at global route
     - ``runs/closure-4.rst``, ``runs/signoff-b0-1.rst``
     - every wire removed, setup repaired after the ECO's global route
     - -171.7 ps (r9, global route) and -123.6 ps (signoff-4, r10)
     - -116.9 ps (eco-r9-trials) and -112.4 ps (signoff-b0-1, b0-r10)
     - yes
   * - eco-touched
     - ``runs/eco-touched.rst``
     - A0's wires kept on untouched nets
     - -112.4 ps (b0-r10)
     - -99.6 ps (eco-touched, 894 route violations)
     - no (made for data slew)
   * - slew on global routes
     - ``runs/signoff-b0-2.rst``
     - data slew repaired on the global routes ahead of setup
     - -99.6 ps (start, r11's extraction)
     - -90.8 ps (signoff-b0-2, b0-r11)
     - no (made for data slew)
   * - eco-margin
     - ``runs/eco-margin.rst``
     - slew margin of 25% on the global routes
     - -88.4 ps (b0-r11, global route)
     - -80.9 ps (eco-margin, global route), stopped
     - no (made for data slew)
   * - write cancel at S3
     - ``runs/rtl-change-5.rst``
     - the cancel of an overtaken first write registered in the core and applied in S3
     - -90.8 ps (signoff-b0-2, b0-r11)
     - no B0 run
     - no (no outcome)
   * - b0-r16
     - ``runs/signoff-b0-4.rst``
     - the ECO on r16, with the clock buffer resizing of b0-clock-1, which changed nothing on r16
     - -61.8 ps (signoff-b0-3, b0-r15)
     - -66.7 ps, 362 endpoints, -6.9 ns (signoff-b0-4)
     - no (made for the clock tree)

Three distinct attempts are counted, each recorded. None of them was made for the present worst
path, and the one change made for it (the write cancel) has no B0 run. Only the repair at global
route was routed and signed off. The row on ``signoff/pending`` gives b0-r16's figure and its path,
and the least worst signed-off B0 figure is b0-r15's -61.8 ps (signoff-b0-3).

Slew at SS, data and clock pins
-------------------------------

signoff-b0-4 gives 963 pins over B0's 100 ps at SS on b0-r16, 7 at TT and 4 at FF, worst
``_077506_/B`` at 121.3 ps. ``scripts/check_clock_slew.tcl`` counts 20 clock pins over 75 ps at SS,
worst ``clkbuf_leaf_363_core_clk_regs/A`` at 108.3 ps, every one a leaf buffer's input on a
level-5 net of the register tree. The four of them over 100 ps are among the 963, so about 959 are
data pins. The ECO's clock step reports the drivers of these nets as not repaired, because their
far leaves stay over the limit at every size.

signoff-b0-3 gives 1,002 pins over B0's 100 ps at SS on b0-r15 (48 at TT, 44 at FF): 952 data
pins, worst 116.6 ps, and 50 clock pins, worst ``clkbuf_leaf_20_core_clk/A`` at 224.2 ps and the
stash registers behind the leaves that cross the event queue macro at up to 216.6 ps.
``scripts/check_clock_slew.tcl`` counts 73 clock pins over 75 ps at SS. The two leaf buffers of
stash entries 1 and 3 stand at the end of their rows, so the ECO cannot size them up in place,
and the other drivers are over the limit at every size. The clock steps of port-skew-1 and
gated-leaves-1, merged after r15, move or split these nets in A0.


signoff-b0-2 gives 926 pins over B0's 100 ps at SS and 18 at TT and FF. 908 are data pins, worst
118.1 ps, which the ECO repaired to 95 ps on the global routes, where the extraction reads up to
24% more on these nets. The other 18 are clock buffer inputs, worst ``clkbuf_leaf_27_core_clk/A``
at 181.6 ps on the clock-gate tree's long level-2 net. Against the 75 ps clock limit,
``scripts/check_clock_slew.tcl`` counts 28 clock pins at SS, and TT and FF were not run.
``runs/eco-touched.rst`` shows that the drivers of these nets are over the limit at every size, so
that within the ECO's rules, which allow a clock buffer only to be resized in place, the nets need
other wires.

.. list-table:: B0 slew at SS
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - repair target (data)
     - ``runs/closure-1.rst``, ``runs/closure-2.rst``
     - A0's flow repairs to B0's 100 ps on data pins and 75 ps on clock pins
     - about 4,760 data-slew changes (ECO on route-2)
     - 287 nets over their limit, 161 cells added and 16 resized (ECO on r8)
     - yes
   * - ECO slew step (data)
     - ``runs/closure-4.rst``, ``runs/signoff-b0-1.rst``
     - nets over their limit on A0's extraction offered to ``repair_design``
     - 299 nets over 95 ps (r10's extraction)
     - 1,253 pins over 100 ps, worst 257.4 ps (signoff-b0-1, b0-r10)
     - yes
   * - output ports (data)
     - ``runs/closure-4.rst``
     - a buffer at each offered output port's pin
     - ``scan_out[15]`` 356.9 ps (r9, placement estimate)
     - 45.7 ps (r9, placement estimate)
     - yes
   * - eco-touched (data)
     - ``runs/eco-touched.rst``
     - A0's wires kept on untouched nets, to remove the detours
     - 1,223 data pins over 100 ps (b0-r10)
     - 1,191 (eco-touched, 894 route violations)
     - yes
   * - slew on global routes (data)
     - ``runs/signoff-b0-2.rst``
     - data slew repaired on the global routes ahead of setup
     - 1,253 pins, worst 257.4 ps (signoff-b0-1, b0-r10)
     - 908 data pins, worst 118.1 ps (signoff-b0-2, b0-r11)
     - yes
   * - eco-margin (data)
     - ``runs/eco-margin.rst``
     - slew margin of 25% on the global routes
     - 308 violations seen, 2,083 changes (b0-r11, global route)
     - 2,384 violations seen, 5,038 changes, stopped before the detailed route
     - yes
   * - driver resizing (clock)
     - ``runs/closure-2.rst``, ``runs/signoff-b0-2.rst``
     - clock drivers resized in place a size a round, put back when still over
     - 320.4 ps at ``clkbuf_leaf_27_core_clk/A`` (signoff-5, r11)
     - 181.6 ps at the same pin after a new route, its driver put back from BUFx24 (signoff-b0-2)
     - yes
   * - eco-touched (clock)
     - ``runs/eco-touched.rst``
     - A0's clock wires kept, and BUFx24 timed on the two worst drivers
     - 71 over 75 ps, worst 144.0 ps (b0-r10)
     - 67, worst 217.1 ps, 207.1 ps with BUFx24 (eco-touched)
     - no (made for data slew)
   * - port-skew-1 (clock)
     - ``runs/port-skew-1.rst``, ``runs/signoff-b0-4.rst``
     - A0's gates'-tree leaves moved from 50 um, which takes ``clkbuf_leaf_20_core_clk`` (224.2 ps in b0-r15) onto the register tree
     - 73 over 75 ps, worst 224.2 ps (b0-r15)
     - 20 over 75 ps, worst 108.3 ps (b0-r16, with the row below)
     - yes
   * - gated-leaves-1 (clock)
     - ``runs/gated-leaves-1.rst``, ``runs/signoff-b0-4.rst``
     - A0's stash leaves no longer cross the event queue, where b0-r15's route took them around the macro (stash registers at up to 216.6 ps)
     - 73 over 75 ps (b0-r15)
     - 20 over 75 ps (b0-r16, with the row above)
     - yes
   * - b0-r16 (data)
     - ``runs/signoff-b0-4.rst``
     - the ECO on r16
     - 952 data pins over 100 ps (b0-r15)
     - about 959 (b0-r16)
     - no (no change for data slew)

For the data pins, six distinct attempts are counted, each recorded. The margin trial gave no
extracted figure because it used 96% of the change budget and was stopped. For the clock pins, one
attempt was counted up to b0-r15, the resizing in place, which every B0 run has made since the ECO
on r8. The clock steps of port-skew-1 and gated-leaves-1 were made in A0 for the two causes that
signoff-b0-3 gives, and b0-r16 reads 20 clock pins over 75 ps against 73, so three distinct
attempts are counted for the clock pins. What is left are leaves of level-5 nets of the register
tree, which no B0 record has traced beyond the ECO's log. The rows on ``signoff/pending``
(``lifou_sg_b0:electrical`` and ``b0_clock_slew``) give b0-r16's figures.

Port-register skew
------------------

signoff-b0-4 meets the clocks item on b0-r16: every core_clk port register lies within 22.3 ps of
the mean at SS (23.6 ps at FF), and the worst register clock pin reads 50.6 ps at TT. The A0 clock
steps of port-skew-1 and gated-leaves-1 took away both causes that signoff-b0-3 gives (the late
tile 7 register behind ``clkbuf_leaf_20_core_clk`` and the stash leaves routed around the event
queue). The class is met, and its row on ``signoff/pending`` was removed.

signoff-b0-2 gives the core_clk port registers 48.6 ps from the mean at SS against 44.5 ps (72 of
765, worst ``u_engine.queue_current[7]``, early), 44.7 ps at TT and 46.1 ps at FF. It ties the fall
from A0's 67.5 ps to the new route that the ECO gave ``clknet_2_3_0_core_clk``, the level-2 net of
the clock-gate tree. The same row carries one register clock pin at 74.8 ps at TT against the
clocks check's 60 ps (``u_core.g_tile[5].u_tile.bank_address[0][0]``), whose net was not looked
at.

.. list-table:: B0 port-register skew
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - b0-r10
     - ``runs/signoff-b0-1.rst``
     - the ECO on r10, 3 clock buffers resized in place and every net routed again
     - 51.6 ps (signoff-4, r10)
     - 50.0 ps (signoff-b0-1)
     - no (made for setup, hold and slew)
   * - b0-r11
     - ``runs/signoff-b0-2.rst``
     - the ECO on r11, 5 clock drivers resized in place and every net routed again
     - 67.5 ps (signoff-5, r11)
     - 48.6 ps (signoff-b0-2)
     - no (made for setup, hold and slew)

Up to b0-r15 no attempt had been made for B0's port-register skew. The class is met on b0-r16.

Clock insertion and skew
------------------------

``scripts/check_clock_tree.tcl`` on b0-r11 gives core_clk 309.9 to 414.5 ps at SS, an insertion
delay of 414.5 ps against 400 ps and a skew of 104.6 ps against 30 ps. B0 keeps A0's clock tree.
The frozen check holds its topology, and a clock buffer may only be resized in place, so B0's
figures follow the A0 base and the few drivers that the ECO resizes.

.. list-table:: B0 clock insertion and skew
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - b0-r10
     - ``runs/signoff-b0-1.rst``
     - the ECO on r10
     - 511.7 and 120.0 ps (signoff-4, r10)
     - 515.3 and 123.0 ps (signoff-b0-1)
     - no (made for setup, hold and slew)
   * - b0-r11
     - ``runs/signoff-b0-2.rst``
     - the ECO on r11
     - 452.3 and 140.5 ps (signoff-5, r11)
     - 414.5 and 104.6 ps (signoff-b0-2)
     - no (made for setup, hold and slew)
   * - b0-clock-1
     - ``runs/b0-clock-1.rst``
     - clock buffers resized in place for the late and early branches and the late port registers, in the ECO's repair step
     - 86.6 ps skew on r15's extraction, 110.1 ps on b0-r15's route
     - 74.7 ps on r15's extraction, 98.4 ps on b0-r15's route (repair stage only); no change on r16
     - yes
   * - port-skew-1
     - ``runs/port-skew-1.rst``, ``runs/signoff-b0-4.rst``
     - A0's level-5 buffers and gates'-tree leaves moved, for the late end below ``clkbuf_2_2_0_core_clk`` that b0-clock-1 traces
     - 434.4 and 110.1 ps (b0-r15)
     - 386.7 and 52.8 ps (b0-r16, with the row below)
     - yes
   * - gated-leaves-1
     - ``runs/gated-leaves-1.rst``, ``runs/signoff-b0-4.rst``
     - A0's stash leaves no longer cross the event queue, for b0-r15's late end at stash entries 5 and 0
     - 434.4 and 110.1 ps (b0-r15)
     - 386.7 and 52.8 ps (b0-r16, with the row above)
     - yes

On b0-r16 ``make -f eco/eco.mk check-b0-clock`` gives core_clk 334.0 to 386.7 ps: the insertion
delay is met, and the skew of 52.8 ps follows A0's r16 tree (52.3 ps) with the same ends, the
engine's registers on the register tree's leaves 84 and 87 early and stash entries behind their
gates' own trees late. The ECO's clock step found no branch past its aims on r16 and resized
nothing for the skew. Three distinct attempts are counted, two of them A0 clock steps made for
causes that B0 records give. The row ``b0_clock_insertion`` was removed, and ``b0_clock_skew``
gives b0-r16's figure and ends.

Up to b0-r15 no B0 record made a change for the insertion delay or the skew, and the A0 attempts
above reached B0 only through a new A0 base. On b0-r15 ``make -f eco/eco.mk check-b0-clock`` gives core_clk 324.3 to
434.4 ps, an insertion delay of 434.4 ps and a skew of 110.1 ps, later and wider than r15's 416.0
and 86.6 ps. ``runs/b0-clock-1.rst`` later traced its late end to stash entries 5 and 0, whose
leaf nets the ECO's route took around the event queue macro.

Hold at FF
----------

signoff-b0-4 misses hold by 0.7 ps at FF with B0's 10 ps of uncertainty on one endpoint, the scan
path from ``desc_out_data[100]`` into the scan input of ``desc_out_data[101]``, neighbours in a
chain. The ECO repairs hold with a margin of 3 ps on estimates, on A0's extraction and again on
its global routes, and the new extraction reads this path under it. signoff-b0-3 missed by 7.8 ps
on 5 endpoints, into stash registers of entry 0 behind a leaf routed around the event queue.

.. list-table:: B0 hold at FF
   :header-rows: 1
   :widths: 12 16 30 16 16 10

   * - Attempt
     - Record
     - Change
     - Before
     - After
     - Counted
   * - gated-leaves-1
     - ``runs/gated-leaves-1.rst``, ``runs/signoff-b0-4.rst``
     - A0's stash leaves no longer cross the event queue
     - -7.8 ps, 5 endpoints (b0-r15)
     - -0.7 ps, 1 endpoint (b0-r16)
     - yes (for b0-r15's cause)

One attempt is counted, on b0-r15's cause. The present miss has a cause of its own, the repair's
margin against the extraction on one scan path, and no attempt has been made on it. This class
has fewer than three recorded attempts. It stands in ``lifou_sg_b0:slack`` with its figure and
cause.

RTL against the netlist (tool)
------------------------------

B0 keeps every register and its name, and the frozen logic check passes. The command reports the
same registers as for A0 as not equal. ``make -f eco/eco.mk check-b0-rtl`` on b0-r11 paired 12,120
registers and proved 14,597 points (signoff-b0-2). No B0 record makes a change for this item. The
four A0 attempts above were made on the synthesis that B0's netlist comes from. This class has
fewer than three recorded attempts of its own, none at all. The row stands as a fault of the
command and points to the A0 row and ``runs/rtl-proof-2.rst`` for its cause.

Count by class
==============

.. list-table::
   :header-rows: 1
   :widths: 34 30 14 22

   * - Class
     - Row on ``signoff/pending``
     - Attempts counted
     - Three or more
   * - A0 setup at SS
     - ``lifou_sg:slack``
     - 9
     - yes
   * - A0 port-register skew at SS
     - none (removed)
     - 3
     - met on r16 (signoff-10)
   * - A0 register clock pin slew at TT
     - none (removed)
     - 1
     - met on r16 (signoff-10)
   * - A0 slew at SS
     - none (removed)
     - 7
     - met on r16 (signoff-10)
   * - A0 clock insertion delay at SS
     - none (removed)
     - 5
     - met on r16 (``make check-clock``)
   * - A0 clock skew at SS
     - ``clock_skew``
     - 6
     - yes
   * - A0 rtl
     - ``lifou_sg:rtl`` ('tool:')
     - 4
     - yes (a fault of the command)
   * - Learn rate under three rotating flows
     - ``learn_rate``
     - 1
     - no
   * - B0 setup at SS
     - ``lifou_sg_b0:slack``
     - 3
     - yes
   * - B0 slew at SS, data pins
     - ``lifou_sg_b0:electrical``
     - 6
     - yes
   * - B0 slew at SS, clock pins
     - ``lifou_sg_b0:electrical``, ``b0_clock_slew``
     - 3
     - yes
   * - B0 port-register skew
     - none (removed)
     - 0
     - met on b0-r16 (signoff-b0-4)
   * - B0 clock insertion and skew
     - ``b0_clock_skew``
     - 3
     - yes; insertion met on b0-r16
   * - B0 hold at FF
     - ``lifou_sg_b0:slack``
     - 1
     - no
   * - B0 rtl
     - ``lifou_sg_b0:rtl`` ('tool:')
     - 0 of its own
     - no (a fault of the command)

Not checked
===========

The record was first written from the records alone, and its r15 rows and causes were then taken
from signoff-9 and ``make check-clock`` beside it. Most clock trials stopped at the clock step or
at global route, so their figures are estimates that were never extracted. The port-register skew
was read in port-skew-1 only at global route. The r16 and b0-r16 rows come from signoff-10,
signoff-b0-4 and the own checks beside them, and the B0 port-register figures at TT and the
register clock pins were read first in an OpenROAD session on b0-r16's database and extraction,
which gave the sign-off's figures. Which endpoints make up r16's larger setup total was not read.
