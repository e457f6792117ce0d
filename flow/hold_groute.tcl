# Global route of the block after the hold repair on the extraction, with the repairs that follow
# the flow's own global route: slew, the worst setup path, then hold.
set lsg_hold_start 5_4_hold_extracted.odb
source [file join [file dirname [info script]] hold_common.tcl]

# The global router skips a net that still has wires, so every wire goes, and the block is routed
# again from its new global routes.
set stripped 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
  $net clearGuides
}
puts "hold stage: wires removed from $stripped nets"

source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
estimate_parasitics -global_routing
lsg_report_hold "global route"

# The old repeaters were placed for the first route's wires, and the new routes left 93 pins over
# the slew limit at sign-off (run r12), the worst at 409 ps.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_slew.rpt
estimate_parasitics -global_routing
lsg_report_hold "slew repaired on the global routes"

# The new routes read the worst setup path about 55 ps worse than the extraction of the first
# route, so the worst path is repaired again as after the flow's global route, and then hold.
# The last-gasp phase aborted this OpenROAD in its journal (commitEco, signal 6) on RTL change 5's
# block, so it is skipped here.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 400 -skip_last_gasp -verbose
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_setup.rpt
estimate_parasitics -global_routing
lsg_report_hold "setup repaired on the global routes"

# The setup repair sizes up the loads of the slew repair's buffers (BUFx3 to BUFx6f behind
# load_slew23417 in run r14, whose five pins then read 172 ps at sign-off), so slew is repaired
# once more.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_slew_setup.rpt
estimate_parasitics -global_routing
lsg_report_hold "slew repaired after the setup repair"

global_route -start_incremental
set known [dict create]
foreach inst [$block getInsts] {
  dict set known [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
lsg_place_new $known
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_incremental.rpt
check_placement -verbose
estimate_parasitics -global_routing
lsg_report_hold "hold repaired on the global routes"

orfs_write_db $::env(RESULTS_DIR)/5_4_hold.odb
