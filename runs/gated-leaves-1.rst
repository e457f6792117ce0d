=========================================================
gated-leaves-1: stash entry leaves across the event queue
=========================================================

The sign-off's clocks item holds register clock pins to 60 ps of transition at TT. r15 missed it
with 137.4 ps on 10 of 12,322 pins (signoff-9), all on leaf nets of the stash entries' clock
gates next to the event queue macro (x 198.7 to 215.4 um, y 128.6 to 170.6 um). This record
lists the clock leaf nets that cross a macro, traces them to the tree builder, and gives one trial
of a changed clock step. It closes with a reading of the clock gating checks that lead signoff-9's
setup misses at SS.

The nets were read in OpenROAD sessions of their own on r15's routed database with its SPEF, on
r15's global route, and on the clock step and global route of port-skew-1 t2, which is the clock
step on main. Libraries were read at SS and, for the clocks item, at TT. At TT the session gives
signoff-9's figure exactly (137.4 ps at ``u_stash.binding[462]``, 10 pins over 60 ps).

Leaf nets across a macro
========================

A leaf net is a clock net that drives register clock pins. A register lies across a macro from
its leaf buffer when both L-shaped paths between them run through a macro. Eight leaf nets have
such registers in every database read, the same eight in each. Another 26 leaf nets have a bounding
box that overlaps the event queue, but one L-shaped path around a corner of the macro is free, and
none reads over 43.8 ps at TT on r15's extraction. No bank macro is crossed.

.. list-table:: Leaf nets with registers across the event queue, worst register clock pin, ps
   :header-rows: 1

   * - Leaf buffer (stash entry)
     - Loads (registers)
     - Registers across
     - r15 extraction, TT
     - t2 clock step, SS
     - t2 global route, TT
   * - ``clkbuf_4_12__f`` (0)
     - 5 (4)
     - 2
     - 46.4
     - 21.7
     - 31.8
   * - ``clkbuf_4_12__f`` (4)
     - 6 (5)
     - 5
     - 55.0
     - 30.6
     - 147.4
   * - ``clkbuf_4_13__f`` (0)
     - 7 (6)
     - 6
     - 55.8
     - 29.7
     - 68.7
   * - ``clkbuf_4_13__f`` (1)
     - 6 (5)
     - 5
     - 70.4
     - 28.3
     - 29.1
   * - ``clkbuf_4_13__f`` (2)
     - 6 (5)
     - 5
     - 18.1
     - 26.0
     - 32.0
   * - ``clkbuf_4_13__f`` (3)
     - 7 (6)
     - 5
     - 137.4
     - 32.9
     - 43.7
   * - ``clkbuf_4_13__f`` (5)
     - 8 (7)
     - 7
     - 39.0
     - 32.5
     - 23.7
   * - ``clkbuf_4_13__f`` (6)
     - 6 (5)
     - 4
     - 21.6
     - 28.0
     - 25.7

Every one of these buffers (BUFx12) stands at x = 197 um, at the end of its row next to the
macro's west channel, and the remaining load of each is a dummy load of the tree builder. Most of
the registers stand 20 to 30 um east of the macro. The placement estimate runs each net straight
over the macro and reads 22 to 33 ps, so neither the balancing nor a slew check at the clock step
can see them. The router takes them around the macro, and which of them it takes the long way
changes from run to run: entry 3's leaf in r15's detailed route, entry 0's on r15's global route
(159.6 ps at SS) and entry 4's on t2's global route.

Above the leaves, one clock net crosses the macro: ``clknet_3_6_0_core_clk_regs``, the input net
of the level-5 buffers that port-skew-1 moves east of the macro and of the event queue's own clock
buffer. Its loads read 125.0 ps at SS on t2's global route.

Cause
=====

The placement is not at fault. Each stash entry gate clocks 122 registers that are placed on both
sides of the event queue, because the stash logic around them is. The tree builder gives each gate
an H-tree over that region::

    [INFO CTS-0027] Generating H-Tree topology for net u_core.u_stash.g_entry\[3\].entry_clock.
    [INFO CTS-0028]  Total number of sinks: 122.
    [INFO CTS-0023]  Original sink region: [(136231, 116499), (235666, 146199)].

It clusters the registers by the buffer's load limit and lays the tree out over the region without
regard to the macro, which it uses only to keep buffers off it (``[INFO CTS-0201] 10 blockages from
hard placement blockages and placed macros will be used``). Leaves 12 and 13 of the eight trees fell
on the macro's west edge, and 15 of those 16 buffers were put on the first free sites west of it, at
x = 197 um. Eight of them kept registers east of the macro. Standing at the ends of their rows,
these buffers could not be sized up by the B0 ECO either, which keeps each buffer's origin.

Change
======

In ``flow/clock_post.tcl``, after the level-5 moves and before the balancing, a leaf net's
registers that its buffer reaches only across a macro get a buffer of their own at their centre,
fed from the leaf buffer's input net, so the new leaf is at the same level of the same gate's tree.
A leaf buffer with no register left on its own side moves to the centre of its registers with its
dummy loads, as the level-5 rule does. Balancing, re-homing, the gates' tree tap and the
port-register pull of cts-6 and port-skew-1 are unchanged and run as before.

Trial
=====

t1 ran ``make cts NUM_CORES=3`` and ``make global-route NUM_CORES=3`` at commit 82f1260 on a copy
of r15's build to global route (RTL and flow 71061ae, stages 1 to 3 unchanged). The clock step
found the eight nets::

    lifou_sg clkbuf_4_13__f_u_core.u_stash.g_entry\[3\].entry_clock: 5 of 6 registers across a macro moved to clkbuf_side_2 at (222.3, 137.8)
    lifou_sg clkbuf_4_13__f_u_core.u_stash.g_entry\[1\].entry_clock moved 25.5 um across a macro to its 5 registers
    lifou_sg leaves across a macro: 3 split, 5 moved to their registers
    lifou_sg branches balanced to 365.5 ps: 210 buffers added at gates, 165 at leaves, 11 branches moved up

Figures at global route were read as in port-skew-1: port registers on the mean of early and late
arrival, core_clk registers with ``scripts/check_clock_tree.tcl``, setup and hold from the route's
own repair log.

.. list-table:: Global route on r15's placement, port-skew-1 t2 against t1
   :header-rows: 1

   * - Figure
     - t2 (main)
     - t1
   * - leaf nets with registers across a macro
     - 8
     - 0
   * - worst register clock pin transition, TT (SS)
     - 147.4 ps (150.6), 11 pins over 60 ps
     - 44.8 ps (48.2), none over 60 ps
   * - port registers against the mean, outside 44.5 ps
     - -16.5 to +42.4 ps, 0
     - -16.1 to +24.4 ps, 0
   * - core_clk registers
     - 363.8 to 443.8 ps, skew 79.9
     - 363.9 to 415.6 ps, skew 51.7
   * - clock cell inputs over 100 ps, worst
     - 3, 125.0 ps
     - 2, 131.8 ps
   * - setup after the route's repair: WNS, TNS, endpoints
     - -54.6 ps, -11.9 ns, 677
     - -77.9 ps, -5.3 ns, 510
   * - hold after the route's repair
     - +10.0 ps, 285 buffers
     - +6.7 ps (RSZ-0064), 440 buffers
   * - pads of the clock step (gates, leaves), hold buffers
     - 372 (210, 162), 1,251
     - 375 (210, 165), 1,249
   * - overflow, wire
     - 0, 1,025,902 um
     - 0, 1,032,226 um
   * - cells after global route
     - 84,116
     - 84,368

The change does what it was made for. No leaf net crosses a macro, the registers of the eight
nets read at most 44.8 ps at TT, and the late end of core_clk comes down by 28 ps, because entry
4's leaf no longer goes around the macro. The latest registers are now entry 4's west leaves
(415.6 ps), whose level-0 net ``clknet_0_u_core.u_stash.g_entry[4].entry_clock`` was routed with
27.5 fF of wire against 15.7 fF in t2, with the same pins.

Setup and hold got worse on cells and nets that the change does not touch. The worst endpoint after
the route's repair is stash entry 0's gate enable (-77.9 ps, t2 entry 2's at -54.6 ps). The cells
compared on that enable cone are the same in both databases after the clock step, and the launching
and capturing clocks are within 1 ps of each other. On t2 the route's repair, which works on the
worst path alone, took the cone's OR4 gates to SLVT and sized up ``relocation_binding[59]``. On t1
it spent most of its moves on other paths and left those gates and the two wire buffers after that
register as they were. Read in a fresh session, the eight enables are at -4.5 to -80.0 ps on t1 and
+32.0 to -45.3 ps on t2, while the failing total halves. The hold repair stopped at +6.7 ps on one
scan input of tile 3 (``g_tile[3].u_tile.g_held[0].stored[0]/SI``). Its first endpoints were tile
4's bank inputs, whose clock buffers ``clkbuf_macro_8`` and ``_9`` read 131.8 and 131.7 ps at their
inputs on a longer route of ``clknet_3_4_0_core_clk_regs``. It added 440 buffers by instance count
(its own summary line reads 1), 155 more than on t2. A second version of the change was not made,
since neither figure traces to it.

Clock gating checks at SS
=========================

Of the 691 setup endpoints that fail at SS in signoff-9, 8 are clock gating checks: the enables of
the eight stash entry gates, at -95.7 to -28.0 ps (-0.54 of -12.04 ns). No other gate fails, and
the next, the window's limit-row gates, pass with +29.6 ps. The table was read in a session on
r15's routed database, which gives the sign-off's slacks.

.. list-table:: Stash entry gates in r15 at SS, ps
   :header-rows: 1

   * - Entry
     - Enable slack
     - Gate clock pin, early (late)
     - Own registers, mean late arrival
   * - 1
     - -95.7
     - 220.1 (252.4)
     - 366.3
   * - 2
     - -94.4
     - 220.2 (252.6)
     - 370.2
   * - 5
     - -87.2
     - 220.1 (252.3)
     - 370.5
   * - 4
     - -77.4
     - 220.2 (252.5)
     - 378.2
   * - 0
     - -56.4
     - 220.0 (252.3)
     - 368.7
   * - 3
     - -56.2
     - 220.2 (252.5)
     - 371.5
   * - 7
     - -40.5
     - 220.2 (252.5)
     - 369.9
   * - 6
     - -28.0
     - 220.3 (252.7)
     - 369.4

The check captures at the gate's early clock, 220 ps, which is 117 ps ahead of the mean register
arrival of 337.1 ps, while the launching relocation register sits at 362.9 ps behind its own gate
and two pads. Each entry gate hangs on ``clkbuf_leaf_18_core_clk`` of the gates' tree with no pad
and drives its own three-level tree over 100 um, which takes 114 to 126 ps to its registers. The
enable is the side write's same-cycle key compare in ``lsg_stash.sv``: the relocation victim or the
host key is compared with all eight entries, and ``compare_hit`` or ``highest_free`` picks the entry
whose clock runs (``aux_offer`` into ``write_entry``), about 805 ps of logic and wire.

At the clock step, a gate fed from a later point of the tree would delay its 122 registers by the
same amount. Those registers already arrive 10 ps after the mean (347.1 ps at sign-off) and launch
the stash hit paths that fail by up to -87.2 ps, so the miss would move there. Cloning each entry
gate per branch of its tree keeps the registers where they are and puts the gate one level lower
with four clones per entry, or two with sixteen. On t2's global route those stages take 34 and 32
ps, and the enable then has to reach 4 or 16 gates over 100 um, which costs some of it back. That is
24 or 120 more gates, a clock structure that differs from the RTL's one gate per entry and must pass
the equivalence check, and it does not reach 95.7 ps alone. In the RTL, registering the side write's
compare one cycle before the write takes the compare out of the gating check, for one more cycle per
side write and a hazard to close, an S7 write to the stash between compare and write. Load-enable
multiplexers on the 976 entry registers in place of the entry gates remove the gating check
altogether, at one multiplexer per register and the stash's clock power. Either RTL change needs a
review of its own.

Not run
=======

- t1 was not routed in detail, extracted or signed off, so the clocks item at TT, the electrical
  slew and the setup and hold at sign-off are not known for the change. The 44.8 ps at TT is a
  global route figure.
- The net ``clknet_3_6_0_core_clk_regs`` across the macro above the leaves was left as it is.
- The guard that moves a new buffer off a macro did not fire on r15, since every far register lies
  east of the event queue.
- Whether the B0 ECO can size the new and moved leaf buffers up was not checked.
- Neither the gate cloning nor either RTL change was tried. The stage delays quoted for them are
  read from t2's global route.
