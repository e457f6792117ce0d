# Shared by both sessions of the hold stage: the database and the flow's constraints loaded, and
# the cells counted as the session found them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$lsg_hold_start
source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(LSG_SDC_FLOW)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set ::start_cells [dict create]
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] 1
}

proc lsg_report_hold { step } {
  set line "hold stage $step:"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  puts "$line [llength [lsg_new_cells]] cells added"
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
