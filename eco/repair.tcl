# B0 repair on A0's routed database: clock buffers resized in place, then hold, then data slew on
# the nets over their limit, and a bounded setup repair. Start cells keep their places, only new
# cells are legalized, and only nets whose pins changed lose their wires. Routing is the next step.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LSG_ECO_START)
source $::env(FLOW_DIR)/setup.tcl

# The flow's constraints leave scan_en free, so that hold repair also covers the shift paths.
set ::clock_tree_built 1
set ::env(LSG_SDC_FUNC) $::env(LSG_ECO_SDC)
read_sdc $::env(LSG_SDC_FLOW)

# The clock and hold steps time every net on A0's extraction, and nets that they change without
# wire. A placement estimate cannot be mixed in, because the estimator stops with EST-0104 once
# read_spef has replaced its parasitics.
read_spef -corner slow $::env(LSG_ECO_SPEF_SLOW)
read_spef -corner fast $::env(LSG_ECO_SPEF_FAST)

# A0's guides go, since they no longer match a net once the repair has changed it. The route
# step routes again globally.
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net clearGuides
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_terms [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_terms [$net getName] [lsort $terms]
}

# A net that a step has changed loses its wires at once, so that no later step reads wires that
# no longer reach its pins.
proc lsg_drop_changed_wires { start_terms } {
  set dropped 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if { ![dict exists $start_terms [$net getName]] || [dict get $start_terms [$net getName]] ne [lsort $terms] } {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

remove_fillers

# the budget counts cells with a signal pin, as the change list does
set logic_start 0
foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr logic_start
      break
    }
  }
}
set budget [expr { int($logic_start * $::env(LSG_ECO_BUDGET_PERCENT) / 100.0) }]

# A0's cells and the budget, for the setup step at global route
set out [open $::env(RESULTS_DIR)/eco_1_start.tsv w]
puts $out "budget\t$budget"
dict for {name cell} $start_cells {
  puts $out "$name\t[lindex $cell 0]\t[lindex $cell 1]"
}
close $out

proc lsg_changes { start_cells } {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_cells $name] } {
      incr added
    } elseif { [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName] } {
      incr resized
    }
  }
  return [list $added $resized]
}

proc lsg_report_step { step start_cells budget } {
  lassign [lsg_changes $start_cells] added resized
  puts [format "eco step %s: added %d, resized %d, %d of a budget of %d; setup %.1f ps, hold %.1f ps" \
    $step $added $resized [expr { $added + $resized }] $budget \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
}

lsg_report_step start $start_cells $budget

# clock buffers and inverters

# The timer here ignores set_max_transition -clock_path, so clock pins are held to their limit by
# resizing their drivers one drive step at a time until the pins meet it or no larger size is left.
set clock_slew_limit [expr { $::env(LSG_ECO_CLOCK_SLEW) - $::env(LSG_ECO_SLEW_MARGIN) }]
set sizes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if { [regexp {^(BUF|INV|CKINVDC)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([A-Z]+)$} $name -> kind whole fraction - vt] } {
      set drive [expr { $whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]") }]
      set family [expr { $kind eq "BUF" ? "BUF" : "INV" }]_$vt
      dict lappend sizes $family [list $drive $name]
    }
  }
}
dict for {family list} $sizes {
  dict set sizes $family [lsort -real -index 0 $list]
}

proc lsg_larger_size { sizes master } {
  if { ![regexp {^(BUF|INV|CKINVDC)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_([A-Z]+)$} $master -> kind whole fraction vt] } {
    return ""
  }
  set drive [expr { $whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]") }]
  set family [expr { $kind eq "BUF" ? "BUF" : "INV" }]_$vt
  foreach candidate [dict get $sizes $family] {
    lassign $candidate other name
    if { $other > $drive } {
      return $name
    }
  }
  return ""
}

# clock input pins over the limit, by the cell that drives them
proc lsg_clock_pins_over { limit } {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical *] {
    if { [sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin] } {
      continue
    }
    if { [get_property $pin slew_max] <= $limit } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { $driver eq "" } {
      dict lappend drivers "" [get_full_name $pin]
    } else {
      dict lappend drivers [get_cells -of_objects $driver] [get_full_name $pin]
    }
  }
  return $drivers
}

# A clock buffer keeps its location, so a larger size must fit in its row's free sites. Next to a
# macro's channel a row can end within a cell width (r15, stash entry 1's leaf buffer).
source [file join [file dirname [info script]] fit_in_place.tcl]
set start_masters [dict map {name cell} $start_cells { lindex $cell 0 }]
set start_places [dict map {name cell} $start_cells { lindex $cell 1 }]
set row_spans [lsg_row_spans]
set start_rows [lsg_start_rows $start_masters]

set clock_resized [dict create]
for { set round 1 } { $round <= $::env(LSG_ECO_CLOCK_ROUNDS) } { incr round } {
  set drivers [lsg_clock_pins_over $clock_slew_limit]
  set changed 0
  dict for {cell pins} $drivers {
    if { $cell eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set larger [lsg_larger_size $sizes [[$inst getMaster] getName]]
    if { $larger eq "" } {
      continue
    }
    if { ![lsg_fits_in_place $inst [[ord::get_db] findMaster $larger] $row_spans $start_rows] } {
      puts "clock driver [$inst getName] kept: $larger does not fit in place"
      continue
    }
    if { ![dict exists $clock_resized [$inst getName]] } {
      dict set clock_resized [$inst getName] [[$inst getMaster] getName]
    }
    lsg_resize_in_place $inst [[ord::get_db] findMaster $larger]
    incr changed
  }
  puts "clock round $round: [dict size $drivers] drivers of pins over [format %.0f $clock_slew_limit] ps, $changed resized"
  if { $changed == 0 } {
    break
  }
}

# A driver that is still over the limit at its largest size goes back to its own size, because
# the larger cell only loads the stage above it.
set drivers [lsg_clock_pins_over $clock_slew_limit]
dict for {cell pins} $drivers {
  if { $cell eq "" } {
    puts "clock slew not repaired: a port drives [lindex $pins 0]"
    continue
  }
  set name [[sta::sta_to_db_inst $cell] getName]
  puts "clock slew not repaired: $name drives [llength $pins] pins over the limit, [lindex $pins 0] first"
  if { [dict exists $clock_resized $name] } {
    lsg_resize_in_place [sta::sta_to_db_inst $cell] [[ord::get_db] findMaster [dict get $clock_resized $name]]
    dict unset clock_resized $name
  }
}
puts "clock drivers resized: [dict size $clock_resized]"
lsg_report_step clock $start_cells $budget

# clock insertion, skew and port registers

# The late end of core_clk sits on long clock nets whose far loads stay over the slew limit at
# every size, so the slew step above puts their drivers back. A size between the two can still
# cut the stage delay. Such drivers above late registers step up one size at a time while the
# latest register below them gets earlier. The branch that holds the earliest registers goes to
# a slower threshold voltage instead. Figures are late arrivals at the slow corner on A0's
# extraction, and port registers are judged against the mean of every core_clk register.
proc lsg_register_clock_pins { } {
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if { ![string match *u_macro* [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}

proc lsg_late_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [expr { [get_property $pin arrival_max_rise] * 1.0 }]
  }
  return $arrivals
}

proc lsg_clock_input { cell } {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [sta::is_clock $pin] } {
      return $pin
    }
  }
  return ""
}

proc lsg_clock_driver { pin } {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { $driver eq "" } {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# clock cells from a register's clock pin up to the root, nearest first
proc lsg_clock_ancestors { pin } {
  set cells {}
  while { [set cell [lsg_clock_driver $pin]] ne "" } {
    lappend cells $cell
    set pin [lsg_clock_input $cell]
    if { $pin eq "" } {
      break
    }
  }
  return $cells
}

proc lsg_registers_below { cell } {
  set found {}
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if { $net eq "" || $net eq "NULL" } {
    return {}
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set load [get_cells -of_objects $pin]
    set name [get_property $load ref_name]
    if { [regexp {^(SDF|DFF)} $name] } {
      if { ![string match *u_macro* [get_full_name $pin]] } {
        lappend found $pin
      }
    } elseif { [regexp {^(BUF|ICG|INV|CKINVDC)} $name] } {
      set found [concat $found [lsg_registers_below $load]]
    }
  }
  return $found
}

# port registers as the functional mode sees them, with scan_en held at 0
proc lsg_port_register_pins { register_pins } {
  set core [dict create]
  foreach pin $register_pins {
    dict set core [get_full_name $pin] $pin
  }
  set_case_analysis 0 [get_ports scan_en]
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {core_clk ring_clk scan_en} } {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach delay {max min} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 100000 \
        -endpoint_path_count 10000 -unique_paths_to_endpoint] {
      lappend ends [get_property $path startpoint]
    }
    foreach end $ends {
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
      if { $clock_pin ne "" && [dict exists $core [get_full_name $clock_pin]] } {
        dict set found [get_full_name $clock_pin] [dict get $core [get_full_name $clock_pin]]
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  return [dict values $found]
}

# insertion, skew, port registers furthest before and after the mean, and those outside the limit
proc lsg_clock_figures { register_pins port_pins port_limit } {
  set arrivals [lsg_late_arrivals $register_pins]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set early 0.0
  set late 0.0
  set outside 0
  foreach arrival [lsg_late_arrivals $port_pins] {
    set offset [expr { $arrival - $mean }]
    set early [expr { min($early, $offset) }]
    set late [expr { max($late, $offset) }]
    if { abs($offset) > $port_limit } {
      incr outside
    }
  }
  set high [tcl::mathfunc::max {*}$arrivals]
  set low [tcl::mathfunc::min {*}$arrivals]
  return [list $high [expr { $high - $low }] $early $late $outside $mean]
}

proc lsg_vt_variant { master vt } {
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" other
  if { [[ord::get_db] findMaster $other] eq "NULL" } {
    return ""
  }
  return $other
}

proc lsg_clock_resize { cell master } {
  lsg_resize_in_place [sta::sta_to_db_inst $cell] [[ord::get_db] findMaster $master]
}

set clock_margin $::env(LSG_ECO_CLOCK_MARGIN)
set clock_gain $::env(LSG_ECO_CLOCK_GAIN)
set insertion_limit $::env(LSG_ECO_CLOCK_INSERTION)
set port_limit $::env(LSG_ECO_PORT_SKEW)
set register_pins [lsg_register_clock_pins]
set port_pins [lsg_port_register_pins $register_pins]
set tree_before [lsg_clock_figures $register_pins $port_pins $port_limit]
set slew_before 0
dict for {cell pins} [lsg_clock_pins_over $clock_slew_limit] {
  incr slew_before [llength $pins]
}
set tree_resized [dict create]

# late branches: registers past the insertion aim and port registers past the skew aim
lassign $tree_before - - - - - mean
set late_pins {}
foreach pin $register_pins arrival [lsg_late_arrivals $register_pins] {
  if { $arrival > $insertion_limit - $clock_margin } {
    lappend late_pins $pin
  }
}
foreach pin $port_pins arrival [lsg_late_arrivals $port_pins] {
  if { $arrival - $mean > $port_limit - $clock_margin } {
    lappend late_pins $pin
  }
}
set slow_drivers [lsg_clock_pins_over $clock_slew_limit]
set candidates [dict create]
foreach pin $late_pins {
  foreach cell [lsg_clock_ancestors $pin] {
    if { [dict exists $slow_drivers $cell] && [regexp {^BUF} [get_property $cell ref_name]] } {
      dict set candidates [get_full_name $cell] $cell
    }
  }
}
dict for {name cell} $candidates {
  set inst [sta::sta_to_db_inst $cell]
  set below [lsg_registers_below $cell]
  set best [tcl::mathfunc::max {*}[lsg_late_arrivals $below]]
  lassign [lsg_clock_figures $register_pins $port_pins $port_limit] insertion - - late_port
  set start [get_property $cell ref_name]
  set current $start
  set tried {}
  set faster [lsg_vt_variant $current SL]
  if { $faster ne "" && $faster ne $current } {
    lappend tried $faster
  }
  while { [llength $tried] || [set larger [lsg_larger_size $sizes $current]] ne "" } {
    if { [llength $tried] } {
      set next [lindex $tried 0]
      set tried {}
    } else {
      set next $larger
    }
    if { ![lsg_fits_in_place $inst [[ord::get_db] findMaster $next] $row_spans $start_rows] } {
      break
    }
    lsg_clock_resize $cell $next
    set latest [tcl::mathfunc::max {*}[lsg_late_arrivals $below]]
    lassign [lsg_clock_figures $register_pins $port_pins $port_limit] insertion_now - - late_port_now
    if { $latest > $best - $clock_gain || $insertion_now > $insertion + 0.1 || $late_port_now > $late_port + 0.1 } {
      lsg_clock_resize $cell $current
      break
    }
    set current $next
    set best $latest
    set insertion $insertion_now
    set late_port $late_port_now
  }
  if { $current ne $start } {
    dict set tree_resized [$inst getName] $start
    if { ![dict exists $clock_resized [$inst getName]] } {
      dict set clock_resized [$inst getName] $start
    }
  }
  puts [format "clock late branch %s: %s to %s, latest register below %.1f ps" [$inst getName] $start $current $best]
}

# Port registers still late get their own branch sped up, from the buffer nearest the register
# up to its clock gate, one size each. Above the gate a buffer serves whole tiles, and the step
# above has already sized those.
proc lsg_offset { pin register_pins } {
  set arrivals [lsg_late_arrivals $register_pins]
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [expr { [lindex [lsg_late_arrivals [list $pin]] 0] - $mean }]
}

proc lsg_pins_over_count { limit } {
  set count 0
  dict for {cell pins} [lsg_clock_pins_over $limit] {
    incr count [llength $pins]
  }
  return $count
}

lassign [lsg_clock_figures $register_pins $port_pins $port_limit] - - - - - mean
set late_ports {}
foreach pin $port_pins arrival [lsg_late_arrivals $port_pins] {
  if { $arrival - $mean > $port_limit - $clock_margin } {
    lappend late_ports [list [expr { $arrival - $mean }] $pin]
  }
}
foreach entry [lsort -real -decreasing -index 0 $late_ports] {
  set pin [lindex $entry 1]
  foreach cell [lsg_clock_ancestors $pin] {
    set offset [lsg_offset $pin $register_pins]
    if { $offset <= $port_limit - $clock_margin || ![regexp {^BUF} [get_property $cell ref_name]] } {
      break
    }
    set inst [sta::sta_to_db_inst $cell]
    set start [get_property $cell ref_name]
    set larger [lsg_larger_size $sizes $start]
    if { $larger eq "" || ![lsg_fits_in_place $inst [[ord::get_db] findMaster $larger] $row_spans $start_rows] } {
      continue
    }
    lassign [lsg_clock_figures $register_pins $port_pins $port_limit] insertion
    set slow_pins [lsg_pins_over_count $clock_slew_limit]
    lsg_clock_resize $cell $larger
    set offset_now [lsg_offset $pin $register_pins]
    lassign [lsg_clock_figures $register_pins $port_pins $port_limit] insertion_now
    if { $offset_now > $offset - $clock_gain || $insertion_now > $insertion + 0.1 ||
         [lsg_pins_over_count $clock_slew_limit] > $slow_pins } {
      lsg_clock_resize $cell $start
      continue
    }
    if { ![dict exists $tree_resized [$inst getName]] } {
      dict set tree_resized [$inst getName] $start
    }
    if { ![dict exists $clock_resized [$inst getName]] } {
      dict set clock_resized [$inst getName] $start
    }
    puts [format "clock port register %s: %s to %s, %+.1f to %+.1f ps from the mean" \
      [get_full_name $pin] $start $larger $offset $offset_now]
  }
}

# early branch: the highest buffer whose registers all arrive before the mean
for { set round 1 } { $round <= $::env(LSG_ECO_CLOCK_EARLY_ROUNDS) } { incr round } {
  lassign [lsg_clock_figures $register_pins $port_pins $port_limit] insertion skew early_port - - mean
  set earliest ""
  foreach pin $register_pins arrival [lsg_late_arrivals $register_pins] {
    if { $earliest eq "" || $arrival < $earliest_arrival } {
      set earliest $pin
      set earliest_arrival $arrival
    }
  }
  set branch ""
  foreach cell [lsg_clock_ancestors $earliest] {
    if { ![regexp {^BUF} [get_property $cell ref_name]] } {
      continue
    }
    if { [tcl::mathfunc::max {*}[lsg_late_arrivals [lsg_registers_below $cell]]] >= $mean } {
      break
    }
    set branch $cell
  }
  if { $branch eq "" } {
    break
  }
  set inst [sta::sta_to_db_inst $branch]
  set start [get_property $branch ref_name]
  set slower [lsg_vt_variant $start [dict get {SL L L R R ""} [regsub {.*_ASAP7_75t_} $start ""]]]
  if { $slower eq "" } {
    break
  }
  lsg_clock_resize $branch $slower
  lassign [lsg_clock_figures $register_pins $port_pins $port_limit] - skew_now early_port_now
  if { $skew_now > $skew - $clock_gain || $early_port_now < $early_port - 0.1 } {
    lsg_clock_resize $branch $start
    break
  }
  if { ![dict exists $tree_resized [$inst getName]] } {
    dict set tree_resized [$inst getName] $start
  }
  if { ![dict exists $clock_resized [$inst getName]] } {
    dict set clock_resized [$inst getName] $start
  }
  puts [format "clock early branch %s: %s to %s, skew %.1f to %.1f ps" [$inst getName] $start $slower $skew $skew_now]
}

# one line for each class
lassign $tree_before insertion skew early_port late_port outside
lassign [lsg_clock_figures $register_pins $port_pins $port_limit] insertion_now skew_now early_port_now late_port_now outside_now
puts [format "clock class insertion: %.1f to %.1f ps (limit %.0f ps)" $insertion $insertion_now $insertion_limit]
puts [format "clock class skew: %.1f to %.1f ps" $skew $skew_now]
puts [format "clock class port registers: %d, %+.1f and %+.1f ps to %+.1f and %+.1f ps from the mean, %d to %d outside %.1f ps" \
  [llength $port_pins] $early_port $late_port $early_port_now $late_port_now $outside $outside_now $port_limit]
puts [format "clock class slew: %d to %d clock pins over %.0f ps" $slew_before \
  [lsg_pins_over_count $clock_slew_limit] $clock_slew_limit]
puts "clock tree buffers resized for insertion and skew: [dict size $tree_resized]"
lsg_report_step tree $start_cells $budget

# hold, data slew and setup

# Clock gates and tree cells are kept from the repairs, which would otherwise swap their threshold
# voltage or move them, and so change the frozen clock tree.
set clock_cells {}
foreach pin [get_pins -hierarchical *] {
  if { [sta::pin_direction $pin] eq "output" && [sta::is_clock $pin] } {
    lappend clock_cells [get_cells -of_objects $pin]
  }
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch $clock_cells
source [file join [file dirname [info script]] gate_nets.tcl]
set clock_gates [lsg_clock_gates $clock_cells]

lsg_repair_hold $clock_gates $::env(LSG_ECO_HOLD_MARGIN)
lsg_fit_in_place hold $start_masters $start_places
lsg_report_step hold $start_cells $budget
puts "changed nets without wires: [lsg_drop_changed_wires $start_terms]"

# Only nets with a pin over its limit are offered to repair_design. Every other net is kept as
# it is, so that the margin does not pull in nets that already meet the limit.
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 6
set text [sta::redirect_string_end]
set slew_nets [dict create]
set slew_ports {}
foreach line [split $text \n] {
  if { ![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name] } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set net ""
  if { $pin ne "" && $pin ne "NULL" } {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { $net eq "" || $net eq "NULL" } {
    # an output port is reported by its name and reached through its terminal's net
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
      set net [sta::find_net [[$bterm getNet] getName]]
      lappend slew_ports $bterm
    }
  }
  if { $net ne "" && $net ne "NULL" } {
    dict set slew_nets [get_full_name $net] 1
  } else {
    puts "data slew: no net found for $name"
  }
}
# Clock nets are kept too. The clock cells themselves are released meanwhile, because the
# repair cannot buffer a net whose loads include a kept cell, such as a clock gate's enable
# (RSZ-3006), and it only resizes drivers, which the clock cells are not on these nets.
set clock_nets [dict create]
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" && $net ne "NULL" } {
      dict set clock_nets [get_full_name $net] 1
    }
  }
}
set kept_nets {}
foreach net [get_nets -hierarchical *] {
  if { $net eq "NULL" } {
    continue
  }
  set name [get_full_name $net]
  if { [dict exists $clock_nets $name] } {
    dict unset slew_nets $name
  }
  if { ![dict exists $slew_nets $name] } {
    lappend kept_nets $net
  }
}
puts "data slew: [dict size $slew_nets] nets over their limit offered to repair"

# On extracted parasitics the repair fails to build some of A0's nets into buffer trees (RSZ-0074,
# a route found to 1 of 10 pins), so from here every net is timed on placement estimates.
estimate_parasitics -placement
puts "setup on placement estimates before the slew repair: [format %.1f [expr { [sta::worst_slack_cmd max] * 1e12 }]] ps"
unset_dont_touch $clock_cells
set_dont_touch $kept_nets
repair_design -slew_margin $::env(LSG_ECO_SLEW_MARGIN_PCT) -verbose

# output ports over the limit

# The repair takes no slew limit from a port, only its load, so it never splits a long wire that
# ends on an output port and leaves these nets as they were. Each such port gets a buffer at its
# pin instead, and a second repair buffers the wire that now ends on that buffer's input.
set core [$block getCoreArea]
set port_wires [dict create]
foreach bterm $slew_ports {
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  insert_buffer -net [sta::find_net [[$bterm getNet] getName]] \
    -buffer_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_R] 0] -location [list [lsg_um $x] [lsg_um $y]] \
    -buffer_name port_buffer -net_name port_wire
  set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  dict set port_wires [[[$buffer findITerm A] getNet] getName] [$bterm getName]
}
puts "data slew: [dict size $port_wires] output ports buffered at their pins"
if { [dict size $port_wires] > 0 } {
  set held {}
  foreach net [get_nets -hierarchical *] {
    if { ![dict exists $port_wires [get_full_name $net]] } {
      lappend held $net
    }
  }
  set_dont_touch $held
  repair_design -slew_margin $::env(LSG_ECO_SLEW_MARGIN_PCT) -verbose
  unset_dont_touch $held
}
unset_dont_touch $kept_nets
set_dont_touch $clock_cells
lsg_fit_in_place slew $start_masters $start_places
lsg_report_step slew $start_cells $budget
puts "changed nets without wires: [lsg_drop_changed_wires $start_terms]"

# Setup repair sizes cells and buffers nets within the part of the budget that is left after a
# reserve for the final hold pass. An iteration can add more than one cell, so it gets half of
# what is left. Cloning and pin swaps stay out, because they change the frozen logic.
lassign [lsg_changes $start_cells] added resized
set left [expr { $budget - $added - $resized - $::env(LSG_ECO_HOLD_RESERVE) }]
set iterations [expr { min($::env(LSG_ECO_SETUP_ITERATIONS), max(0, $left / 2)) }]
if { $iterations > 0 } {
  repair_timing -setup -setup_margin $::env(LSG_ECO_SETUP_MARGIN) -repair_tns $::env(LSG_ECO_TNS_PERCENT) \
    -max_iterations $iterations -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
}
lsg_fit_in_place setup $start_masters $start_places
lsg_report_step setup $start_cells $budget
puts "changed nets without wires: [lsg_drop_changed_wires $start_terms]"

lsg_repair_hold $clock_gates $::env(LSG_ECO_HOLD_MARGIN)
lsg_fit_in_place final $start_masters $start_places
unset_dont_touch $clock_cells
lsg_report_step final $start_cells $budget

# placement of the new cells

# Every start cell is locked, so that only hold buffers and repeaters are legalized.
set status [dict create]
set free 0
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [dict exists $start_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  } else {
    $inst setPlacementStatus PLACED
    incr free
  }
}
puts "placing $free new cells"
detailed_placement
foreach inst [$block getInsts] {
  if { [dict exists $status [$inst getName]] } {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  } else {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# wires of the touched nets

# A net keeps its wires when its pins are where they were: the same instance pins, on cells that
# did not move and whose new master has the same pin and blockage shapes (a threshold-voltage
# swap). Every other net loses all its wires and is routed again.
proc lsg_layout_of { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    lappend shapes [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

set layouts [dict create]
set touched [dict create]
set kept_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if { [dict exists $start_cells $name] } {
    lassign [dict get $start_cells $name] master_before place_before
    if { $place_before eq [$inst getLocation] } {
      if { $master_before eq [$master getName] } {
        continue
      }
      foreach master_name [list $master_before [$master getName]] {
        if { ![dict exists $layouts $master_name] } {
          dict set layouts $master_name [lsg_layout_of [[ord::get_db] findMaster $master_name]]
        }
      }
      if { [dict get $layouts $master_before] eq [dict get $layouts [$master getName]] } {
        incr kept_swaps
        continue
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if { ![dict exists $start_terms [$net getName]] || [dict get $start_terms [$net getName]] ne [lsort $terms] } {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cells changed in place with their pins as they were: $kept_swaps"
puts "nets to route again: [dict size $touched]"

write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_1_repair.sdc
orfs_write_db $::env(RESULTS_DIR)/eco_1_repair.odb
