# Reproduces, on the flow's example design gcd, the parasitics state that stopped r20's global-route
# stage with EST-0104 after the leaf split, and the estimate that clears it.
#
# Input: the tree-stage database and SDC of gcd on asap7, built by
#   make -C $FLOW_HOME DESIGN_CONFIG=$FLOW_HOME/designs/asap7/gcd/config.mk WORK_HOME=DIR cts
# SPLIT_PROBE_ODB and SPLIT_PROBE_SDC name them (DIR/results/asap7/gcd/base/4_cts.odb, .sdc).
# SPLIT_PROBE_MODE:
#   split    the sequence of post_global_route.tcl in r20: estimate on global-route parasitics,
#            the split's database edits inside incremental routing, estimate, hold repair;
#   cleared  the same with an estimate on placement parasitics after the split's routing round
#            and global_connect, as post_global_route.tcl now runs it;
#   none     no split.
# The script ends with "PROBE DONE <mode>" only if the second hold repair ran.
foreach name {SPLIT_PROBE_ODB SPLIT_PROBE_SDC SPLIT_PROBE_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        utl::error FLW 975 "$name is not set"
    }
}
set mode $::env(SPLIT_PROBE_MODE)
if {$mode ni {split cleared none}} {
    utl::error FLW 976 "SPLIT_PROBE_MODE is $mode, not split, cleared or none"
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(SPLIT_PROBE_ODB)
foreach stem {AO_RVT_FF_nldm_211120.lib.gz INVBUF_RVT_FF_nldm_220122.lib.gz
    OA_RVT_FF_nldm_211120.lib.gz SEQ_RVT_FF_nldm_220123.lib SIMPLE_RVT_FF_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$stem
}
read_sdc $::env(SPLIT_PROBE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set ::env(PLATFORM_DIR) $platform
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $platform/fastroute.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
global_route

# First round, as post_global_route.tcl's HOLD section.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# The split, as scripts/leaf_split.tcl does it: a copy of the largest clock net's driver takes
# every second sink.
proc probe_split {} {
    set block [ord::get_db_block]
    set net NULL
    set most 0
    foreach candidate [$block getNets] {
        if {[$candidate getSigType] ne "CLOCK" || [$candidate getFirstOutput] eq "NULL"} {
            continue
        }
        set sinks 0
        foreach iterm [$candidate getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        if {$sinks > $most} {
            set most $sinks
            set net $candidate
        }
    }
    set driver [[$net getFirstOutput] getInst]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
    lassign [$driver getLocation] x y
    $copy setLocation [expr {$x + 2000}] $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set index 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [incr index] % 2 == 0} {
            $iterm disconnect
            $iterm connect $copy_net
        }
    }
    puts "PROBE split [$net getName]: $most sinks, half to [$copy_net getName]"
}
if {$mode ne "none"} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    probe_split
    detailed_placement
    global_route -end_incremental
    global_connect
    if {$mode eq "cleared"} {
        estimate_parasitics -placement
    }
}

# Second round.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 40
puts "PROBE DONE $mode"
report_worst_slack -min
