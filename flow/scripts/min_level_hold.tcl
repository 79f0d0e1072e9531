# HOLD REPAIR OF THE ECO
# Hold at FF in the func mode (whose paths include the scan inputs) on the routed ECO's own
# extraction. For each endpoint below zero the cell that drives it takes the next slower
# threshold voltage of the same cell (SL to L, L to R), which shares outline and pins, so no
# wire changes and the extraction still holds. A slower twin is the smallest change that adds
# delay there; an endpoint that has none, or is still below zero after five rounds, fails the
# step. In r24c one new flop on another clock leaf than the next flop of its chain left that
# flop's scan input at -4.81 ps.
foreach name {HOLD_INPUT_ODB HOLD_SPEF HOLD_OUTPUT_ODB HOLD_OUTPUT_DEF HOLD_OUTPUT_VERILOG PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 990 "$name is not set"
    }
}
set platform $::env(PLATFORM_DIR)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                      OA_${vt}_FF_nldm_211120.lib.gz SEQ_${vt}_FF_nldm_220123.lib \
                      SIMPLE_${vt}_FF_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(HOLD_INPUT_ODB)
read_spef $::env(HOLD_SPEF)
# As the endpoint tables time it: port budgets from the mean clock arrival, so the SDC comes
# after the parasitics, and the test ports constrained.
if {[info exists ::env(FOC_TEST_PORTS_FREE)]} {
    unset ::env(FOC_TEST_PORTS_FREE)
}
set ::clock_tree_built 1
read_sdc [file normalize [file dirname [info script]]/../constraints/func.sdc]
set_propagated_clock [all_clocks]

proc slower {master} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

set swaps 0
set failed 0
for {set round 1} {$round <= 5} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
    puts "HOLD round $round: [llength $paths] endpoints below zero at FF"
    if {[llength $paths] == 0} {
        break
    }
    set done {}
    foreach path $paths {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $drivers] != 1} {
            puts "HOLD no single driver: [get_full_name $pin] [format %.2f $slack] ps"
            set failed 1
            continue
        }
        set inst [get_cells -of_objects $drivers]
        set name [get_full_name $inst]
        if {[lsearch -exact $done $name] >= 0} {
            continue
        }
        set master [get_property $inst ref_name]
        set twin [slower $master]
        if {$twin eq "" || [[ord::get_db] findMaster $twin] eq "NULL"} {
            puts "HOLD no slower twin of $master for $name: [get_full_name $pin] [format %.2f $slack] ps"
            set failed 1
            continue
        }
        replace_cell $inst $twin
        lappend done $name
        incr swaps
        set after [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        puts "HOLD swap: $name $master to $twin, [get_full_name $pin] [format %.2f $slack] to [format %.2f $after] ps"
    }
}
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
set worst [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
puts "HOLD after: $swaps swaps, [llength $paths] endpoints below zero, worst hold at FF [format %.2f $worst] ps"

# NETLIST AND DATABASE
# Cells without signal pins stay out of the netlist, as in the flow's own and the timing ECO's.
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
write_verilog -remove_cells $physical_only $::env(HOLD_OUTPUT_VERILOG)
write_db $::env(HOLD_OUTPUT_ODB)
write_def $::env(HOLD_OUTPUT_DEF)
if {$failed || [llength $paths] > 0} {
    utl::error FLW 991 "hold at FF: [llength $paths] endpoints still below zero"
}
