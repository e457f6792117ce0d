# Setup, hold and transitions of a routed database under B0's constraints, at the one corner that
# CORNERS names. One corner a session, as sign-off times them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LSG_ECO_ODB)
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(LSG_ECO_SDC)
read_spef $::env(LSG_ECO_SPEF)

set corner $::env(CORNERS)
puts [format "eco report %s setup_wns %.1f ps" $corner [expr { [sta::worst_slack_cmd max] * 1e12 }]]
puts [format "eco report %s setup_tns %.1f ps" $corner [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]
puts [format "eco report %s setup_endpoints %d" $corner [sta::endpoint_violation_count max]]
puts [format "eco report %s hold_wns %.1f ps" $corner [expr { [sta::worst_slack_cmd min] * 1e12 }]]
puts [format "eco report %s hold_tns %.1f ps" $corner [expr { [sta::total_negative_slack_cmd min] * 1e12 }]]
puts [format "eco report %s hold_endpoints %d" $corner [sta::endpoint_violation_count min]]

# transitions over the limit, told apart by the limit that applies to the pin (in ps, as the SDC)
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 10000000 -no_line_splits -digits 6
set text [sta::redirect_string_end]
set over [dict create]
foreach line [split $text \n] {
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack] } {
    dict incr over [format %.0f $limit]
  }
}
foreach limit {75 100 150} {
  set count [expr { [dict exists $over $limit] ? [dict get $over $limit] : 0 }]
  puts "eco report $corner slew_over_${limit}ps $count"
}
dict for {limit count} $over {
  if { $limit ni {75 100 150} } { puts "eco report $corner slew_over_${limit}ps $count" }
}
report_check_types -max_slew -violators -max_count 40 -no_line_splits -digits 4
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
