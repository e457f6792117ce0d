set block [ord::get_db_block]

# true when a net is reached from core_clk through buffers alone, no clock gate
proc lsg_ungated { net } {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      return [expr { [$term getName] eq "core_clk" }]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# leaf buffers of the ungated register tree, with their locations
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|CKBUF)} $master] || ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set output ""
  foreach pin [$inst getITerms] {
    if { [$pin isOutputSignal] } {
      set output [$pin getNet]
    }
  }
  if { $output eq "" || $output eq "NULL" } {
    continue
  }
  set drives_register 0
  foreach pin [$output getITerms] {
    if { [string match SDFH* [[[$pin getInst] getMaster] getName]] } {
      set drives_register 1
      break
    }
  }
  if { $drives_register && [lsg_ungated [[$inst findITerm A] getNet]] } {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
}
if { [llength $leaves] == 0 } {
  error "no leaf buffers of the ungated register tree found"
}

# Each macro's clock pin is taken from the input of the nearest leaf buffer of the register tree,
# one level above the registers around it, so the macro is clocked early by one buffer. The
# early clock gives the macro inputs their hold margin without delay cells. The nearest leaf is
# used, not the leaf of the registers behind the macro's pins, because synthesis shares those
# registers between tiles up to 150 um apart.
set joined 0
foreach entry $::lsg_macro_clocks {
  lassign $entry name root
  set macro [$block findInst $name]
  set box [[$macro findITerm clk] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  set upper [[$best findITerm A] getNet]
  [$macro findITerm clk] connect $upper
  puts [format "lifou_sg %s clocked from %s, above leaf %s at %.1f um" $name [$upper getName] \
    [$best getName] [lsg_um $best_distance]]
  incr joined
}
if { $joined != [llength $::lsg_macro_clocks] } {
  error "only $joined of [llength $::lsg_macro_clocks] macro clock pins joined the tree"
}

# The tree builder puts delay buffers ahead of the register tree to match the clock gates' tree,
# but the gated registers already arrive with the others on average (421 and 424 ps in a scratch
# run on place-3). Removing the 21 delay buffers there took the worst setup slack from -273 to
# -229 ps.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf_* [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "lifou_sg delay buffers removed from the tree: $removed"

# Port budgets follow the built tree. Only hold is repaired here, at both corners. Setup repair
# of every failing endpoint took over 20 minutes for 400 moves on this tree, so it waits for the
# global route's parasitics.
set ::clock_tree_built 1
read_sdc $::env(LSG_SDC_FLOW)
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
