# Clock sinks' slew after a fresh global route of a tree-stage database, one router setting a run.
# CLOCK_PROBE_ODB is the database (4_cts.odb), CLOCK_PROBE_PLATFORM the flow's platform copy,
# CLOCK_PROBE_SDC the mode's SDC. CLOCK_PROBE_RESISTANCE_AWARE = 1 routes with
# -resistance_aware, CLOCK_PROBE_ALPHA, if set, is passed to set_routing_alpha. The typical
# corner's Liberty is read, since the kit's clock slew limit holds there.
# CLOCK_PROBE_OUTPUT receives one line per clock net, worst first: slew (ps), net, worst pin.
foreach name {CLOCK_PROBE_ODB CLOCK_PROBE_PLATFORM CLOCK_PROBE_SDC CLOCK_PROBE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 972 "$name is not set"
    }
}
set platform $::env(CLOCK_PROBE_PLATFORM)
read_db $::env(CLOCK_PROBE_ODB)
foreach vt {L R SL} {
    foreach family {AO_%s_211120 INVBUF_%s_220122 OA_%s_211120 SIMPLE_%s_211120 SEQ_%s_220123} {
        set stem [format $family ${vt}VT_TT_nldm]
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_$stem.lib*]
        if {[llength $found] != 1} {
            utl::error FLW 973 "liberty asap7sc7p5t_$stem: [llength $found] files"
        }
        read_liberty [lindex $found 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
set ::clock_tree_built 1
read_sdc $::env(CLOCK_PROBE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# As the flow's floorplan step sets them (config.mk).
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M6
source $platform/fastroute.tcl
if {[info exists ::env(CLOCK_PROBE_ALPHA)] && $::env(CLOCK_PROBE_ALPHA) ne ""} {
    set_routing_alpha $::env(CLOCK_PROBE_ALPHA) -clock_nets
}
set args {}
if {[info exists ::env(CLOCK_PROBE_RESISTANCE_AWARE)] && $::env(CLOCK_PROBE_RESISTANCE_AWARE)} {
    lappend args -resistance_aware
}
global_route -verbose {*}$args
estimate_parasitics -global_routing
set rows {}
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
    lappend rows [list [expr {$worst * 1e12 * [sta::unit_scale time]}] [$net getName] $worst_pin]
}
if {[llength $rows] == 0} {
    utl::error FLW 974 "no clock nets in $::env(CLOCK_PROBE_ODB)"
}
set out [open $::env(CLOCK_PROBE_OUTPUT) w]
foreach row [lsort -real -decreasing -index 0 $rows] {
    puts $out [format "%.1f %s %s" {*}$row]
}
close $out
