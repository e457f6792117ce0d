# Global route of the repaired database after every wire is removed
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_1_repair.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Every wire goes before the global route, because the global router skips a net that still has
# wires, and such a net would then be timed below without any wire (on r9 the worst path read
# -11 ps in place of about -140 ps). Which nets get A0's wires back is decided after this step
# (eco/touched.py).
set block [ord::get_db_block]
set stripped 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}

# The whole design is routed globally, which takes minutes. An incremental route of the changed
# nets, started on A0's database, disabled a clock net's rule against congestion (GRT-0273),
# which restarts its overflow passes, and had not ended after 80 minutes.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# setup on the global routes

# The repair step times on placement estimates, which read r9's worst path 44 ps worse than A0's
# extraction and on another endpoint. The global routes read r9's two worst endpoints of the
# extraction within 35 ps, and A0's flow repairs setup on them too, so setup is repaired here with
# what is left of the budget, and hold once more after it. Only the new cells are placed.
set setup_iterations $::env(LSG_ECO_GROUTE_SETUP_ITERATIONS)
if { $setup_iterations > 0 } {
  set ::clock_tree_built 1
  set ::env(LSG_SDC_FUNC) $::env(LSG_ECO_SDC)
  read_sdc $::env(LSG_SDC_FLOW)
  estimate_parasitics -global_routing

  set start_cells [dict create]
  set start_places [dict create]
  set in [open $::env(RESULTS_DIR)/eco_1_start.tsv]
  foreach line [split [read $in] \n] {
    lassign [split $line \t] name master place
    if { $name eq "budget" } {
      set budget $master
    } elseif { $name ne "" } {
      dict set start_cells $name $master
      dict set start_places $name $place
    }
  }
  close $in

  proc lsg_groute_step { step start_cells budget } {
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if { ![dict exists $start_cells $name] } {
        incr added
      } elseif { [dict get $start_cells $name] ne [[$inst getMaster] getName] } {
        incr resized
      }
    }
    puts [format "eco step %s: added %d, resized %d, %d of a budget of %d; setup %.1f ps, hold %.1f ps" \
      $step $added $resized [expr { $added + $resized }] $budget \
      [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
    return [expr { $added + $resized }]
  }
  set used [lsg_groute_step "global route" $start_cells $budget]

  set clock_cells {}
  set clock_nets {}
  foreach pin [get_pins -hierarchical *] {
    if { [sta::pin_direction $pin] eq "output" && [sta::is_clock $pin] } {
      lappend clock_cells [get_cells -of_objects $pin]
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" && $net ne "NULL" } {
        lappend clock_nets $net
      }
    }
  }
  set clock_cells [lsort -unique $clock_cells]
  set_dont_touch $clock_cells
  source [file join [file dirname [info script]] gate_nets.tcl]
  set clock_gates [lsg_clock_gates $clock_cells]
  source [file join [file dirname [info script]] fit_in_place.tcl]

  # Slew on the global routes. The repair step offers A0's over-limit nets to repair_design on
  # placement estimates, where most of them read under the limit (86 of 299 nets on r10, see
  # runs/eco-touched.rst), so they kept their slew. Here every net has a global route, and
  # repair_design sees the wires that the detailed router will follow. Clock cells stay untouched.
  # The clock gates are released and the clock nets kept instead, as in the hold repair, since the
  # repair stops with RSZ-3006 when a net that it buffers ends on a kept gate's enable (r15, stash
  # entry 0's enable).
  global_route -start_incremental
  unset_dont_touch $clock_gates
  set_dont_touch $clock_nets
  repair_design -slew_margin $::env(LSG_ECO_GROUTE_SLEW_MARGIN_PCT) -verbose
  unset_dont_touch $clock_nets
  set_dont_touch $clock_gates
  lsg_fit_in_place "slew at global route" $start_cells $start_places
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  set used [lsg_groute_step "slew at global route" $start_cells $budget]

  set left [expr { $budget - $used - $::env(LSG_ECO_HOLD_RESERVE) }]
  set iterations [expr { min($setup_iterations, max(0, $left / 2)) }]
  if { $iterations > 0 } {
    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(LSG_ECO_SETUP_MARGIN) -repair_tns $::env(LSG_ECO_TNS_PERCENT) \
      -max_iterations $iterations -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
    lsg_fit_in_place "setup at global route" $start_cells $start_places
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  lsg_groute_step "setup at global route" $start_cells $budget
  global_route -start_incremental
  lsg_repair_hold $clock_gates $::env(LSG_ECO_HOLD_MARGIN)
  lsg_fit_in_place "hold at global route" $start_cells $start_places
  global_route -end_incremental -allow_congestion
  unset_dont_touch $clock_cells

  # Every start cell is locked, so that only hold buffers and repeaters are legalized.
  set block [ord::get_db_block]
  set status [dict create]
  set free 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set status $name [$inst getPlacementStatus]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    $inst setPlacementStatus LOCKED
    if { ![dict exists $start_cells $name] } {
      $inst setPlacementStatus PLACED
      incr free
    }
  }
  puts "placing $free new cells"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  foreach inst [$block getInsts] {
    if { [dict exists $status [$inst getName]] } {
      $inst setPlacementStatus [dict get $status [$inst getName]]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  estimate_parasitics -global_routing
  lsg_groute_step "hold at global route" $start_cells $budget
}

puts "wires removed here: $stripped, nets without wires from the repair: $unrouted"

orfs_write_db $::env(RESULTS_DIR)/eco_2_groute.odb
