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

# The scan inputs arrive from the tester with no hold budget, so the pins that they drive are
# held to the full margin.
set eco_hold_pins {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lappend eco_hold_pins [get_pins [string map [list \[ \\\[ \] \\\]] $pin_name]]
        }
    }
}
if {[info exists ::env(ECO_HOLD_PINS)]} {
    set eco_hold_pins [get_pins $::env(ECO_HOLD_PINS)]
}
eco_report before

# SNAPSHOT
set cells_before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# REPAIR
# The L, R and SL cells of one size share their outline and pins, so a threshold-voltage swap
# leaves every route valid. The swaps therefore run before incremental global routing starts,
# which would mark the nets of every changed cell and rip their wires.
proc same_footprint {before after} {
    return [expr {[regsub {_(L|R|SL)$} $before {}] eq [regsub {_(L|R|SL)$} $after {}]}]
}

proc count_changes {} {
    set swapped 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::cells_before $name]} {
            continue
        }
        set before [lindex [dict get $::cells_before $name] 0]
        set after [[$inst getMaster] getName]
        if {$before eq $after} {
            continue
        } elseif {[same_footprint $before $after]} {
            incr swapped
        } else {
            incr resized
        }
    }
    return "$swapped threshold-voltage swaps, $resized resized"
}

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]

# repair_timing's own swaps crash in the global router's callback (signal 11 in addDirtyNet)
# when the router holds no routes, and with routes they rip every touched net. The data cells
# of each failing path are therefore swapped to SLVT here, worst path first.
proc slvt_master {master} {
    if {![regexp {^(.*)_(L|R)$} $master -> base]} {
        return ""
    }
    set cells [get_lib_cells -quiet */${base}_SL]
    if {[llength $cells] == 0} {
        return ""
    }
    return [lindex $cells 0]
}

set swap_rounds 0
set swap_count 0
while {$swap_rounds < 20} {
    incr swap_rounds
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
        -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $paths] == 0} {
        break
    }
    set round_count 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_cells -of_objects $pin} inst] || [llength $inst] == 0} {
                continue
            }
            set target [slvt_master [get_property $inst ref_name]]
            if {$target eq ""} {
                continue
            }
            replace_cell $inst $target
            incr round_count
        }
    }
    incr swap_count $round_count
    puts [format "ECO swap round %d: %d paths within %s ps, %d cells swapped, worst %.2f ps" \
        $swap_rounds [llength $paths] $setup_margin $round_count [get_property [lindex $paths 0] slack]]
    if {$round_count == 0} {
        break
    }
}
puts "ECO after swaps: [count_changes]"

# SLEW
# The flow repairs slew on global-route parasitics, so a routed net can end a little over the
# library's limit: r17 left one data pin 1.6 ps over 320 ps at SS in sign-off, where this
# extraction read it 2.0 ps higher than sign-off did. Each cell pin within ECO_SLEW_MARGIN ps of
# its limit at the slow corner therefore gets its net's driver swapped to SLVT, which keeps the
# footprint, unless the swap could take hold below ECO_SLEW_HOLD_FLOOR ps through that driver.
# Ports keep the limits that the SDC gives them and are left out.
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 10}]
set slew_hold_floor [expr {[info exists ::env(ECO_SLEW_HOLD_FLOOR)] ? $::env(ECO_SLEW_HOLD_FLOOR) : 10}]
set slew_report [file rootname $::env(ECO_OUTPUT_ODB)]_slew.rpt
set slew_limit [expr {0.32 / [sta::unit_scale time] / 1e9 - $slew_margin}]
set_max_transition $slew_limit [current_design]
sta::redirect_file_begin $slew_report
report_check_types -max_slew -violators -corner slow
sta::redirect_file_end
set slew_pins {}
set slew_lines 0
set in_table 0
set report_file [open $slew_report]
foreach line [split [read $report_file] "\n"] {
    if {[string match ---* $line]} {
        set in_table 1
        continue
    }
    if {!$in_table || [string trim $line] eq "" || [string match "max slew*" $line] \
            || [string match Pin* [string trim $line]]} {
        continue
    }
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} [string trim $line] -> name]} {
        utl::error FLW 986 "unparsed line in $slew_report: $line"
    }
    incr slew_lines
    lappend slew_pins $name
}
close $report_file
set_max_transition [expr {0.32 / [sta::unit_scale time] / 1e9}] [current_design]
set slew_swapped 0
set slew_ports 0
set slew_kept {}
set slew_drivers [dict create]
foreach name $slew_pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 987 "slew report names $name, neither a cell pin nor a port"
        }
        incr slew_ports
        continue
    }
    set net [$iterm getNet]
    set drivers {}
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend drivers $other
            }
        }
    }
    if {[llength $drivers] != 1} {
        lappend slew_kept "$name: [llength $drivers] cell drivers"
        continue
    }
    set driver [lindex $drivers 0]
    dict set slew_drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] [list $driver $name]
}
dict for {driver entry} $slew_drivers {
    lassign $entry iterm name
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set target [slvt_master $master]
    set driver_pin [get_pins [string map {\[ \\\[ \] \\\]} $driver]]
    set hold [get_property $driver_pin slack_min]
    if {$target eq ""} {
        lappend slew_kept "$name: driver $driver is $master, no SLVT twin"
    } elseif {[string is double -strict $hold] && $hold < $slew_hold_floor} {
        lappend slew_kept "$name: driver $driver has hold slack [format %.1f $hold] ps"
    } else {
        replace_cell [get_cells -of_objects $driver_pin] $target
        incr slew_swapped
        puts "ECO slew: $name, driver $driver to [get_name $target]"
    }
}
puts [format "ECO slew: %d pins within %s ps of the limit at SS (%d ports left out), %d drivers swapped" \
    $slew_lines $slew_margin $slew_ports $slew_swapped]
foreach line $slew_kept {
    puts "ECO slew left: $line"
}
puts "ECO after slew swaps: [count_changes]"
eco_report swapped

# CELL CHANGES
# Sizing and new hold cells need placement and the router, which did not converge on r07's
# routed database: 323 markers after its first pass and 312 after the second. The router finds
# the same 306 M1 and M2 markers on that database with nothing changed, between the supply rails
# and clock nets that carry the tree builder's double-spacing rule, at the clock gates. These
# steps therefore run only when ECO_CELLS is 1.
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS)} {
    source [file join [file dirname [info script]] eco_cells.tcl]
}

# NETLIST
# Cells without signal pins (fill, decap, taps) stay out of the netlist, as in the flow's own.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set mterm
        }]
        if {[llength $signals] == 0} {
            lappend physical_only [$master getName]
        }
    }
}
if {[info exists ::env(ECO_OUTPUT_VERILOG)]} {
    write_verilog -remove_cells $physical_only $::env(ECO_OUTPUT_VERILOG)
}

write_db $::env(ECO_OUTPUT_ODB)
if {[info exists ::env(ECO_OUTPUT_DEF)]} {
    write_def $::env(ECO_OUTPUT_DEF)
}

# ROUTED TIMING
# Extraction reorders the wires of every net, so the database and DEF are written before it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file [file rootname $::env(ECO_OUTPUT_ODB)].spef
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
eco_report routed
