# Global route of the repaired database, of which only the nets without wires keep their guides
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_1_repair.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

# The whole design is routed globally, which takes minutes. An incremental route of the changed
# nets, started on A0's database, disabled a clock net's rule against congestion (GRT-0273),
# which restarts its overflow passes, and had not ended after 80 minutes.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# A0's database keeps the guides of every net. The detailed router assigns tracks to every net
# with guides, also to one that still has its wires, and its first pass then runs into the old
# wires. A net that keeps its wires therefore keeps no guides.
#
# LSG_ECO_ROUTE_SCOPE chooses what the detailed router routes:
#   touched  only the nets that the repair touched (their wires are gone already);
#   all      every signal and clock net again from this global route: all wires are removed and
#            every net keeps its guides.
# Two runs of the touched scope on r9 stopped in the router's third pass with DRT-1231 on the D pin
# of a flop that the repair had not touched, whose net kept its wires. The scope for B0 is all.
set scope $::env(LSG_ECO_ROUTE_SCOPE)
if { $scope ni {touched all} } {
  error "LSG_ECO_ROUTE_SCOPE is '$scope', not touched or all"
}
set block [ord::get_db_block]
set wired 0
set stripped 0
set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    if { $scope eq "all" } {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    } else {
      $net clearGuides
      incr wired
    }
  } elseif { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "route scope $scope: nets kept with their wires: $wired, wires removed here: $stripped,\
  nets without wires from the repair: $unrouted"

orfs_write_db $::env(RESULTS_DIR)/eco_2_groute.odb
