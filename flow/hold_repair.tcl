# Hold repair on the routed database. The global route's hold repair works on estimated wires and
# left r11's fast corner 16.4 ps short at sign-off, so hold is repaired here on the extraction of
# the first detailed route. flow/hold_groute.tcl then routes the block globally again.
set lsg_hold_start 5_3_fillcell.odb
source [file join [file dirname [info script]] hold_common.tcl]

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
