# ENDPOINT SLACK
# Setup and hold slack of every endpoint at one corner and in one mode, one line each.
foreach name {TIMING_ODB TIMING_SDC TIMING_CORNER TIMING_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 980 "$name is not set"
    }
}
set platform $::env(PLATFORM_DIR)
set process $::env(TIMING_CORNER)
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro {fakeram_256x128 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)

# Port budgets count from the mean clock arrival, so the SDC comes after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(TIMING_OUT) w]
puts $out "endpoint\tcheck\tslack_ps"
foreach {delay check} {max setup min hold} {
    set count 0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        puts $out "[get_full_name $pin]\t$check\t[format %.2f [get_property $path slack]]"
        incr count
    }
    puts "endpoints $check: $count"
}
close $out
