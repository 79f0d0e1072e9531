# Splits the clock leaf nets whose estimated sink slew is above FOC_LEAF_SLEW_MAX (ps, on the
# global-route parasitics of the flow's session, whose worst corner is SS). The flops of such a
# net are halved along the longer side of their box. The driver keeps the half nearer to it, and
# a copy of the driver, driven from the same parent net and placed at the other half's centre,
# takes the rest, so that both halves stay at the tree's level. The caller brackets this file with
# global_route -start_incremental and -end_incremental and legalises the new cells.
#
# Why: r16 to r18 routed one leaf of 40 flops (clk_u_reader_u_pipe_gate_leaf_net_48) from its
# driver around dense arithmetic logic to its east flops, for 112 ps of clock slew at TT in r17
# and 77 ps in r18 against the kit's 60 ps; every other leaf of r18 stayed within 44.7 ps.
#
# Sets ::leaf_split_count to the number of nets split.
set ::leaf_split_count 0
set leaf_slew_max $::env(FOC_LEAF_SLEW_MAX)
set leaf_block [ord::get_db_block]
set leaf_micron [$leaf_block getDbUnitsPerMicron]

proc leaf_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] != 1} {
            utl::error FLW 990 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            utl::error FLW 991 "no slew at [get_full_name $pin]: $slew"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set leaf_targets {}
foreach net [$leaf_block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *_leaf_net_* [$net getName]]} {
        continue
    }
    set slew [leaf_worst_slew $net]
    if {$slew > $leaf_slew_max} {
        lappend leaf_targets [list $net $slew]
    }
}

foreach target $leaf_targets {
    lassign $target net slew
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend sinks [list [expr {$x / double($leaf_micron)}] [expr {$y / double($leaf_micron)}] $iterm]
        }
    }
    if {[llength $driver] != 1 || [llength $sinks] < 4} {
        utl::warn FLW 992 "[$net getName]: [llength $driver] drivers, [llength $sinks] sinks, not split"
        continue
    }
    set driver_inst [[lindex $driver 0] getInst]
    set input_net [[$driver_inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
        utl::error FLW 993 "[$driver_inst getName] has no input net"
    }
    lassign [$driver_inst getLocation] dx dy
    set dx [expr {$dx / double($leaf_micron)}]
    set dy [expr {$dy / double($leaf_micron)}]
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    # The half whose centre lies farther from the driver moves to the copy.
    set centres {}
    foreach part $parts {
        set sx 0.0
        set sy 0.0
        foreach sink $part {
            set sx [expr {$sx + [lindex $sink 0]}]
            set sy [expr {$sy + [lindex $sink 1]}]
        }
        lappend centres [list [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]]
    }
    set far 0
    set best -1.0
    foreach index {0 1} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $best} {
            set best $distance
            set far $index
        }
    }
    lassign [lindex $centres $far] cx cy
    set master [$driver_inst getMaster]
    set copy [odb::dbInst_create $leaf_block $master "[$driver_inst getName]_split"]
    $copy setLocation [expr {round($cx * $leaf_micron - [$master getWidth] / 2)}] \
        [expr {round($cy * $leaf_micron - [$master getHeight] / 2)}]
    $copy setPlacementStatus PLACED
    $copy setSourceType TIMING
    set copy_net [odb::dbNet_create $leaf_block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach sink [lindex $parts $far] {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $copy_net
    }
    incr ::leaf_split_count
    utl::info FLW 994 [format "leaf %s: %.1f ps estimated, %d of %d flops moved to %s at %.1f %.1f" \
        [$net getName] $slew [llength [lindex $parts $far]] [llength $sinks] [$copy getName] $cx $cy]
}
utl::info FLW 995 "leaf nets over $leaf_slew_max ps: [llength $leaf_targets], split: $::leaf_split_count"
