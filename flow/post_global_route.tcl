# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), so that hold is repaired here by
# class of endpoint, after design rules and setup, on global-route parasitics.
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN RULES
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# SETUP
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

# HOLD
estimate_parasitics -global_routing
set hold_margins [dict create same_leaf $::env(FOC_GRT_HOLD_SAME_LEAF) \
    cross_leaf $::env(FOC_GRT_HOLD_CROSS_LEAF) register $::env(FOC_GRT_HOLD_REGISTER) \
    macro $::env(FOC_GRT_HOLD_MACRO) port $::env(FOC_GRT_HOLD_PORT)]
source [file join [file dirname [info script]] scripts hold_repair.tcl]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# RESULT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
