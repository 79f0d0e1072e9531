# LIBRARIES
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
define_corners slow fast
# The kit's releases as the flow reads them. The kit also ships a newer SIMPLE_RVT_FF.
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                          OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                          SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
    foreach macro {fakeram_256x128 fakeram7_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# DATABASE AND PARASITICS
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
define_process_corner -ext_model_index 0 X

# Placement estimates under the SPEF stop repair_timing with EST-0104, so the SPEF is read alone.
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set extracted [file rootname $::env(ECO_OUTPUT_ODB)]_input.spef
    write_spef $extracted
    read_spef -corner slow $extracted
    read_spef -corner fast $extracted
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival, so the SDC is read once the parasitics are in.
set ::clock_tree_built 1
set ::env(FOC_TEST_PORTS_FREE) 1
set sdc_file [file normalize [file dirname [info script]]/../constraints/func.sdc]
if {[info exists ::env(ECO_SDC)]} {
    set sdc_file $::env(ECO_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

proc worst_slack {corner side} {
    set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack]
    if {[llength $paths] == 0} {
        return none
    }
    return [get_property [lindex $paths 0] slack]
}

# A failed report must not stop the ECO, so each one only prints its error.
proc eco_report {label} {
    puts "ECO timing $label"
    foreach corner {slow fast} {
        foreach {side name} {max setup min hold} {
            if {[catch {worst_slack $corner $side} slack]} {
                puts "ECO report failed: $slack"
            }
            puts [format "ECO %-10s %-5s %-5s worst %s ps" $label $corner $name $slack]
        }
    }
    foreach command [list {report_tns -digits 2} \
            {report_checks -path_delay max -group_path_count 3 -format end -corner slow} \
            {report_checks -path_delay min -group_path_count 3 -format end -corner fast} \
            [list report_checks -path_delay min -to $::eco_hold_pins -corner fast] \
            [list report_checks -path_delay min -to $::eco_hold_pins -corner slow -format end]] {
        if {[catch {uplevel #0 $command} message]} {
            puts "ECO report failed: $message"
        }
    }
}

set eco_hold_pins [get_pins {u_bin_skid.capture_data\[9\]$_DFF_P_/SI}]
if {[info exists ::env(ECO_HOLD_PINS)]} {
    set eco_hold_pins [get_pins $::env(ECO_HOLD_PINS)]
}
eco_report before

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

remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
    if {[signal_net $net]} {
        dict set nets_before [$net getName] [net_signature $net]
    }
}

# REPAIR
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
# Buffering and cloning rebuild nets from global routes, which a routed database lacks
# (RSZ-0074), so setup is repaired by sizing, Vt swap and pin swap.
foreach {side arguments} [list setup [list -setup -setup_margin $setup_margin -repair_tns 100 \
                                            -skip_buffering -skip_gate_cloning] \
                               hold [list -hold -hold_margin $hold_margin -setup_margin $setup_margin]] {
    if {[catch {repair_timing {*}$arguments -verbose} message]} {
        puts "ECO $side repair stopped: $message"
    }
}

# Repair can leave a hold endpoint behind (RSZ-0064). Delay cells go straight in front of such
# a pin until it meets the margin, at most four of them.
set delay_cell HB4xp67_ASAP7_75t_L
set delay_count 0
foreach pin $eco_hold_pins {
    set pin_name [get_full_name $pin]
    for {set step 0} {$step < 4} {incr step} {
        set path [find_timing_paths -path_delay min -to $pin]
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
    set path [find_timing_paths -path_delay min -to $pin]
    if {$path ne ""} {
        puts [format "ECO hold at %s: %.2f ps" $pin_name [get_property $path slack]]
    }
}
eco_report repaired

# LEGALIZATION
# Cells that repair left alone are locked, so the placer moves only new and resized cells.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]
        || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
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
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
        continue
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
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}
puts "ECO nets to reroute: [dict size $dirty], wires destroyed: [destroy_wires [dict keys $dirty]]"
global_route -end_incremental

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

# FILL AND SUPPLIES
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

# ROUTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file [file rootname $::env(ECO_OUTPUT_ODB)].spef
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
eco_report routed

write_db $::env(ECO_OUTPUT_ODB)
if {[info exists ::env(ECO_OUTPUT_DEF)]} {
    write_def $::env(ECO_OUTPUT_DEF)
}
