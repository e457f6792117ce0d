# Chains are stitched by location once global placement has spread the flops. Chains 0 to 15
# take the core_clk flops in sixteen strips of equal count from west to east, and chain 16 takes
# every ring_clk flop. SDFH has only QN, so each stage inverts the shifted data.
set block [ord::get_db_block]
set core_chains 16

# clock root of a register, through clock gates and buffers
proc lsg_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if { $net eq "NULL" } {
      return ""
    }
    foreach term [$net getBTerms] {
      if { [$term getIoType] eq "INPUT" } {
        return [$term getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [lsg_clock_root $inst]
  lassign [$inst getLocation] x y
  switch $root {
    core_clk { lappend core_flops [list $inst $x $y] }
    ring_clk { lappend ring_flops [list $inst $x $y] }
    default { error "scan flop [$inst getName] has no clock root on a clock port" }
  }
}

# A strip is walked north along its west half and back south along its east half, so that
# both ends of a chain lie near its scan ports on the south edge.
proc lsg_strip_order { flops } {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr { $half - 1 }]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $north $south]
}

# A chain must not end on a synchronizer's first stage, whose output may be metastable in
# functional capture.
proc lsg_safe_end { order } {
  set last [lindex $order end 0]
  if { [string match *_sync.stage1* [$last getName]] } {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }
  return $order
}

set chains {}
set sorted [lsort -integer -index 1 $core_flops]
set total [llength $sorted]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr { ($total * ($chain + 1)) / $core_chains }]
  lappend chains [lsg_safe_end [lsg_strip_order [lrange $sorted $start [expr { $end - 1 }]]]]
  set start $end
}
lappend chains [lsg_safe_end [lsg_strip_order $ring_flops]]

# net on an instance pin, made if the pin is open
proc lsg_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# net on a port, made if the port is open; a port tied to a constant is moved off the tie
proc lsg_port_net { name } {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  set net [$term getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $term connect $net
  }
  return $net
}

# a net without loads goes, with the tie or buffer that drives it and so on upwards
proc lsg_remove_unloaded { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
      set driver [$iterm getInst]
    }
    set above "NULL"
    if { $driver ne "" } {
      if { ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]] } {
        return
      }
      set input [$driver findITerm A]
      if { $input ne "NULL" } {
        set above [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $above
  }
}

# scan enable after its input buffer
set enable [[$block findBTerm scan_en] getNet]
set enable_loads {}
foreach iterm [$enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend enable_loads $iterm
  }
}
if { [llength $enable_loads] == 1 } {
  set enable [[[[lindex $enable_loads 0] getInst] findITerm Y] getNet]
}
set db [ord::get_db]

set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set previous [lsg_port_net "scan_in\[$chain\]"]
  foreach entry $order {
    set flop [lindex $entry 0]
    set si [$flop findITerm SI]
    if { [$si getNet] ne "NULL" } {
      $si disconnect
    }
    $si connect $previous
    set previous [lsg_pin_net $flop QN]
  }

  # scan_out leaves its tie, and the output buffer that synthesis put after it, for the last stage
  set term [$block findBTerm "scan_out\[$chain\]"]
  set tied [$term getNet]
  if { $tied ne "NULL" } {
    $term disconnect
    lsg_remove_unloaded $tied
  }
  # Each scan_out is the last stage gated by scan_en, so that the port is 0 in functional mode.
  # Several chains end on registers without a reset, which would leave scan_out unknown after
  # a reset.
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  $term connect $gated
  lappend lengths [llength $order]
}
puts "lifou_sg scan chains: [llength $chains], lengths $lengths"
