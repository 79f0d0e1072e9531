# PORT BUDGETS FROM THE BUILT TREE
# The SDC is read again now that the tree exists, so that at_mean_arrival gives each port delay
# its reference register. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(FOC_SDC_FILE)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
