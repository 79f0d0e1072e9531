# MACRO CLOCK PINS ON THE REGISTER TREE
# pre_cts.tcl took each macro's clock pin off its net. The tree now runs from that net through
# clock buffers to leaf nets that clock registers. Each macro pin joins the leaf net whose driver
# is nearest to it, so that the macros and the registers share one balanced tree. Nets that
# feed only clock gates or delay buffers are not leaves: they arrive a gate delay early.
set block [ord::get_db_block]

proc foc_leaf_nets {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [$master getType] ne "BLOCK"
            && ![string match ICG* [$master getName]]} {
            incr flops
        } elseif {[regexp {^(BUF|INV|CLKBUF)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set leaves [concat $leaves [foc_leaf_nets [$out getNet]]]
                }
            }
        }
    }
    if {$flops > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc foc_driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    return {0 0}
}

foreach entry $::foc_macro_clocks {
    lassign $entry inst_name net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    set leaves [foc_leaf_nets $root]
    if {[llength $leaves] == 0} {
        utl::error FLW 932 "no register leaf below $net_name for $inst_name"
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok px py
    set best {}
    set best_distance 0
    foreach leaf $leaves {
        lassign [foc_driver_location $leaf] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $pin connect $best
    utl::info FLW 933 [format "%s clk on %s, driver %.1f um away" $inst_name [$best getName] \
        [expr {$best_distance / 1000.0}]]
}

# CLOCK TRUNK
# The nets from the core clock pin down to the tree's first branching carry the long run to the
# flop centroid. They get 0.16 um wires on M6 and M7, the narrowest width on those layers above
# the double width that the width table forbids, with double spacing on every layer.
create_ndr -name foc_trunk -width {M6:M7 0.16} -spacing {M1:M7 *2}
# The own tree names its spine nets. The tree builder's trunk is followed down from the pin.
set trunk_net [[$block findBTerm core_clk] getNet]
set trunk {}
set frontier [list $trunk_net]
foreach net [$block getNets] {
    if {[string match clk_spine_net_* [$net getName]]} {
        lappend trunk $net
    }
}
if {[llength $trunk] > 0} {
    set trunk [linsert $trunk 0 $trunk_net]
    set frontier {}
}
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        lappend trunk $net
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        # A net with a single buffer as its load is a trunk segment; the net that fans out to
        # the first branches is the last one.
        if {[llength $loads] == 1} {
            set inst [[lindex $loads 0] getInst]
            if {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
    }
    set frontier $next
}
foreach net $trunk {
    assign_ndr -ndr foc_trunk -net [$net getName]
}
utl::info FLW 934 "clock trunk: [llength $trunk] nets on the foc_trunk rule: [lmap n $trunk {$n getName}]"

# SCAN CHAINS BY CLOCK LEAF
source [file join [file dirname [info script]] scripts scan_leaf_order.tcl]

# PORT BUDGETS FROM THE BUILT TREE
# The SDC is read again now that the tree exists, so that at_mean_arrival gives each port delay
# its reference register. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(FOC_SDC_FILE)
set_wire_rc -clock -layer $::foc_clock_layer
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# With FOC_TREE_HOLD = 1 hold is repaired here by class of endpoint, with the margins that cover
# the placement estimate's error. post_global_route.tcl repairs hold again on its own parasitics.
repair_timing_helper -setup
if {$::env(FOC_TREE_HOLD)} {
    set hold_margins [dict create same_leaf $::env(FOC_TREE_HOLD_SAME_LEAF) \
        cross_leaf $::env(FOC_TREE_HOLD_CROSS_LEAF) register $::env(FOC_TREE_HOLD_REGISTER) \
        macro $::env(FOC_TREE_HOLD_MACRO) port $::env(FOC_TREE_HOLD_PORT)]
    source [file join [file dirname [info script]] scripts hold_repair.tcl]
}
detailed_placement
check_placement -verbose
global_connect
