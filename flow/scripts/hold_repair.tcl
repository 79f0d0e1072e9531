# Sourced by the tree step's hook on placement parasitics and by post_global_route.tcl on
# global-route parasitics, with hold_margins naming the margin of each class of endpoint (ps).
# Each endpoint gets the smallest delay cell that covers its shortfall (FOC_HOLD_CELLS).
set hold_classes {same_leaf cross_leaf register macro port}

proc hold_ends {slack_max} {
    find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
        -slack_max $slack_max
}

proc hold_leaf {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    [$driver getInst] getName
}

# The flop behind an SI pin, through data buffers and delay cells.
proc hold_launch {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return NULL
}

proc hold_cell_count {} {
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict incr counts [[$inst getMaster] getName]
        }
    }
    return $counts
}

# ENDPOINT CLASSES
# An SI pin is same-leaf when the flop that drives it hangs on the capture flop's leaf driver, so
# that its shift path sees no tree skew, and cross-leaf when another flop drives it. The first SI
# pin of a chain goes with the output ports, since shift mode times both against other port
# budgets than the flow's SDC. Macro pins carry the typical-only views.
array unset hold_pins
foreach class $hold_classes {
    set hold_pins($class) {}
}
set hold_ends_before [hold_ends 1e6]
foreach end $hold_ends_before {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
        lappend hold_pins(port) $pin
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set pin_name [lindex [split [get_full_name $pin] /] end]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set class macro
    } elseif {$pin_name eq "SI"} {
        set launch [hold_launch [[$inst findITerm SI] getNet]]
        if {$launch eq "NULL" || ![[$launch getMaster] isSequential]} {
            set class port
        } elseif {[hold_leaf $launch] eq [hold_leaf $inst]} {
            set class same_leaf
        } else {
            set class cross_leaf
        }
    } else {
        set class register
    }
    lappend hold_pins($class) $pin
}
foreach class $hold_classes {
    set margin($class) [dict get $hold_margins $class]
    utl::info FLW 980 [format "hold class %-10s %6d endpoints, margin %4.1f ps" $class \
        [llength $hold_pins($class)] $margin($class)]
}

# DELAY CELLS
# Each entry is a cell and the least delay that it adds at the fast corner (ps). Every other
# buffer is barred while a tier repairs, and the flow's list is restored after it.
set hold_cells {}
set hold_reach {}
foreach entry $::env(FOC_HOLD_CELLS) {
    lassign [split $entry :] cell reach
    lappend hold_cells $cell
    lappend hold_reach $reach
}
set buffer_cells [get_lib_cells -quiet {*/BUF* */HB*}]

# Endpoints are held out by false hold paths through them. Removing one by -to would also
# remove the SDC's own hold exceptions that end on the same pins, which -through leaves alone.
proc hold_exclude {pins} {
    if {[llength $pins] > 0} {
        set_false_path -hold -through $pins
    }
}

proc hold_include {pins} {
    if {[llength $pins] > 0} {
        unset_path_exceptions -hold -through $pins
    }
}

# REPAIR
# Margins are taken from the largest down. While a margin is repaired, the classes with smaller
# margins are held out by false hold paths, which are removed again afterwards. Within a margin
# the shortfalls are split into tiers by the reach of each cell, largest first, and a tier is
# repaired with its cell alone while the other tiers are held out.
set margins [lsort -real -decreasing -unique [lmap class $hold_classes {set margin($class)}]]
foreach hold_margin $margins {
    set lower {}
    foreach class $hold_classes {
        if {$margin($class) < $hold_margin} {
            set lower [concat $lower $hold_pins($class)]
        }
    }
    hold_exclude $lower

    for {set tier [expr {[llength $hold_cells] - 1}]} {$tier >= 0} {incr tier -1} {
        set cell [lindex $hold_cells $tier]
        set floor [expr {$tier == 0 ? -1e9 : [lindex $hold_reach $tier-1]}]
        set ceiling [expr {$tier == [llength $hold_cells] - 1 ? 1e9 : [lindex $hold_reach $tier]}]
        set inside {}
        set outside {}
        foreach end [hold_ends $hold_margin] {
            set shortfall [expr {$hold_margin - [$end slack] * 1e12}]
            if {$shortfall <= 0} {
                continue
            }
            if {$shortfall > $floor && $shortfall <= $ceiling} {
                lappend inside [$end pin]
            } else {
                lappend outside [$end pin]
            }
        }
        utl::info FLW 981 [format "hold margin %4.1f ps, %s: %d endpoints, %d others held out" \
            $hold_margin $cell [llength $inside] [llength $outside]]
        if {[llength $inside] == 0} {
            continue
        }
        hold_exclude $outside
        set barred {}
        set allowed {}
        foreach other $buffer_cells {
            if {[get_name $other] eq $cell} {
                lappend allowed $other
            } else {
                lappend barred $other
            }
        }
        set_dont_use $barred
        unset_dont_use $allowed
        repair_timing -hold -setup_margin 0 -hold_margin $hold_margin -verbose
        unset_dont_use $buffer_cells
        set_dont_use $::env(DONT_USE_CELLS)
        hold_include $outside
        utl::info FLW 982 "hold cells so far: [hold_cell_count]"
    }
    hold_include $lower
}

# RESULT
# Every endpoint that was timed for hold before the repair must be timed again.
set hold_timed [llength [hold_ends 1e6]]
if {$hold_timed != [llength $hold_ends_before]} {
    utl::error FLW 985 "$hold_timed hold endpoints timed after the repair, [llength $hold_ends_before] before"
}
foreach class $hold_classes {
    set short 0
    set worst 1e9
    foreach pin $hold_pins($class) {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$slack < $margin($class)} {
            incr short
        }
        set worst [expr {min($worst, $slack)}]
    }
    utl::info FLW 983 [format "hold class %-10s worst %6.2f ps, %d endpoints below %4.1f ps" \
        $class $worst $short $margin($class)]
}
utl::info FLW 984 "hold cells: [hold_cell_count]"
