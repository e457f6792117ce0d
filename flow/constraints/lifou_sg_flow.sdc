# implementation constraints; times in ps, loads in fF

# the flow copies this file into its results, so the functional set is found through the environment
source $::env(LSG_SDC_FUNC)

# Placement, repair and the tree run with scan_en free, so that the enable gets its buffer tree
# and hold repair also covers the scan paths (scan_in to SI, QN to SI) that sign-off times in the
# shift mode. The enable is budgeted on core_clk, which clocks nearly every scan flop.
unset_case_analysis [get_ports scan_en]
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 355 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable

# The enable is static in functional operation and both clocks run at the shift rate in scan
# shift, so its path into the ring_clk flops is no crossing to repair.
set_false_path -from $scan_enable -to [get_clocks ring_clk]
