# Sourced by the tree step's hook once every clock pin, macros included, hangs on its leaf net and
# before any timing repair. The chains stitched at placement are ordered again by clock leaf, so
# that almost every shift path runs between two flops on one leaf driver and sees no tree skew.
# Each chain keeps its ports, its first and last flop and its set of flops, and with them its
# clock domain and length. No cell moves.
set ::scan_block [ord::get_db_block]

# CHAINS AS STITCHED
# A chain is followed from its scan input through data buffers to the SI pin of each flop in
# turn. A buffer that setup repair put behind a QN pin stays with that pin's scan load.
proc scan_buffer_pins {inst} {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input $iterm
        } elseif {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    list $input $output
}

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} $master] && ![string match clk* [$inst getName]]} {
            lassign [scan_buffer_pins $inst] input output
            if {[$output getNet] ne "NULL"} {
                set found [concat $found [scan_loads [$output getNet]]]
            }
        }
    }
    return $found
}

proc scan_trace {} {
    global scan_block scan_chain scan_head scan_next_net
    array unset scan_chain
    array unset scan_next_net
    set count 0
    while {[set port [$scan_block findBTerm "scan_in\[$count\]"]] ne "NULL"} {
        set scan_chain($count) {}
        set scan_head($count) {}
        set net [$port getNet]
        while {[llength [set loads [scan_loads $net]]] > 0} {
            if {[llength $loads] > 1} {
                utl::error FLW 970 "[$net getName] reaches [llength $loads] scan inputs"
            }
            set flop [[lindex $loads 0] getInst]
            if {$scan_head($count) eq {}} {
                set scan_head($count) [[lindex $loads 0] getNet]
            } else {
                set scan_next_net([lindex $scan_chain($count) end]) [[lindex $loads 0] getNet]
            }
            lappend scan_chain($count) $flop
            set net [[$flop findITerm QN] getNet]
        }
        incr count
    }
    return $count
}

proc scan_leaf {flop} {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    [$driver getInst] getName
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set chain_count [scan_trace]
if {$chain_count == 0} {
    utl::error FLW 971 "no scan chain found from scan_in\[0\]"
}
set flops_before 0
foreach index [array names ::scan_chain] {
    incr flops_before [llength $::scan_chain($index)]
}

# GROUP TOUR
# The leaf groups of a chain are visited from the first flop's group to the last flop's, nearest
# group first, and the tour is then shortened by segment reversal.
proc scan_group_tour {groups first last} {
    global scan_centroid
    set tour [list $first]
    set open [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $groups $first] $last]
    while {[llength $open] > 0} {
        set here $scan_centroid([lindex $tour end])
        set best [lindex $open 0]
        foreach group $open {
            if {[scan_distance $here $scan_centroid($group)] < [scan_distance $here $scan_centroid($best)]} {
                set best $group
            }
        }
        lappend tour $best
        set open [lsearch -all -inline -not -exact $open $best]
    }
    if {$last ne $first} {
        lappend tour $last
    }

    set count [llength $tour]
    set better 1
    while {$better} {
        set better 0
        for {set i 1} {$i < $count - 2} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set a $scan_centroid([lindex $tour [expr {$i - 1}]])
                set b $scan_centroid([lindex $tour $i])
                set c $scan_centroid([lindex $tour $j])
                set d $scan_centroid([lindex $tour [expr {$j + 1}]])
                if {[scan_distance $a $c] + [scan_distance $b $d] < [scan_distance $a $b] + [scan_distance $c $d]} {
                    set tour [concat [lrange $tour 0 [expr {$i - 1}]] \
                        [lreverse [lrange $tour $i $j]] [lrange $tour [expr {$j + 1}] end]]
                    set better 1
                }
            }
        }
    }
    return $tour
}

proc scan_walk {flops start} {
    set order {}
    set here $start
    while {[llength $flops] > 0} {
        set best [lindex $flops 0]
        foreach flop $flops {
            if {[scan_distance $here [scan_center $flop]] < [scan_distance $here [scan_center $best]]} {
                set best $flop
            }
        }
        lappend order $best
        set here [scan_center $best]
        set flops [lsearch -all -inline -not -exact $flops $best]
    }
    return $order
}

# ORDER BY LEAF
# The first and last flops stay in place. Each heads or closes its leaf's group when that leaf has
# other flops in the chain. Within a group the flops follow the nearest neighbour.
proc scan_order_by_leaf {flops} {
    global scan_centroid
    set first [lindex $flops 0]
    set last [lindex $flops end]
    array unset members
    array unset scan_centroid
    foreach flop [lrange $flops 1 end-1] {
        lappend members([scan_leaf $flop]) $flop
    }
    set start_group start:[scan_leaf $first]
    set end_group end:[scan_leaf $last]
    set members($start_group) [list $first]
    set members($end_group) [list $last]
    if {[info exists members([scan_leaf $first])]} {
        set members($start_group) [concat [list $first] $members([scan_leaf $first])]
        unset members([scan_leaf $first])
    }
    if {[info exists members([scan_leaf $last])] && [scan_leaf $last] ne [scan_leaf $first]} {
        set members($end_group) [concat $members([scan_leaf $last]) [list $last]]
        unset members([scan_leaf $last])
    }
    foreach group [array names members] {
        set xs [lmap flop $members($group) {lindex [scan_center $flop] 0}]
        set ys [lmap flop $members($group) {lindex [scan_center $flop] 1}]
        set scan_centroid($group) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }

    set order {}
    set here [scan_center $first]
    foreach group [scan_group_tour [array names members] $start_group $end_group] {
        if {$group eq $start_group} {
            set order [concat [list $first] [scan_walk [lrange $members($group) 1 end] $here]]
        } elseif {$group eq $end_group} {
            lappend order {*}[scan_walk [lrange $members($group) 0 end-1] $here] $last
        } else {
            lappend order {*}[scan_walk $members($group) $here]
        }
        set here [scan_center [lindex $order end]]
    }
    if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
        utl::error FLW 972 "reordered chain lost flops ([llength $order] of [llength $flops])"
    }
    return $order
}

# RESTITCH
foreach index [lsort -integer [array names ::scan_chain]] {
    set order [scan_order_by_leaf $::scan_chain($index)]
    foreach flop $order {
        [$flop findITerm SI] disconnect
    }
    set previous $::scan_head($index)
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        if {[info exists ::scan_next_net($flop)]} {
            set previous $::scan_next_net($flop)
        } else {
            set previous [[$flop findITerm QN] getNet]
        }
    }
}

# CHAINS AS RESTITCHED
# A first synchronizer stage at a chain's end would put a metastable value on scan_out.
set lengths_before [lmap index [lsort -integer [array names ::scan_chain]] {llength $::scan_chain($index)}]
if {[scan_trace] != $chain_count} {
    utl::error FLW 973 "chain count changed after the restitch"
}
set lengths [lmap index [lsort -integer [array names ::scan_chain]] {llength $::scan_chain($index)}]
if {$lengths ne $lengths_before} {
    utl::error FLW 974 "chain lengths changed from $lengths_before to $lengths"
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %6s %7s %6s  %-s" chain length leaves shared "first flop / last flop"]
set all_pairs 0
set all_shared 0
foreach index [lsort -integer [array names ::scan_chain]] {
    set chain $::scan_chain($index)
    set last [lindex $chain end]
    if {[string match *first_stage* [$last getName]]} {
        utl::error FLW 975 "chain $index ends on [$last getName]"
    }
    set shared 0
    for {set position 1} {$position < [llength $chain]} {incr position} {
        if {[scan_leaf [lindex $chain $position]] eq [scan_leaf [lindex $chain $position-1]]} {
            incr shared
        }
    }
    set leaves [llength [lsort -unique [lmap flop $chain {scan_leaf $flop}]]]
    incr all_pairs [expr {[llength $chain] - 1}]
    incr all_shared $shared
    puts $report [format "%-5d %6d %7d %6d  %s / %s" $index [llength $chain] $leaves $shared \
        [[lindex $chain 0] getName] [$last getName]]
}
puts $report "\nChains ordered by clock leaf after the tree. Leaves counts the leaf drivers along a chain,"
puts $report "and shared the shift paths whose two flops hang on one leaf driver."
close $report
utl::info FLW 976 "scan chains ordered by leaf: $chain_count chains, $flops_before flops, $all_shared of $all_pairs shift paths on a shared leaf"
