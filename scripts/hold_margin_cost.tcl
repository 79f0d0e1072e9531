# INPUT
# A tree-step database without hold repair, its SDC and the platform copy come from the
# environment. With HOLD_COST_GLOBAL_ROUTE=1 the session routes globally and reads global-route
# parasitics, otherwise placement parasitics as the tree step's hook does.
foreach name {HOLD_COST_ODB HOLD_COST_SDC HOLD_COST_PLATFORM} {
    if {![info exists ::env($name)]} {
        utl::error FLW 990 "$name is not set"
    }
}
set platform $::env(HOLD_COST_PLATFORM)

# LIBRARIES
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set path $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
            if {![file exists $path]} {
                append path .gz
            }
            read_liberty -corner $corner $path
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}

# DESIGN
read_db $::env(HOLD_COST_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_COST_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_COST_GLOBAL_ROUTE)] && $::env(HOLD_COST_GLOBAL_ROUTE)} {
    source $platform/fastroute.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# CLASSES
# The classes of the flow's hold repair, from its own script, with no repair run.
set ::env(FOC_HOLD_CELLS) {}
set hold_margins [dict create same_leaf 0 cross_leaf 0 register 0 macro 0 port 0]
source [file join [file dirname [info script]] .. flow scripts hold_repair.tcl]

# COST OF EACH MARGIN
# Endpoints whose estimated hold lies below each margin, by class. Each needs at least one cell.
set limits {0 2 4 6 8 10 12 14 16 18 20}
puts [format "%-10s %7s %s" class ends [join [lmap limit $limits {format "%6s" "<$limit"}] ""]]
foreach class $hold_classes {
    set counts [lrepeat [llength $limits] 0]
    foreach pin $hold_pins($class) {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        for {set index 0} {$index < [llength $limits]} {incr index} {
            if {$slack < [lindex $limits $index]} {
                lset counts $index [expr {[lindex $counts $index] + 1}]
            }
        }
    }
    puts [format "%-10s %7d %s" $class [llength $hold_pins($class)] [join [lmap count $counts {format "%6d" $count}] ""]]
}
