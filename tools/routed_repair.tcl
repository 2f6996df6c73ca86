# ROUTED REPAIR
# The last hold repair is timed on an extraction with sign-off's rules, so the
# repairs before routing need no margin for their wire estimates. Ends that
# meet the margin get no padding.
source $::env(EXTRACTION_TCL)
source $::env(TREE_CONSTRAINTS_TCL)
repair_routed_timing -skip_design -rounds $::env(ROUTED_REPAIR_ROUNDS) \
  -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -hold_margin $::env(ROUTED_HOLD_MARGIN) -hold_args -hold_missed_only \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
report_worst_slack -max
report_worst_slack -min
