==================================
cts-1: first clock tree on place-2
==================================

The clock step ran on the placed database of place-2 (commit 96e4811) with ``flow/clock.tcl``
taking the 17 macro clock pins off the net before the tree and ``flow/clock_post.tcl`` hanging
them on the register tree afterwards, then setup and hold repair at both corners.

First attempt: macros on the registers behind their address pins
================================================================

The macros were hung one level above the leaf buffer of the register behind each macro's
address pins. Synthesis shares those registers between the four tiles of a way, so eight banks
hung on one net of the tree near tile 3 and eight on one near tile 7::

    lifou_sg u_core.g_tile\[0\].u_tile.g_bank\[0\].u_bank.u_macro clocked from clknet_5_6_0_core_clk_regs (register u_core.g_tile\[3\].u_tile.bank_address\[0\]\[0\]$_DFFE_PP_)

Hold repair then stopped after 22 minutes::

    final |       0 |   14194 |            0 |    +3.1% | -654.805 | -473492.219 | u_core.g_tile[7].u_tile.g_bank[1].u_bank.u_macro/we_in
    [INFO RSZ-0032] Inserted 14194 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Second attempt: nearest ungated leaf
====================================

``flow/clock_post.tcl`` now takes, for each macro, the nearest leaf buffer of the ungated core_clk
tree and connects the macro one level above it. A trial that built the tree and joined the
macros without repair (a scratch session, nothing kept) put every bank within 12 to 23 um of its
leaf and gave, with placement parasitics::

    worst slack max -230.24
    worst slack min -135.09

The worst hold path is an input port against a flop whose leaf buffer takes 128 ps, on a branch
that also carries two banks. Insertion delay to that flop is 549 ps, with five buffers between
the west pin and the root of the tree, against the planned 400 ps, and arrivals at the registers
range from about 404 to 549 ps. The tree's root, buffer sizes and the load of the macros on
upper nets are the next work; no repair was run on this tree.
