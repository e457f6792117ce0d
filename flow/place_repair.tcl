# setup repair on the placed netlist, both corners at once, before legalisation
lsg_keep_flop_sizes
estimate_parasitics -placement
log_cmd repair_timing -setup -setup_margin $::env(LSG_PLACE_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
report_tns
report_wns
