# Hand-off timing view of one corner, with the routed parasitics. Each corner is written in a
# session of its own, because with both loaded the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(LSG_VIEW_CORNER)
file mkdir $::env(LSG_VIEWS)
write_timing_model -library_name lifou_sg_$corner $::env(LSG_VIEWS)/lifou_sg_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(LSG_VIEWS)/lifou_sg.lef
}
