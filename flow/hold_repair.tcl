# Hold repair on the routed database. The global route's hold repair works on estimated wires and
# left r11's fast corner 16.4 ps short at sign-off, so hold is repaired again here on the
# extraction of the detailed routes, and once more on the new global routes of the changed block.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr { $::env(LSG_HOLD_STEP) eq "extracted" ? "5_3_fillcell" : "5_4_hold_extracted" }].odb
source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(LSG_SDC_FLOW)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc lsg_report_hold { step } {
  set line "hold stage $step:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts "$line [llength [lsg_new_cells]] cells added"
}

set block [ord::get_db_block]
set ::start_cells [dict create]
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] 1
}

proc lsg_new_cells { } {
  upvar #0 start_cells start_cells
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![dict exists $start_cells [$inst getName]] } {
      lappend cells $inst
    }
  }
  return $cells
}

# New cells are legalized around the routed ones, which keep their places.
proc lsg_place_new { known } {
  set block [ord::get_db_block]
  set status [dict create]
  set free 0
  foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [dict exists $known [$inst getName]] } {
      $inst setPlacementStatus LOCKED
    } else {
      $inst setPlacementStatus PLACED
      incr free
    }
  }
  puts "hold stage: placing $free new cells"
  detailed_placement
  foreach inst [$block getInsts] {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# The two repairs run in sessions of their own, since the estimator is not to be mixed with the
# extracted parasitics that the first one reads.
if { $::env(LSG_HOLD_STEP) eq "extracted" } {

  # extraction of the detailed routes
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
  file delete $::env(DESIGN_NAME).totCap
  read_spef -corner slow $::env(RESULTS_DIR)/5_3_fillcell.spef
  read_spef -corner fast $::env(RESULTS_DIR)/5_3_fillcell.spef
  lsg_report_hold extracted

  remove_fillers
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  lsg_report_hold "repaired on the extraction"

  lsg_place_new $::start_cells
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_4_hold_extracted.odb
  exit
}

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

# The new routes read the worst setup path about 55 ps worse than the extraction of the first
# route, so the worst path is repaired again as after the flow's global route, and then hold.
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations 400 -verbose
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_setup.rpt
estimate_parasitics -global_routing
lsg_report_hold "setup repaired on the global routes"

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
