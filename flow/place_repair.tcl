# The late reset register takes its input from the reset pin on the west edge, and global
# placement leaves it there, about 190 um from the window and policy logic that it resets. Its
# output then has a buffer chain that setup repair cannot shorten, and repair stalls on it. It is
# moved to the mean of its loads with its buffers removed, and buffered again from there, since
# its input from the pin has most of a cycle to spare.
proc lsg_late_reset_home { } {
  set block [ord::get_db_block]
  set flop [$block findInst {core_reset_late_n$_DFF_P_}]
  if { $flop == "NULL" } {
    error "lifou_sg: late reset register not found"
  }

  # buffers and loads of its output
  set buffers {}
  set loads {}
  set frontier [list [[$flop findITerm QN] getNet]]
  while { [llength $frontier] } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match BUFx* [[$inst getMaster] getName]] } {
        lappend buffers [$inst getName]
        lappend frontier [[$inst findITerm Y] getNet]
      } else {
        lappend loads $inst
      }
    }
  }
  if { [llength $loads] == 0 } {
    error "lifou_sg: late reset register drives no load"
  }

  # mean of the loads
  set x 0
  set y 0
  foreach inst $loads {
    set location [$inst getLocation]
    set x [expr { $x + [lindex $location 0] }]
    set y [expr { $y + [lindex $location 1] }]
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]

  set old [$flop getLocation]
  if { [llength $buffers] } {
    remove_buffers {*}[lmap name $buffers { get_cells $name }]
  }
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  puts [format "lifou_sg late reset register moved from (%.1f, %.1f) to the mean of its %d loads (%.1f, %.1f), %d buffers removed" \
    [expr { [lindex $old 0] / 1000.0 }] [expr { [lindex $old 1] / 1000.0 }] [llength $loads] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] [llength $buffers]]
}

lsg_late_reset_home
estimate_parasitics -placement
log_cmd repair_design

# setup repair on the placed netlist, both corners at once, before legalisation
lsg_keep_flop_sizes
estimate_parasitics -placement
log_cmd repair_timing -setup -setup_margin $::env(LSG_PLACE_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
report_tns
report_wns
