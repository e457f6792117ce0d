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

proc lsg_driver { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return [$pin getInst]
    }
  }
  return ""
}

proc lsg_clock_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc lsg_clock_buffer { name location { master "" } } {
  if { $master eq "" } {
    set master [lindex $::env(CTS_BUF_LIST) 0]
  }
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Each macro's clock pin gets a buffer of its own at the pin, fed from the input of the driver of
# the nearest leaf buffer of the register tree, so the macro is clocked one buffer level before
# the registers around it. Placed on that driver, the buffer drove 26 to 56 um of wire to the pin,
# and two bank pins saw 106 and 108 ps of transition at global route (r6). The early clock gives
# the macro inputs their hold margin without delay cells. A bank's clock pin loads a net like 40
# register clock pins, so the banks are not hung on the tree's own nets, which held the registers
# below those nets back by up to 55 ps.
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
  set parent [lsg_driver [[$best findITerm A] getNet]]
  set upper [[$parent findITerm A] getNet]
  set buffer [lsg_clock_buffer clkbuf_macro_$joined [list $pin_x $pin_y]]
  set net [lsg_clock_net clknet_macro_$joined]
  [$buffer findITerm A] connect $upper
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net
  puts [format "lifou_sg %s clocked by %s from %s, above leaf %s at %.1f um" $name \
    [$buffer getName] [$upper getName] [$best getName] [lsg_um $best_distance]]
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

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LSG_SDC_FLOW)
estimate_parasitics -placement

# nets of the core_clk tree, through buffers and clock gates
proc lsg_core_clock_nets { } {
  set nets {}
  set queue [list [[ord::get_db_block] findNet core_clk]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if { [$pin isOutputSignal] || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc lsg_is_register { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc lsg_arrival { pin } {
  set sta_pin [get_pins -quiet "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  if { $sta_pin eq "" } {
    return {}
  }
  set arrival [get_property $sta_pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" } {
    return {}
  }
  return [list [expr { $arrival * 1.0 }]]
}

# clock arrivals at the registers below a net
proc lsg_branch_arrivals { net } {
  set found {}
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      continue
    }
    set inst [$pin getInst]
    if { [lsg_is_register $inst] } {
      set found [concat $found [lsg_arrival $pin]]
    } elseif { [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          set found [concat $found [lsg_branch_arrivals [$output getNet]]]
        }
      }
    }
  }
  return $found
}

proc lsg_mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
}

proc lsg_pad { pins location } {
  set index [incr ::lsg_pad_count]
  set buffer [lsg_clock_buffer clkbuf_pad_$index $location]
  set net [lsg_clock_net clknet_pad_$index]
  [$buffer findITerm A] connect [[lindex $pins 0] getNet]
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm Y] connect $net
}

proc lsg_move_up { pin } {
  set driver [lsg_driver [$pin getNet]]
  if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    return 0
  }
  set upper [[$driver findITerm A] getNet]
  set upper_driver [lsg_driver $upper]
  if { $upper_driver eq "" || ![regexp {^BUF} [[$upper_driver getMaster] getName]] } {
    return 0
  }
  # In r17 a leaf moved up to a level-3 net 70 um away, and with four level-5 buffers and five bank
  # clock buffers on that net its input saw 167 ps at sign-off. With LSG_CLOCK_MOVE_UP_UM set, a
  # leaf moves up only to a driver within that distance; unset, as for r17, at any distance.
  lassign [[$pin getInst] getLocation] x y
  lassign [$upper_driver getLocation] upper_x upper_y
  set wire [expr { abs($x - $upper_x) + abs($y - $upper_y) }]
  if { [info exists ::env(LSG_CLOCK_MOVE_UP_UM)] && $wire > [lsg_dbu $::env(LSG_CLOCK_MOVE_UP_UM)] } {
    puts [format "lifou_sg %s stays: %s is %.1f um away" [[$pin getInst] getName] \
      [$upper_driver getName] [lsg_um $wire]]
    return 0
  }
  $pin disconnect
  $pin connect $upper
  puts [format "lifou_sg %s moved up to %s, %.1f um away" [[$pin getInst] getName] [$upper getName] \
    [lsg_um $wire]]
  return 1
}

proc lsg_centre { pins } {
  set x 0
  set y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $x / [llength $pins] }] [expr { $y / [llength $pins] }]]
}

# The tree's repair put eight BUFx2 to BUFx4f repeaters 23 um apart between the west clock pin and
# the roots. They took 161 ps at sign-off, nearly all of it cell delay, because the extracted
# trunk has 19 ohm/um against the 57 of the clock estimate. They are replaced by a BUFx24 at the
# pin and one about every 57 um after it.
set port_net [$block findNet core_clk]
set repeaters 0
while { 1 } {
  set repeater ""
  foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]] } {
      set repeater $inst
      break
    }
  }
  if { $repeater eq "" } {
    break
  }
  set output [[$repeater findITerm Y] getNet]
  foreach pin [$output getITerms] {
    if { [$pin getInst] ne $repeater } {
      $pin disconnect
      $pin connect $port_net
    }
  }
  odb::dbInst_destroy $repeater
  odb::dbNet_destroy $output
  incr repeaters
}

set roots [$port_net getITerms]
lassign [lsg_centre $roots] root_x root_y
set pin_box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set length [expr { abs($root_x - $pin_x) + abs($root_y - $pin_y) }]
set start [lsg_dbu 5.0]
set count [expr { max(1, int(ceil(($length - $start) / double([lsg_dbu 60.0])))) }]
set spacing [expr { ($length - $start) / double($count) }]
set upstream $port_net
for {set index 0} {$index < $count} {incr index} {
  set fraction [expr { ($start + $index * $spacing) / $length }]
  set location [list [expr { round($pin_x + $fraction * ($root_x - $pin_x)) }] \
    [expr { round($pin_y + $fraction * ($root_y - $pin_y)) }]]
  set buffer [lsg_clock_buffer clkbuf_trunk_$index $location BUFx24_ASAP7_75t_SL]
  set net [lsg_clock_net clknet_trunk_$index]
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  set upstream $net
}
foreach pin $roots {
  $pin disconnect
  $pin connect $upstream
}
estimate_parasitics -placement
puts [format "lifou_sg trunk of %.1f um: %d repeaters replaced by %d BUFx24" [lsg_um $length] \
  $repeaters $count]

# A register clustered with far-off registers hangs on a long tail of their leaf net (84.2 ps of
# transition at TT in r13, 46 um from the leaf). Such a pin of the ungated tree moves to the
# nearest ungated leaf.
set rehomed 0
set far_limit [lsg_dbu 20.0]
foreach leaf $leaves {
  lassign $leaf inst leaf_x leaf_y
  foreach pin [[[$inst findITerm Y] getNet] getITerms] {
    if { [$pin isOutputSignal] || ![lsg_is_register [$pin getInst]] } {
      continue
    }
    lassign [lsg_centre [list $pin]] pin_x pin_y
    if { abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y) <= $far_limit } {
      continue
    }
    set best ""
    set best_distance 0
    foreach other $leaves {
      lassign $other other_inst x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $other_inst
        set best_distance $distance
      }
    }
    if { $best ne $inst } {
      $pin disconnect
      $pin connect [[$best findITerm Y] getNet]
      incr rehomed
    }
  }
}
puts "lifou_sg register clock pins moved to a nearer leaf: $rehomed"

# The flow's clock wire value is fitted to leaf nets, which end on M2 and M3, and it reads the
# tree's long nets far too slow (level-5 inputs 67 to 113 ps late against r13's extraction). The
# tree is timed at 20 ohm/um, as M5 and M6 extract, for the rest of the step.
set_wire_rc -clock -resistance 2.0E-02 -capacitance 1.69395E-01
estimate_parasitics -placement

# The gates' tree has its level-2 buffers near the middle of the block and drives some leaves over
# 100 um away, which made the tiles' gates the latest branches of r13. Such a leaf (over 80 um from
# its driver) moves to the input net of the register tree's nearest level-3 buffer, if that is
# within 50 um. The rule is by distance because estimates misread these stages by over 30 ps. At
# 40 um, clkbuf_leaf_20_core_clk stayed 111 um from its driver and 49 um from the nearest level-3
# buffer, and at global route it saw 314 ps of transition and put a register of tile 7 80 ps after
# the mean.
set taps {}
foreach leaf $leaves {
  set level5 [lsg_driver [[[lindex $leaf 0] findITerm A] getNet]]
  if { $level5 eq "" } {
    continue
  }
  set level3 [lsg_driver [[$level5 findITerm A] getNet]]
  if { $level3 eq "" || ![regexp {^BUF} [[$level3 getMaster] getName]] || [lsearch -exact $taps $level3] >= 0 } {
    continue
  }
  lappend taps $level3
}
# The tree builder's own wire repair puts repeaters (wire*, max_length*) on long nets of the gates'
# tree. In r17 three of them carried a level-2 buffer's net 118 um west to the leaf of the clock
# gates of tiles 0 and 1, whose registers then came up to 100 ps after the median. A leaf's wire
# counts from the tree buffer ahead of such repeaters, and repeaters left without a load are
# removed below.
#
# Off by default (LSG_CLOCK_SKIP_REPEATERS = 0), which is the clock step of r17; trial cts-retap-1
# ran it from r17's placement to global route only (runs/cts-retap-1.rst).
set ::lsg_skip_repeaters [expr { [info exists ::env(LSG_CLOCK_SKIP_REPEATERS)] && $::env(LSG_CLOCK_SKIP_REPEATERS) }]
proc lsg_tree_driver { net } {
  set driver [lsg_driver $net]
  while { $::lsg_skip_repeaters && $driver ne "" && [regexp {^(wire|max_length)[0-9]+$} [$driver getName]] } {
    set driver [lsg_driver [[$driver findITerm A] getNet]]
  }
  return $driver
}

set retapped 0
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if { $output eq "NULL" } {
    continue
  }
  set drives_gate 0
  foreach pin [$output getITerms] {
    if { [string match ICG* [[[$pin getInst] getMaster] getName]] } {
      set drives_gate 1
    }
  }
  set input [[$inst findITerm A] getNet]
  set driver [lsg_tree_driver $input]
  if { !$drives_gate || $driver eq "" || ![lsg_ungated $input] } {
    continue
  }
  lassign [$inst getLocation] leaf_x leaf_y
  lassign [$driver getLocation] x y
  set wire [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
  if { $wire <= [lsg_dbu 80.0] } {
    continue
  }
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign [$tap getLocation] x y
    set distance [expr { abs($x - $leaf_x) + abs($y - $leaf_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $tap
      set best_distance $distance
    }
  }
  if { $best eq "" || $best_distance > [lsg_dbu 50.0] } {
    continue
  }
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [[$best findITerm A] getNet]
  puts [format "lifou_sg gate tree leaf %s moved from %.1f um of wire to %s, %.1f um away" \
    [$inst getName] [lsg_um $wire] [[[$best findITerm A] getNet] getName] [lsg_um $best_distance]]
  incr retapped
}
puts "lifou_sg gate tree leaves moved to the register tree: $retapped"
set unloaded $::lsg_skip_repeaters
set removed_repeaters 0
while { $unloaded } {
  set unloaded 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(wire|max_length)[0-9]+$} [$inst getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if { $input eq "NULL" || ![lsg_ungated $input] } {
      continue
    }
    if { $output ne "NULL" && [llength [$output getITerms]] > 1 } {
      continue
    }
    puts "lifou_sg clock repeater [$inst getName] left without a load, removed"
    odb::dbInst_destroy $inst
    if { $output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
    incr removed_repeaters
    set unloaded 1
    break
  }
}
puts "lifou_sg clock repeaters removed: $removed_repeaters"
estimate_parasitics -placement

# The tree builder leaves some level-5 buffers well off their leaves, and those leaves came 70 ps
# late at r13's sign-off. A level-5 buffer over 15 um from the centre of its loads moves there when
# that does not lengthen its input wire, or when a macro lies between them. The router takes clock
# nets around the event queue macro rather than over it. In r15 the net of
# clkbuf_5_26_0_core_clk_regs, east of the macro with its 12 leaves west of it, went 30 um south
# around it, and its leaves saw 240 ps of transition and came 60 ps later than the estimate. Around
# the macro, the single-load input wire costs less.
set ::lsg_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::lsg_macro_boxes [$inst getBBox]
  }
}

proc lsg_crosses_macro { x0 y0 x1 y1 } {
  foreach box $::lsg_macro_boxes {
    for {set step 0} {$step <= 20} {incr step} {
      set x [expr { $x0 + ($x1 - $x0) * $step / 20.0 }]
      set y [expr { $y0 + ($y1 - $y0) * $step / 20.0 }]
      if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
        return 1
      }
    }
  }
  return 0
}

set level5_drivers {}
foreach leaf $leaves {
  set driver [lsg_driver [[[lindex $leaf 0] findITerm A] getNet]]
  if { $driver ne "" && [lsearch -exact $level5_drivers $driver] < 0 } {
    lappend level5_drivers $driver
  }
}
foreach driver $level5_drivers {
  set parent [lsg_driver [[$driver findITerm A] getNet]]
  set loads {}
  foreach pin [[[$driver findITerm Y] getNet] getITerms] {
    if { ![$pin isOutputSignal] } {
      lappend loads $pin
    }
  }
  if { $parent eq "" || [llength $loads] == 0 } {
    continue
  }
  lassign [lsg_centre $loads] centre_x centre_y
  lassign [lsg_centre [list [$driver findITerm A]]] x y
  lassign [lsg_centre [list [$parent findITerm Y]]] parent_x parent_y
  set offset [expr { abs($centre_x - $x) + abs($centre_y - $y) }]
  set input_before [expr { abs($parent_x - $x) + abs($parent_y - $y) }]
  set input_after [expr { abs($parent_x - $centre_x) + abs($parent_y - $centre_y) }]
  set across [lsg_crosses_macro $x $y $centre_x $centre_y]
  if { $offset <= [lsg_dbu 15.0] || ($input_after > $input_before && !$across) } {
    continue
  }
  lassign [$driver getLocation] corner_x corner_y
  $driver setLocation [expr { round($corner_x + $centre_x - $x) }] [expr { round($corner_y + $centre_y - $y) }]

  # the tree builder's dummy loads go with the buffer, so that its net stays on one side
  foreach pin $loads {
    if { [string match clkload* [[$pin getInst] getName]] } {
      [$pin getInst] setLocation {*}[$driver getLocation]
    }
  }
  puts [format "lifou_sg %s moved %.1f um to the centre of its %d loads%s" [$driver getName] \
    [lsg_um $offset] [llength $loads] [expr { $across ? ", across a macro" : "" }]]
}
estimate_parasitics -placement

# The tree builder cuts a gated tree's sink region into rectangles without regard to macros, and a
# leaf whose rectangle centre falls on the event queue macro is legalized to the macro's west edge.
# In r15 eight leaves of the stash entries' trees stood there at x = 197 um with most of their
# registers 20 to 30 um east of the macro. The placement estimate runs these nets over the macro,
# the router takes them around it, and which of them it takes the long way changes from run to run
# (entry 3's leaf at signoff-9 with 137.4 ps at its register clock pins at TT, entry 4's at
# port-skew-1's global route with 147.4 ps). Registers that a leaf reaches only across a macro, by
# either L-shaped path, get a buffer of their own at their centre, fed from the leaf's input net. A
# leaf with no register left on its own side moves to its registers instead, with its dummy loads.
proc lsg_macro_between { x0 y0 x1 y1 } {
  set first [expr { [lsg_crosses_macro $x0 $y0 $x1 $y0] || [lsg_crosses_macro $x1 $y0 $x1 $y1] }]
  set second [expr { [lsg_crosses_macro $x0 $y0 $x0 $y1] || [lsg_crosses_macro $x0 $y1 $x1 $y1] }]
  return [expr { $first && $second }]
}

set split 0
set shifted 0
foreach net [lsg_core_clock_nets] {
  set driver [lsg_driver $net]
  if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
    continue
  }
  lassign [lsg_centre [list [$driver findITerm Y]]] x y
  set near {}
  set far {}
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] || ![lsg_is_register [$pin getInst]] } {
      continue
    }
    lassign [lsg_centre [list $pin]] pin_x pin_y
    if { [lsg_macro_between $x $y $pin_x $pin_y] } {
      lappend far $pin
    } else {
      lappend near $pin
    }
  }
  if { [llength $far] == 0 } {
    continue
  }

  # a centre that falls on a macro takes the nearest far register instead
  lassign [lsg_centre $far] centre_x centre_y
  foreach box $::lsg_macro_boxes {
    if { $centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax] } {
      set best_distance ""
      foreach pin $far {
        lassign [lsg_centre [list $pin]] pin_x pin_y
        set distance [expr { abs($pin_x - $centre_x) + abs($pin_y - $centre_y) }]
        if { $best_distance eq "" || $distance < $best_distance } {
          set best_distance $distance
          set best_x $pin_x
          set best_y $pin_y
        }
      }
      set centre_x $best_x
      set centre_y $best_y
    }
  }

  if { [llength $near] == 0 } {
    lassign [$driver getLocation] corner_x corner_y
    $driver setLocation [expr { round($corner_x + $centre_x - $x) }] [expr { round($corner_y + $centre_y - $y) }]
    foreach pin [$net getITerms] {
      if { [string match clkload* [[$pin getInst] getName]] } {
        [$pin getInst] setLocation {*}[$driver getLocation]
      }
    }
    puts [format "lifou_sg %s moved %.1f um across a macro to its %d registers" [$driver getName] \
      [lsg_um [expr { abs($centre_x - $x) + abs($centre_y - $y) }]] [llength $far]]
    incr shifted
    continue
  }
  incr split
  set buffer [lsg_clock_buffer clkbuf_side_$split [list [expr { round($centre_x) }] [expr { round($centre_y) }]]]
  set side_net [lsg_clock_net clknet_side_$split]
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $side_net
  foreach pin $far {
    $pin disconnect
    $pin connect $side_net
  }
  puts [format "lifou_sg %s: %d of %d registers across a macro moved to %s at (%.1f, %.1f)" \
    [$driver getName] [llength $far] [expr { [llength $far] + [llength $near] }] [$buffer getName] \
    [lsg_um $centre_x] [lsg_um $centre_y]]
}
puts "lifou_sg leaves across a macro: $split split, $shifted moved to their registers"
estimate_parasitics -placement

# Every branch is brought to the median of the ungated registers, which most gated registers talk
# to. A higher target is set by the late branches themselves and pads the rest up to them. Early
# gates get one buffer (about 21 ps at SS) per pass ahead of the gate while their registers are
# over 10 ps early, which also delays the gate's enable check. Then, in passes of their own, a leaf
# over 15 ps late moves one level up, once, unless that puts it on a gate's output, and early
# leaves get a buffer ahead of their registers from 7 ps early. A late gate stays where it is:
# moved up, its clock wire hung on a long net of the gates' tree and its registers came 150 ps late.
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if { [string match *u_macro* [get_full_name $pin]] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { ![lsg_ungated [$iterm getNet]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival ne "INF" } {
    lappend arrivals [expr { $arrival * 1.0 }]
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr { [llength $arrivals] / 2 }]]
set ::lsg_pad_count 0
for {set pass 0} {$pass < 6} {incr pass} {
  set changed 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set branch [lsg_branch_arrivals [[$inst findITerm GCLK] getNet]]
    if { [llength $branch] == 0 } {
      continue
    }
    if { $target - [lsg_mean $branch] > 10 } {
      lsg_pad [list [$inst findITerm CLK]] [$inst getLocation]
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
set gate_pads $::lsg_pad_count

set moved 0
for {set pass 0} {$pass < 6} {incr pass} {
  set changed 0
  foreach net [lsg_core_clock_nets] {
    set driver [lsg_driver $net]
    if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
      continue
    }
    set registers {}
    set branch {}
    foreach pin [$net getITerms] {
      if { ![$pin isOutputSignal] && [lsg_is_register [$pin getInst]] } {
        lappend registers $pin
        set branch [concat $branch [lsg_arrival $pin]]
      }
    }
    if { [llength $branch] == 0 } {
      continue
    }
    set early [expr { $target - [lsg_mean $branch] }]
    if { $pass == 0 && $early < -15 } {
      incr moved [lsg_move_up [$driver findITerm A]]
      incr changed
    } elseif { $early > 7 } {
      lsg_pad $registers [$driver getLocation]
      incr changed
    }
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts [format "lifou_sg branches balanced to %.1f ps: %d buffers added at gates, %d at leaves, %d branches moved up" \
  $target $gate_pads [expr { $::lsg_pad_count - $gate_pads }] $moved]

source $::env(FLOW_DIR)/clock_ports.tcl

# Only hold is repaired here, at both corners. Setup repair of every failing endpoint took over
# 20 minutes for 400 moves on this tree, so it waits for the global route's parasitics.
report_worst_slack -max
report_tns -max
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
