# SUPPLIES OF NEW CELLS
global_connect

# SETUP REPAIR AT PLACEMENT
# The stock place stage repairs only slew, capacitance and fanout. Setup is repaired here on
# placement parasitics, so that the placed database is judged with its paths sized and the
# clock tree starts from a design that is close to closed.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# PLACED TIMING
report_worst_slack -max -digits 1
report_tns -digits 1

# SCAN CHAINS
# Stitched by location on the legal, repaired placement, so that the tree step sees every
# chain. The tree step orders each chain again by clock leaf before any hold repair.
source [file join [file dirname [info script]] scripts scan_stitch.tcl]
