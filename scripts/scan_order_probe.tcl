# INPUT
# The stage database, its SDC and the platform copy come from the environment. With
# SCAN_ORDER_RESTITCH=1 the chains are ordered by leaf, and with SCAN_ORDER_REPAIR=1 the flow's
# repair follows, with HOLD_SLACK_MARGIN, SETUP_SLACK_MARGIN, TNS_END_PERCENT and DONT_USE_CELLS
# as the flow sets them. SCAN_ORDER_OUTPUT_ODB and SCAN_ORDER_REPAIRED_ODB keep the database
# before and after the repair.
foreach name {SCAN_ORDER_ODB SCAN_ORDER_SDC SCAN_ORDER_PLATFORM} {
    if {![info exists ::env($name)]} {
        utl::error FLW 960 "$name is not set"
    }
}
set restitch [expr {[info exists ::env(SCAN_ORDER_RESTITCH)] && $::env(SCAN_ORDER_RESTITCH)}]
set repair [expr {[info exists ::env(SCAN_ORDER_REPAIR)] && $::env(SCAN_ORDER_REPAIR)}]
set platform $::env(SCAN_ORDER_PLATFORM)

# LIBRARIES
# The flow's two corners, LVT, RVT and SLVT in that order, and the typical macro views at both.
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
            set path $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib
            if {![file exists $path]} {
                append path .gz
            }
            read_liberty -corner $corner $path
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_128x64.lib
}

# DESIGN
read_db $::env(SCAN_ORDER_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SCAN_ORDER_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M6

# HOLD BUFFERS OFF
# The stage database already carries the repair of the tree step. Its hold buffers are taken
# out so that the chains are judged as the tree left them. Setup repair and sizing stay.
proc buffer_pins {inst} {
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

set removed 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    lassign [buffer_pins $inst] input output
    set source [$input getNet]
    set sink [$output getNet]
    $input disconnect
    $output disconnect
    foreach iterm [$sink getITerms] {
        $iterm disconnect
        $iterm connect $source
    }
    foreach bterm [$sink getBTerms] {
        $bterm connect $source
    }
    odb::dbNet_destroy $sink
    odb::dbInst_destroy $inst
    incr removed
}
utl::info FLW 961 "$removed hold buffers removed"

# CHAINS
# A chain is followed from its scan input through buffers to the SI pin of each flop in turn.
# Clock buffers are not followed, so a chain never strays into the tree. The net that feeds the
# next SI is kept per flop, because setup repair put a buffer behind some QN pins to take the
# scan load off a critical net.
proc is_data_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {^(BUF|HB)} $master] && ![string match clk* [$inst getName]]}
}

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [[$inst getMaster] isSequential]} {
            lappend found $iterm
        } elseif {[is_data_buffer $inst]} {
            lassign [buffer_pins $inst] input output
            if {[$output getNet] ne "NULL"} {
                set found [concat $found [scan_loads [$output getNet]]]
            }
        }
    }
    return $found
}

proc trace_chains {} {
    global block chain head scan_net
    set chains 0
    while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
        set chain($chains) {}
        set net [$port getNet]
        set head($chains) {}
        while {[llength [set loads [scan_loads $net]]] > 0} {
            if {[llength $loads] > 1} {
                utl::error FLW 962 "[$net getName] reaches [llength $loads] scan inputs"
            }
            set flop [[lindex $loads 0] getInst]
            if {$head($chains) eq {}} {
                set head($chains) [[lindex $loads 0] getNet]
            } else {
                set scan_net([lindex $chain($chains) end]) [[lindex $loads 0] getNet]
            }
            lappend chain($chains) $flop
            set net [[$flop findITerm QN] getNet]
        }
        incr chains
    }
    return $chains
}

proc leaf_of {flop} {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    [$driver getInst] getName
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Shared-leaf pairs, leaf groups, and the SI wire as flop-to-flop distances (um).
proc chain_summary {label} {
    global chain micron
    set pairs 0
    set shared 0
    set length 0
    set flops 0
    set groups 0
    set buffered 0
    set longest 0
    foreach index [lsort -integer [array names chain]] {
        set previous {}
        set leaves {}
        foreach flop $chain($index) {
            set leaf [leaf_of $flop]
            lappend leaves $leaf
            incr flops
            if {$previous ne {}} {
                incr pairs
                if {[leaf_of $previous] eq $leaf} {
                    incr shared
                }
                if {[[$flop findITerm SI] getNet] ne [[$previous findITerm QN] getNet]} {
                    incr buffered
                }
                set hop [distance [center $previous] [center $flop]]
                set length [expr {$length + $hop}]
                set longest [expr {max($longest, $hop)}]
            }
            set previous $flop
        }
        incr groups [llength [lsort -unique $leaves]]
    }
    utl::info FLW 963 [format "%s: %d chains, %d flops, %d pairs, %d on a shared leaf, %d leaf groups, SI wire %.0f um, longest hop %.1f um, %d SI pins behind a buffer" \
        $label [array size chain] $flops $pairs $shared $groups [expr {double($length) / $micron}] \
        [expr {double($longest) / $micron}] $buffered]
}

# HOLD ON THE SHIFT PATHS
# Every SI pin of a chain, at the fast corner. Misses are counted at zero and at the repair
# margin, and split by whether the flop shares its leaf with the flop before it.
proc shift_hold {label} {
    global chain
    set shared_pin {}
    foreach index [array names chain] {
        set previous {}
        foreach flop $chain($index) {
            dict set shared_pin [$flop getName] \
                [expr {$previous ne {} && [leaf_of $previous] eq [leaf_of $flop]}]
            set previous $flop
        }
    }
    set pins {}
    foreach pin [all_registers -data_pins] {
        if {[string match */SI [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set ends [find_timing_paths -path_delay min -scenes fast -to $pins -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e6]
    set margin [expr {([info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0) * 1e-12}]
    array set count {timed 0 miss,1 0 miss,0 0 short,1 0 short,0 0}
    set total 0.0
    set worst 1.0
    set worst_pin none
    foreach end $ends {
        set slack [$end slack]
        set name [[sta::sta_to_db_inst [[$end pin] instance]] getName]
        set shared [expr {[dict exists $shared_pin $name] && [dict get $shared_pin $name]}]
        incr count(timed)
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [$end pin]]
        }
        if {$slack < $margin} {
            incr count(short,$shared)
        }
        if {$slack < 0} {
            incr count(miss,$shared)
            set total [expr {$total + $slack}]
        }
    }
    utl::info FLW 964 [format "%s: %d of %d SI pins timed, %d hold misses (%d on a shared leaf), TNS %.1f ps, %d below %.0f ps (%d on a shared leaf), worst %.2f ps at %s" \
        $label $count(timed) [llength $pins] [expr {$count(miss,0) + $count(miss,1)}] $count(miss,1) \
        [expr {$total * 1e12}] [expr {$count(short,0) + $count(short,1)}] [expr {$margin * 1e12}] \
        $count(short,1) [expr {$worst * 1e12}] $worst_pin]
}

proc design_slack {label} {
    set fast [sta::find_scene fast]
    set slow [sta::find_scene slow]
    utl::info FLW 965 [format "%s: worst hold %.2f ps (fast), worst setup %.2f ps (slow), setup TNS %.1f ps" \
        $label [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
        [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}]]
}

set chain_count [trace_chains]
estimate_parasitics -placement
chain_summary "by location"
shift_hold "by location"
design_slack "by location"

# ORDER BY LEAF
# Each chain keeps its ports, its first and last flop and its set of flops. The leaf groups in
# between are toured from the first flop's group to the last flop's, nearest first and then
# improved by segment reversal. Within a group the flops follow the nearest neighbour.
proc group_tour {groups first last} {
    global centroid
    set tour [list $first]
    set open [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $groups $first] $last]
    while {[llength $open] > 0} {
        set here $centroid([lindex $tour end])
        set best [lindex $open 0]
        foreach group $open {
            if {[distance $here $centroid($group)] < [distance $here $centroid($best)]} {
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
                set a $centroid([lindex $tour [expr {$i - 1}]])
                set b $centroid([lindex $tour $i])
                set c $centroid([lindex $tour $j])
                set d $centroid([lindex $tour [expr {$j + 1}]])
                if {[distance $a $c] + [distance $b $d] < [distance $a $b] + [distance $c $d]} {
                    set tour [concat [lrange $tour 0 [expr {$i - 1}]] \
                        [lreverse [lrange $tour $i $j]] [lrange $tour [expr {$j + 1}] end]]
                    set better 1
                }
            }
        }
    }
    return $tour
}

proc walk {flops start} {
    set order {}
    set here $start
    while {[llength $flops] > 0} {
        set best [lindex $flops 0]
        foreach flop $flops {
            if {[distance $here [center $flop]] < [distance $here [center $best]]} {
                set best $flop
            }
        }
        lappend order $best
        set here [center $best]
        set flops [lsearch -all -inline -not -exact $flops $best]
    }
    return $order
}

proc order_by_leaf {flops} {
    global centroid
    set first [lindex $flops 0]
    set last [lindex $flops end]
    array unset members
    array unset centroid
    foreach flop [lrange $flops 1 end-1] {
        lappend members([leaf_of $flop]) $flop
    }
    # The first and last flops are groups of their own ends, joined to their leaf's group
    # when that leaf has other flops in the chain.
    set start_group start:[leaf_of $first]
    set end_group end:[leaf_of $last]
    set members($start_group) [list $first]
    set members($end_group) [list $last]
    if {[info exists members([leaf_of $first])]} {
        set members($start_group) [concat [list $first] $members([leaf_of $first])]
        unset members([leaf_of $first])
    }
    if {[info exists members([leaf_of $last])] && [leaf_of $last] ne [leaf_of $first]} {
        set members($end_group) [concat $members([leaf_of $last]) [list $last]]
        unset members([leaf_of $last])
    }
    foreach group [array names members] {
        set xs [lmap flop $members($group) {lindex [center $flop] 0}]
        set ys [lmap flop $members($group) {lindex [center $flop] 1}]
        set centroid($group) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }

    set order {}
    set here [center $first]
    foreach group [group_tour [array names members] $start_group $end_group] {
        if {$group eq $start_group} {
            set order [concat [list $first] [walk [lrange $members($group) 1 end] $here]]
        } elseif {$group eq $end_group} {
            lappend order {*}[walk [lrange $members($group) 0 end-1] $here] $last
        } else {
            lappend order {*}[walk $members($group) $here]
        }
        set here [center [lindex $order end]]
    }
    if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
        utl::error FLW 966 "reordered chain lost flops ([llength $order] of [llength $flops])"
    }
    return $order
}

if {$restitch} {
    foreach index [lsort -integer [array names chain]] {
        set order [order_by_leaf $chain($index)]
        foreach flop $order {
            [$flop findITerm SI] disconnect
        }
        set previous $head($index)
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            if {[info exists scan_net($flop)]} {
                set previous $scan_net($flop)
            } else {
                set previous [[$flop findITerm QN] getNet]
            }
        }
    }
    array unset chain
    array unset scan_net
    if {[trace_chains] != $chain_count} {
        utl::error FLW 967 "chain count changed after the restitch"
    }
    estimate_parasitics -placement
    chain_summary "by leaf"
    shift_hold "by leaf"
    design_slack "by leaf"
}

if {[info exists ::env(SCAN_ORDER_OUTPUT_ODB)]} {
    write_db $::env(SCAN_ORDER_OUTPUT_ODB)
}

# FLOW REPAIR
# The command of the tree step's hook (repair_timing_helper), with the flow's don't-use list.
if {$repair} {
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -repair_tns $::env(TNS_END_PERCENT) -verbose
    set inserted 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr inserted
        }
    }
    utl::info FLW 968 "$inserted hold buffers after repair"
    set label [expr {$restitch ? "repaired, by leaf" : "repaired, by location"}]
    shift_hold $label
    design_slack $label
    if {[info exists ::env(SCAN_ORDER_REPAIRED_ODB)]} {
        write_db $::env(SCAN_ORDER_REPAIRED_ODB)
    }
}
