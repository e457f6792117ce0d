# Nets whose every load is a clock cell, and their drivers, are kept untouched with the clock cells.
# The hold repair stops with RSZ-3009 (insertBufferBeforeLoads: no loads specified) when it picks
# such a net, for example a clock gate's enable, since it may not buffer ahead of an untouchable
# load, and a lock on the net alone did not stop it. Their hold is repaired upstream or not at all.
proc lsg_lock_gate_nets { clock_cells } {
  set clock_names [dict create]
  foreach cell $clock_cells {
    dict set clock_names [get_full_name $cell] 1
  }
  set nets {}
  set drivers {}
  foreach cell $clock_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { $net eq "" } {
        continue
      }
      set free 0
      set net_drivers {}
      foreach other [get_pins -quiet -of_objects $net] {
        set owner [get_full_name [get_cells -of_objects $other]]
        if { [sta::pin_direction $other] eq "input" } {
          if { ![dict exists $clock_names $owner] } {
            incr free
          }
        } elseif { ![dict exists $clock_names $owner] } {
          lappend net_drivers [get_cells -of_objects $other]
        }
      }
      if { $free == 0 } {
        lappend nets $net
        set drivers [concat $drivers $net_drivers]
      }
    }
  }
  set nets [lsort -unique $nets]
  set drivers [lsort -unique $drivers]
  if { [llength $nets] > 0 } {
    set_dont_touch $nets
  }
  if { [llength $drivers] > 0 } {
    set_dont_touch $drivers
  }
  puts "nets with only clock cells as loads, locked with their drivers: [llength $nets] nets,\
    [llength $drivers] drivers"
  return [concat $nets $drivers]
}

proc lsg_unlock_gate_nets { locked } {
  if { [llength $locked] > 0 } {
    unset_dont_touch $locked
  }
}
