# Clock gates are released from the clock cells' lock while hold is repaired. With a gate locked,
# the hold repair stops with RSZ-3009 (insertBufferBeforeLoads: no loads specified) once it tries
# to delay a path into a gate's enable, since every load that it picked is untouchable. Locking
# the enable nets and their drivers only moved the stop to the next driver upstream. The hold
# repair inserts buffers and leaves the gates' masters and clock pins as they are.
proc lsg_clock_gates { clock_cells } {
  set gates {}
  foreach cell $clock_cells {
    if { [string match ICG* [get_property $cell ref_name]] } {
      lappend gates $cell
    }
  }
  puts "clock gates released for hold repair: [llength $gates]"
  return $gates
}

proc lsg_repair_hold { clock_gates margin } {
  unset_dont_touch $clock_gates
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_touch $clock_gates
}
