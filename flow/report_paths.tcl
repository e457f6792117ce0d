# Worst setup and hold path of each corner, with parasitics from the routed database's SPEF
# where it exists and from the global route otherwise.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LSG_REPORT_ODB) $::env(LSG_REPORT_SDC)
set spef [file rootname $::env(RESULTS_DIR)/$::env(LSG_REPORT_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
  puts "parasitics from $spef"
} else {
  estimate_parasitics -global_routing
  puts "parasitics from the global route"
}

foreach corner {slow fast} {
  foreach delay {max min} {
    puts "worst [expr { $delay eq {max} ? {setup} : {hold} }] path at the $corner corner"
    report_checks -path_delay $delay -corner $corner -format full_clock_expanded -digits 1
  }
}
