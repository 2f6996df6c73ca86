# Port delays count from the registers' mean clock arrival, which exists only
# now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(STAVANGER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew

repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
