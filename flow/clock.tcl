# Tree buffers, read by the flow after this hook. SLVT takes about 40 ps off the insertion delay
# of the LVT tree, for about 1,700 buffers or 3 points of the SLVT share.
set ::env(CTS_BUF_LIST) BUFx12_ASAP7_75t_SL

# The tree builder would give the banks a macro tree of their own, clocked well before the
# registers. Their clock pins leave the net here and join the register tree after it is built.
set ::lsg_macro_clocks {}
foreach inst [concat [lsg_instances_of fakeram_256x128] [lsg_instances_of fakeram_256x64]] {
  set iterm [$inst findITerm clk]
  lappend ::lsg_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "lifou_sg macro clock pins taken off the tree: [llength $::lsg_macro_clocks]"

# The clock gates' enables are checked at the gates' early clock, and the RVT gate needs 74 ps of
# setup against 46 ps in SLVT. Every gate is taken to SLVT, as placement repair did for some.
foreach inst [concat [lsg_instances_of ICGx1_ASAP7_75t_R] [lsg_instances_of ICGx1_ASAP7_75t_L]] {
  $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
}
