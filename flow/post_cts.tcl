# CLOCK TRUNK
# The spine from the core clock pin through the channels to the east region carries the long
# run. Its nets get 0.16 um wires on M6 and M7, the narrowest width on those layers above the
# double width that the width table forbids, with double spacing on every layer.
set block [ord::get_db_block]
create_ndr -name foc_trunk -width {M6:M7 0.16} -spacing {M1:M7 *2}
set trunk [list [[$block findBTerm core_clk] getNet]]
foreach net [$block getNets] {
    if {[string match clk_spine_net_* [$net getName]]} {
        lappend trunk $net
    }
}
foreach net $trunk {
    assign_ndr -ndr foc_trunk -net [$net getName]
}
utl::info FLW 934 "clock trunk: [llength $trunk] nets on the foc_trunk rule: [lmap n $trunk {$n getName}]"

# PORT BUDGETS FROM THE BUILT TREE
# The SDC is read again now that the tree exists, so that at_mean_arrival gives each port delay
# its reference register. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(FOC_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
