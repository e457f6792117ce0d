# tree buffers, read by the flow after this hook
set ::env(CTS_BUF_LIST) BUFx12_ASAP7_75t_L

# The tree builder would give the banks a macro tree of their own, clocked well before the
# registers. Their clock pins leave the net here and join the register tree after it is built.
set ::lsg_macro_clocks {}
foreach inst [concat [lsg_instances_of fakeram_256x128] [lsg_instances_of fakeram_256x64]] {
  set iterm [$inst findITerm clk]
  lappend ::lsg_macro_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "lifou_sg macro clock pins taken off the tree: [llength $::lsg_macro_clocks]"
