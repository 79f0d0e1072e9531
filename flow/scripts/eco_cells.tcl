# SNAPSHOT
proc net_signature {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

proc signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set nets_before {}
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set nets_before [$net getName] [net_signature $net]
    }
}

remove_fillers

# SIZING
# What the swaps left is sized up. Buffering and cloning rebuild nets from global routes, which
# a routed database lacks (RSZ-0074).
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M6-M7
set_routing_layers -signal M2-M7
global_route -start_incremental
if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence sizeup \
        -skip_last_gasp -verbose} message]} {
    puts "ECO sizing repair stopped: $message"
}
puts "ECO after sizing: [count_changes]"

# Hold is repaired only where it fails, to keep new cells few.
if {[catch {repair_timing -hold -hold_margin 0 -setup_margin $setup_margin -verbose} message]} {
    puts "ECO hold repair stopped: $message"
}

# Delay cells go straight in front of a held pin until its paths meet the margin, at most four
# of them. The pins need not be endpoints, so paths are found through them.
set delay_cell HB4xp67_ASAP7_75t_L
set delay_count 0
foreach pin $eco_hold_pins {
    set pin_name [get_full_name $pin]
    for {set step 0} {$step < 4} {incr step} {
        set path [find_timing_paths -path_delay min -through $pin]
        if {$path eq "" || [get_property $path slack] >= $hold_margin} {
            break
        }
        if {[catch {insert_buffer -buffer_cell $delay_cell -load_pins $pin \
                -buffer_name eco_hold_delay_$delay_count -net_name eco_hold_net_$delay_count} message]} {
            puts "ECO insert_buffer with $delay_cell failed: $message"
            set delay_cell BUFx2_ASAP7_75t_L
            continue
        }
        incr delay_count
    }
    set path [find_timing_paths -path_delay min -through $pin]
    if {$path eq ""} {
        puts "ECO hold at $pin_name: no path"
    } else {
        puts [format "ECO hold at %s: %.2f ps" $pin_name [get_property $path slack]]
    }
}
eco_report repaired
puts "ECO changes: [count_changes], [expr {$delay_count}] delay cells"

# LEGALIZATION
# Cells that repair left alone are locked, so the placer moves only new and resized cells.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || ![same_footprint [lindex [dict get $cells_before $name] 0] [[$inst getMaster] getName]]} {
        lappend changed_cells $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed_cells [llength [lmap name [dict keys $cells_before] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
}]]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    puts "ECO check_placement: $message"
}
puts "ECO cells: [llength $changed_cells] new or resized, $removed_cells removed"

# NETS TO REROUTE
set dirty {}
foreach net [$block getNets] {
    if {![signal_net $net]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net]} {
        dict set dirty $name 1
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] master_before x_before y_before orient_before
        if {[same_footprint $master_before [[$inst getMaster] getName]]
            && [list $x $y [$inst getOrient]] eq [list $x_before $y_before $orient_before]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [signal_net $net]} {
            dict set dirty [$net getName] 1
        }
    }
}

proc destroy_wires {names} {
    set count 0
    set unrouted 0
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        } else {
            incr unrouted
        }
    }
    puts "ECO nets without a wire already: $unrouted"
    return $count
}
puts "ECO nets to reroute: [dict size $dirty], wires destroyed: [destroy_wires [dict keys $dirty]]"
global_route -end_incremental

# FILL AND SUPPLIES
# Filler goes back before routing, so that the router sees the M1 rails that it carries.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
if {[info exists ::env(FILL_CELLS)]} {
    set fill_cells $::env(FILL_CELLS)
}
filler_placement $fill_cells
if {[catch {check_placement} message]} {
    puts "ECO check_placement after fill: $message"
}
global_connect

# DETAILED ROUTING
set drc_report [file rootname $::env(ECO_OUTPUT_ODB)]_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    # DRT-1231 (a pin without an access point) can hit nets that the ECO never touched. Their
    # wires go too and the router runs once more. With no net named, every signal wire goes and
    # the guides are kept.
    if {![string match *1231* $message]} {
        error $message
    }
    puts "ECO detailed_route stopped: $message"
    set named {}
    foreach token [regexp -all -inline {[^\s,:'"()]+} $message] {
        if {[$block findNet $token] ne "NULL"} {
            lappend named $token
        } elseif {[regexp {^(.+)/([^/]+)$} $token -> inst_name pin_name]
                  && [set inst [$block findInst $inst_name]] ne "NULL"
                  && [set iterm [$inst findITerm $pin_name]] ne "NULL"
                  && [$iterm getNet] ne "NULL"} {
            lappend named [[$iterm getNet] getName]
        }
    }
    if {[llength $named] == 0} {
        set named [lmap net [$block getNets] {
            if {![signal_net $net]} continue
            $net getName
        }]
    }
    puts "ECO wires destroyed after DRT-1231: [destroy_wires $named]"
    detailed_route {*}$route_args
}

