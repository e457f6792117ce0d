# core_clk registers and their mean, macros aside
set core_clock_pins [dict create]
set arrivals {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if { [string match *u_macro* [get_full_name $pin]] } {
    continue
  }
  dict set core_clock_pins [sta::sta_to_db_pin $pin] 1
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" && $arrival ne "INF" } {
    lappend arrivals [expr { $arrival * 1.0 }]
  }
}
set mean [lsg_mean $arrivals]

# port registers as the functional mode sees them, with scan_en held at 0
set_case_analysis 0 [get_ports scan_en]
set port_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni {core_clk ring_clk scan_en} } {
    lappend port_inputs $port
  }
}
set port_pins [dict create]
foreach delay {max min} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -from $port_inputs -group_path_count 100000 \
      -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 100000 \
      -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint]
  }
  foreach end $ends {
    set iterm [sta::sta_to_db_pin $end]
    if { $iterm eq "" || $iterm eq "NULL" || ![lsg_is_register [$iterm getInst]] } {
      continue
    }
    set clock_pin [[$iterm getInst] findITerm CLK]
    if { $clock_pin ne "NULL" && [dict exists $core_clock_pins $clock_pin] } {
      dict set port_pins $clock_pin 1
    }
  }
}
set port_pins [dict keys $port_pins]
unset_case_analysis [get_ports scan_en]

proc lsg_report_port_arrivals { pins mean } {
  set arrivals {}
  foreach pin $pins {
    set arrivals [concat $arrivals [lsg_arrival $pin]]
  }
  set arrivals [lsort -real $arrivals]
  set low [lindex $arrivals 0]
  set high [lindex $arrivals end]
  puts [format "lifou_sg core_clk port registers: %d, %.1f to %.1f ps against the mean of %.1f ps (%+.1f and %+.1f ps)" \
    [llength $arrivals] $low $high $mean [expr { $low - $mean }] [expr { $high - $mean }]]
}
lsg_report_port_arrivals $port_pins $mean

# leaves of the ungated tree whose own registers lie within 8 ps of the mean
set fitting {}
foreach net [lsg_core_clock_nets] {
  set driver [lsg_driver $net]
  if { $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![lsg_ungated $net] } {
    continue
  }
  set branch {}
  foreach pin [$net getITerms] {
    if { ![$pin isOutputSignal] && [lsg_is_register [$pin getInst]] } {
      set branch [concat $branch [lsg_arrival $pin]]
    }
  }
  if { [llength $branch] && abs([lsg_mean $branch] - $mean) <= 8 } {
    lassign [lsg_centre [list [$driver findITerm Y]]] x y
    lappend fitting [list $net $x $y]
  }
}

# Sign-off holds port registers to 44.5 ps from the mean, and the route moves branches by up to
# 25 ps against this estimate. A port register over 20 ps from the mean moves to the nearest
# fitting leaf within 15 um, and each leaf takes at most four, so that its own arrival hardly
# moves. Registers behind a clock gate stay on their gate.
set added [dict create]
set over 0
set gated 0
set rehomed 0
foreach pin $port_pins {
  set arrival [lsg_arrival $pin]
  if { $arrival eq "" || abs($arrival - $mean) <= 20 } {
    continue
  }
  incr over
  set net [$pin getNet]
  if { ![lsg_ungated $net] } {
    incr gated
    continue
  }
  lassign [lsg_centre [list $pin]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $fitting {
    lassign $leaf other x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $other eq $net || $distance > [lsg_dbu 15.0] } {
      continue
    }
    if { [dict exists $added $other] && [dict get $added $other] >= 4 } {
      continue
    }
    if { $best eq "" || $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    continue
  }
  $pin disconnect
  $pin connect $best
  dict incr added $best
  incr rehomed
  puts [format "lifou_sg port register %s at %.1f ps moved from %s to %s, %.1f um away" \
    [[$pin getInst] getName] $arrival [$net getName] [$best getName] [lsg_um $best_distance]]
}
estimate_parasitics -placement
puts "lifou_sg port registers over 20 ps from the mean: $over, $rehomed moved to a leaf nearer it, $gated behind clock gates"
lsg_report_port_arrivals $port_pins $mean
