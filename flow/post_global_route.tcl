# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), so that hold is repaired here by
# class of endpoint, after design rules and setup, on global-route parasitics.
set_dont_use $::env(DONT_USE_CELLS)
# The incremental rounds route as the stage's first pass did (ENABLE_RESISTANCE_AWARE).
set res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE)} {
    set res_aware -resistance_aware
}

# DESIGN RULES
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$res_aware

# SETUP
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$res_aware

# HOLD
estimate_parasitics -global_routing
set hold_margins [dict create same_leaf $::env(FOC_GRT_HOLD_SAME_LEAF) \
    cross_leaf $::env(FOC_GRT_HOLD_CROSS_LEAF) register $::env(FOC_GRT_HOLD_REGISTER) \
    macro $::env(FOC_GRT_HOLD_MACRO) port $::env(FOC_GRT_HOLD_PORT)]
source [file join [file dirname [info script]] scripts hold_repair.tcl]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental {*}$res_aware \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
global_connect

# LEAF SPLIT
# A leaf net that the rounds above routed the long way round gets a second driver
# (scripts/leaf_split.tcl), and hold is repaired again on the new clock arrivals.
# The router learns of new nets only while incremental routing is open: a net created before
# -start_incremental stopped the detailed placer in the router's callback (signal 11).
# In r20 the hold repair after the split stopped with EST-0104 (inconsistent parasitics state):
# the split's database edits, and global_connect's on the new cell, followed an estimate on
# global-route parasitics outside any repair, and the next repair_timing then refused the
# estimator's state. The same sequence on the flow's example design gcd stops the same way. An
# estimate on placement parasitics after global_connect, ahead of the next global-route estimate,
# clears it there; placed ahead of global_connect it does not
# (runs/r21_release_1_1.rst).
set ::leaf_split_count 0
if {$::env(FOC_LEAF_SPLIT)} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    source [file join [file dirname [info script]] scripts leaf_split.tcl]
    if {$::leaf_split_count > 0} {
        detailed_placement
        check_placement -verbose
    }
    global_route -end_incremental {*}$res_aware
}
if {$::leaf_split_count > 0} {
    global_connect
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    source [file join [file dirname [info script]] scripts hold_repair.tcl]
    global_route -start_incremental
    detailed_placement
    check_placement -verbose
    global_route -end_incremental {*}$res_aware \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_leaf_split.rpt
    global_connect
}

# RESULT
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# Clock sinks' slew on these parasitics, worst leaf nets first: the kit's limit is 60 ps at TT,
# and this estimate runs at the slow corner.
set clock_slews {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set worst 0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend clock_slews [list $worst [$net getName] $worst_pin]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_slews] 0 9] {
    puts [format "FOC clock net slew %.1f ps %s at %s" {*}$entry]
}
write_guides $::env(RESULTS_DIR)/route.guide
