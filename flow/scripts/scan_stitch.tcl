# No lockup latch is placed. A chain never mixes core_clk and ring_clk, and within core_clk it only
# passes between branches of one tree (the port's own and the clock gates'). The tree step balances
# those branches, and the flow repairs hold on the shift paths because scan_en is left free.

# Sourced at the end of the detailed-placement hook. The tree step orders the chains again by
# clock leaf (scan_leaf_order.tcl) and writes the final chain report, scan_chains.rpt.
set scan_report_path $::env(REPORTS_DIR)/scan_chains_place.rpt
set block [ord::get_db_block]
set core_chains 7

# CLOCK OF EACH FLOP
# A clock net is followed back through clock gates and buffers to its input port. The first
# gate met on the way names the branch ("-" for the port's own branch).
proc clock_source {net} {
    global source_of
    set name [$net getName]
    if {[info exists source_of($name)]} {
        return $source_of($name)
    }
    set source {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [list [$bterm getName] -]
        }
    }
    set driver [$net getFirstOutput]
    if {$source eq {} && $driver ne "NULL"} {
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set source [clock_source [[$inst findITerm CLK] getNet]]
            if {[lindex $source 1] eq "-"} {
                set source [list [lindex $source 0] [$inst getName]]
            }
        } elseif {[llength $inputs] == 1} {
            set source [clock_source [[lindex $inputs 0] getNet]]
        }
    }
    if {$source eq {}} {
        utl::error FLW 920 "clock net $name reaches no clock port"
    }
    set source_of($name) $source
    return $source
}

set flops(core_clk) {}
set flops(ring_clk) {}
# Spare flops stay off the chains: their clock, SI and SE are tied until an ECO uses them.
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || ![[$inst getMaster] isSequential]
            || [string match "$::env(FOC_SPARE_PREFIX)*" [$inst getName]]} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock branch
    if {$clock ni {core_clk ring_clk}} {
        utl::error FLW 922 "[$inst getName] is clocked from $clock"
    }
    set branch_of($inst) $branch
    lassign [$inst getLocation] x y
    lappend flops($clock) [list $inst $x $y]
}
utl::info FLW 921 "scan flops: [llength $flops(core_clk)] on core_clk, [llength $flops(ring_clk)] on ring_clk"

# ORDER BY LOCATION
# A chain runs up the left half of its strip and down the right half, so that it starts and ends
# at the bottom edge next to the scan ports. Each half is walked in bands whose direction
# alternates. The band height of sqrt(2 A / n) keeps about two flops across a band, which gives
# the shortest zigzag for n flops spread over an area A.
proc serpentine {entries upward} {
    set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
    set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
    set band [expr {max(1, int(sqrt(2.0 * $area / [llength $entries])))}]
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        if {!$upward} {
            set row [expr {-$row}]
        }
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $inst $row $along]
    }
    set order {}
    foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
        lappend order [lindex $entry 0]
    }
    return $order
}

proc route_strip {entries} {
    set by_x [lsort -integer -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    concat [serpentine [lrange $by_x 0 $half-1] 1] [serpentine [lrange $by_x $half end] 0]
}

set core_by_x [lsort -integer -index 1 $flops(core_clk)]
set total [llength $core_by_x]
for {set index 0} {$index < $core_chains} {incr index} {
    set first [expr {$index * $total / $core_chains}]
    set last [expr {($index + 1) * $total / $core_chains - 1}]
    set chain($index) [route_strip [lrange $core_by_x $first $last]]
}
set chain($core_chains) [route_strip $flops(ring_clk)]

# SYNCHRONIZER STAGES
# A first stage at the end of a chain would put a metastable value on scan_out, so such a flop
# is moved to the middle of its chain.
foreach index [array names chain] {
    while {[string match *first_stage* [[lindex $chain($index) end] getName]]} {
        set flop [lindex $chain($index) end]
        set chain($index) [linsert [lrange $chain($index) 0 end-1] \
            [expr {[llength $chain($index)] / 2}] $flop]
    }
}

# STITCH
# SDFH has only QN, so every flop inverts and a chain of odd length returns its input inverted.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $scan_report_path w]
puts $report [format "%-5s %6s %9s  %-s" chain length crossings "first flop / last flop"]
foreach index [lsort -integer [array names chain]] {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set branch ""
    set crossings 0
    foreach flop $chain($index) {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$branch ne "" && $branch_of($flop) ne $branch} {
            incr crossings
        }
        set branch $branch_of($flop)
    }

    # The scan output was tied low in the RTL. Its tie cell goes, and a buffer at the last flop
    # drives the port instead.
    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$output_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    set last [lindex $chain($index) end]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    puts $report [format "%-5d %6d %9d  %s / %s" $index [llength $chain($index)] $crossings \
        [[lindex $chain($index) 0] getName] [$last getName]]
}
puts $report "\nCrossings count the changes of clock branch (port or clock gate) along a chain."
close $report

# LEGALIZE AND CONNECT
detailed_placement
check_placement -verbose
global_connect
