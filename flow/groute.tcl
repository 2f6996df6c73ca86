source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(RESULTS_DIR)/3_place.def

# PLACED TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 3 -format end

# GLOBAL ROUTE
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/3_groute_congestion.rpt \
  -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max

write_db $::env(RESULTS_DIR)/3_groute.odb
write_def $::env(RESULTS_DIR)/3_groute.def
