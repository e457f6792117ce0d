# Detailed route of the nets without wires, then fill. LSG_ECO_ROUTE_DB holds either every net
# without wires (eco_2_groute.odb) or only the touched ones (eco_2_touched.odb).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LSG_ECO_ROUTE_DB)
source $::env(FLOW_DIR)/setup.tcl

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if { ![design_is_routed] } {
  error "the ECO leaves nets unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_1_repair.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_1_repair.sdc $::env(RESULTS_DIR)/6_final.sdc
