# The flow sources this file inside a procedure, so what the procedures share is global.
global block micron gate_levels
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SETTINGS
# Sizes are sinks or buffers per driver, spans half perimeters in um. Any of them can be set
# before this file is sourced.
foreach {name value} {
    clock_leaf_size 40
    clock_leaf_span 60
    clock_region_size 16
    clock_region_span 80
    clock_gate_fanout 10
    clock_gate_load 35
    clock_gate_branch_size 16
    clock_gate_branch_span 80
    clock_gate_region_size 4
    clock_gate_region_span 160
    clock_drive_size 5
    clock_root_size 4
    clock_root_pull 0.6
    clock_west_pull 0.5
    clock_spine_master BUFx24_ASAP7_75t_SL
    clock_spine_channels {1 40 3 70}
    clock_east_offset 22
    clock_core_y 104
    clock_gate_y 65
    clock_stub_max 80
    clock_stage_length 25
    clock_delay_master BUFx4_ASAP7_75t_SL
    clock_delay_step 26
    clock_delay_slack 0
} {
    global $name
    if {![info exists ::$name]} {
        set ::$name $value
    }
}
# Clock buffers and the load in fF up to which each is taken.
if {![info exists ::clock_buffers]} {
    set ::clock_buffers {BUFx4_ASAP7_75t_SL 8 BUFx8_ASAP7_75t_SL 16 BUFx12_ASAP7_75t_SL 28
        BUFx16f_ASAP7_75t_SL 45 BUFx24_ASAP7_75t_SL 1e9}
}
set ::clock_buffer_count 0
set ::clock_net_count 0

# GEOMETRY
set core [$block getCoreArea]
set ::core_box [list [expr {[$core xMin] / double($micron)}] [expr {[$core yMin] / double($micron)}] \
    [expr {[$core xMax] / double($micron)}] [expr {[$core yMax] / double($micron)}]]
set ::macro_boxes {}
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
        [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]] x0 y0 x1 y1
    lappend ::macro_boxes [list [expr {$x0 - 2.5}] [expr {$y0 - 2.5}] [expr {$x1 + 2.5}] [expr {$y1 + 2.5}]]
    lappend columns [list $x0 $x1]
}

# Channels are the gaps of at least 10 um between macro columns, the east region what lies
# beyond the last column.
set ::channels {}
set edge -1
foreach column [lsort -real -index 0 $columns] {
    lassign $column x0 x1
    if {$edge >= 0 && $x0 - $edge >= 10} {
        lappend ::channels [expr {($edge + $x0) / 2.0}]
    }
    set edge [expr {max($edge, $x1)}]
}
set ::east_edge $edge

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# A point inside a macro or its halo moves to the nearest free point beside it.
proc legal_point {x y} {
    lassign $::core_box cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0 + 1.0), $cx1 - 2.0)}]
    set y [expr {min(max($y, $cy0 + 0.5), $cy1 - 1.0)}]
    foreach box $::macro_boxes {
        if {![inside $box $x $y]} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set best {}
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $candidate px py
            if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1} {
                continue
            }
            set free 1
            foreach other $::macro_boxes {
                if {[inside $other $px $py]} {
                    set free 0
                }
            }
            if {!$free} {
                continue
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq {} || $distance < [lindex $best 2]} {
                set best [list $px $py $distance]
            }
        }
        if {$best ne {}} {
            lassign $best x y
        }
    }
    return [list $x $y]
}

proc new_net {prefix} {
    set net [odb::dbNet_create $::block "${prefix}_[incr ::clock_net_count]"]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {prefix master x y} {
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $cell "${prefix}_[incr ::clock_buffer_count]"]
    lassign [legal_point $x $y] x y
    $inst setLocation [expr {round($x * $::micron - [$cell getWidth] / 2)}] \
        [expr {round($y * $::micron - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    $inst setSourceType TIMING
    return $inst
}

proc pin_capacitance {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![info exists ::pin_caps($key)]} {
        set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return $::pin_caps($key)
}

proc pick_buffer {load {smallest BUFx4_ASAP7_75t_SL}} {
    set allowed 0
    foreach {master limit} $::clock_buffers {
        if {$master eq $smallest} {
            set allowed 1
        }
        if {$allowed && $load <= $limit} {
            return $master
        }
    }
}

# An item is {x y iterm capacitance}: a clock pin that the next level up drives.
proc spread {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Recursive bisection across the longer side, into parts of at most size items within a half
# perimeter of span.
proc bisect {items size span} {
    set count [llength $items]
    lassign [spread $items] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$count <= $size && $width + $height <= $span || $count < 2} {
        return [list $items]
    }
    set parts [expr {max(2, ($count + $size - 1) / $size)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    set cut [expr {max(1, ($parts / 2) * $count / $parts)}]
    concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [bisect [lrange $sorted $cut end] $size $span]
}

proc wire_estimate {items x y} {
    lassign [spread [concat $items [list [list $x $y]]]] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    expr {max($width + $height, 0.7 * sqrt([llength $items] * $width * $height) + ($width + $height) / 2.0)}
}

# One driver for each cluster, placed at the cluster's centre.
proc drive_items {items prefix size span {fixed {}}} {
    set drivers {}
    foreach cluster [bisect $items $size $span] {
        set sx 0.0
        set sy 0.0
        set load 0.0
        foreach item $cluster {
            lassign $item x y iterm cap
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            set load [expr {$load + $cap}]
        }
        set cx [expr {$sx / [llength $cluster]}]
        set cy [expr {$sy / [llength $cluster]}]
        set load [expr {$load + 0.172 * [wire_estimate $cluster $cx $cy]}]
        if {$fixed ne {}} {
            set master $fixed
        } elseif {[string match *_leaf $prefix]} {
            set master [pick_buffer $load]
        } else {
            set master [pick_buffer $load BUFx8_ASAP7_75t_SL]
        }
        set inst [new_buffer $prefix $master $cx $cy]
        set net [new_net ${prefix}_net]
        [$inst findITerm Y] connect $net
        lassign [location $inst] dx dy
        foreach item $cluster {
            lassign $item x y iterm
            $iterm disconnect
            connect_far $iterm $net $dx $dy $x $y
        }
        set input [$inst findITerm A]
        lappend drivers [list $dx $dy $input [pin_capacitance $input]]
    }
    return $drivers
}

proc item_of {iterm} {
    lassign [$iterm getAvgXY] ok x y
    list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}] $iterm [pin_capacitance $iterm]
}

# Macro clock pins are 25 fF each, as much as 50 flops, so each gets a buffer of its own
# beside the pin, in the channel that the pin faces.
proc macro_drivers {iterms prefix} {
    set drivers {}
    foreach iterm $iterms {
        lassign [item_of $iterm] x y
        set inst [new_buffer $prefix BUFx12_ASAP7_75t_SL $x [expr {$y - 3.0}]]
        set net [new_net ${prefix}_net]
        [$inst findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        set input [$inst findITerm A]
        lappend drivers [list {*}[location $inst] $input [pin_capacitance $input]]
    }
    return $drivers
}

# A load far from its driver is reached through repeaters at most clock_stub_max apart,
# along the horizontal run first and the vertical one after it.
proc connect_far {iterm net from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count [expr {int(ceil($length / $::clock_stub_max)) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set run [expr {$length * $i / ($count + 1)}]
        set dx [expr {abs($to_x - $from_x)}]
        if {$run <= $dx} {
            set x [expr {$from_x + ($to_x > $from_x ? $run : -$run)}]
            set y $from_y
        } else {
            set x $to_x
            set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($run - $dx)}]
        }
        set repeater [new_buffer clk_stub $::clock_spine_master $x $y]
        [$repeater findITerm A] connect $net
        set net [new_net clk_stub_net]
        [$repeater findITerm Y] connect $net
    }
    $iterm connect $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]
}

# Flop and macro clock pins on a net, and clock gates among its loads.
proc clock_loads {net} {
    set flops {}
    set macros {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK"} {
            lappend macros $iterm
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates [$iterm getInst]
        } elseif {[$master isSequential]} {
            lappend flops $iterm
        } else {
            utl::error FLW 943 "[[$iterm getInst] getName] ([$master getName]) on clock net [$net getName]"
        }
    }
    list $flops $macros $gates
}

# GATED BRANCHES
# Each clock gate gets its own levels down to its flops first. A gate with d levels below it
# stands at level d + 1 of the free tree, so that both see the same number of stages.
set clock_net [[$block findBTerm core_clk] getNet]
lassign [clock_loads $clock_net] free_flops free_macros gates
set gate_levels [dict create]
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    lassign [clock_loads $output] flops macros
    set prefix clk_[regsub -all {[^A-Za-z0-9]+} [string map {.u_icg {}} [$gate getName]] _]
    set items [concat [drive_items [lmap iterm $flops {item_of $iterm}] ${prefix}_leaf \
        $clock_leaf_size $clock_leaf_span] [macro_drivers $macros ${prefix}_macro]]
    set depth 1
    while {[llength $items] > $clock_gate_fanout} {
        if {$depth == 1} {
            set next [drive_items $items ${prefix}_branch $clock_gate_branch_size $clock_gate_branch_span]
        } else {
            set next [drive_items $items ${prefix}_region $clock_gate_region_size $clock_gate_region_span]
        }
        incr depth
        set items $next
    }
    # A gate whose branches load it with more than clock_gate_load fF drives them through
    # BUFx24 buffers, each for up to clock_drive_size branches.
    set load 0.0
    foreach item $items {
        set load [expr {$load + [lindex $item 3]}]
    }
    lassign [spread $items] x0 y0 x1 y1
    set load [expr {$load + 0.172 * [wire_estimate $items [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]}]
    if {$load > $clock_gate_load} {
        set items [drive_items $items ${prefix}_drive $clock_drive_size 1e9 BUFx24_ASAP7_75t_SL]
        incr depth
    }
    set load 0.0
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 0]}]
        set sy [expr {$sy + [lindex $item 1]}]
        set load [expr {$load + [lindex $item 3]}]
    }
    set cx [expr {$sx / [llength $items]}]
    set cy [expr {$sy / [llength $items]}]
    set load [expr {$load + 0.172 * [wire_estimate $items $cx $cy]}]
    set master [expr {$load <= 15 ? "ICGx4_ASAP7_75t_SL" : "ICGx8DC_ASAP7_75t_SL"}]
    $gate swapMaster [[ord::get_db] findMaster $master]
    set cell [$gate getMaster]
    lassign [legal_point $cx $cy] cx cy
    $gate setLocation [expr {round($cx * $micron - [$cell getWidth] / 2)}] \
        [expr {round($cy * $micron - [$cell getHeight] / 2)}]
    $gate setPlacementStatus PLACED
    foreach item $items {
        lassign $item x y iterm
        connect_far $iterm $output $cx $cy $x $y
    }
    dict lappend gate_levels [expr {$depth + 1}] [item_of [$gate findITerm CLK]]
    utl::info FLW 940 [format "%s: %d flops, %d macros, %d levels, %s at %.1f %.1f" [$gate getName] \
        [llength $flops] [llength $macros] $depth $master $cx $cy]
}

# FREE TREE
# Free flops and the bank macros get leaves and one level of region buffers. Gates with one
# level of their own stand beside the region buffers.
proc gates_at {levels} {
    set found {}
    dict for {level items} $::gate_levels {
        if {$level in $levels} {
            set found [concat $found $items]
        }
    }
    return $found
}
set items [concat [drive_items [lmap iterm $free_flops {item_of $iterm}] clk_leaf \
    $clock_leaf_size $clock_leaf_span] [macro_drivers $free_macros clk_macro]]
set items [concat [drive_items $items clk_region $clock_region_size $clock_region_span] [gates_at 2]]
set deep_gates [gates_at 3]
set deeper_gates [gates_at {4 5 6 7 8}]

# SPINE
# From the pin in the south-west corner the spine runs through the channels. Each repeater
# drives the next one and root buffers beside it, so that the branches of a channel do not
# load the spine. The last one drives two repeaters at the edge of the east region: one for
# the region buffers there, one for the clock gates whose own trees have two levels, which
# then see as many stages as the free flops.
if {![info exists ::clock_spine]} {
    set ::clock_spine [list [list [expr {[lindex $::channels 0] - 6.5}] 2.0]]
    foreach {index y} $::clock_spine_channels {
        lappend ::clock_spine [list [lindex $::channels $index] $y]
    }
}
set taps {}
set feed $clock_net
foreach point $::clock_spine {
    lassign $point x y
    set inst [new_buffer clk_spine $::clock_spine_master $x $y]
    [$inst findITerm A] connect $feed
    set feed [new_net clk_spine_net]
    [$inst findITerm Y] connect $feed
    lappend taps [list $x $y $feed]
}
set east_x [expr {$::east_edge + $::clock_east_offset}]
set east_taps {}
foreach y [list $::clock_core_y $::clock_gate_y] {
    set inst [new_buffer clk_spine $::clock_spine_master $east_x $y]
    [$inst findITerm A] connect $feed
    set net [new_net clk_spine_net]
    [$inst findITerm Y] connect $net
    lappend east_taps [list $east_x $y $net]
}

# Path length from the pin, with each repeater that a long branch needs counted as wire of the
# same delay.
proc path_cost {reach tx ty x y} {
    set length [expr {abs($tx - $x) + abs($ty - $y)}]
    expr {$reach + $length + $::clock_stage_length * int(ceil($length / $::clock_stub_max))}
}

set attached [dict create]
set reaches {}
set reach 0.0
lassign [list 2.0 0.0] px py
foreach tap $taps {
    lassign $tap tx ty
    set reach [expr {$reach + abs($tx - $px) + abs($ty - $py)}]
    lassign [list $tx $ty] px py
    lappend reaches $reach
}
lassign [lindex $east_taps 0] ex ey
set east_reach [expr {$reach + abs($ex - $px) + abs($ey - $py)}]
# Gates with two levels of their own hang on the east repeater for gates, gates with three on
# the tap buffer of a spine repeater.
proc tap_net {index} {
    if {![dict exists $::tap_nets $index]} {
        lassign [lindex $::taps $index] sx sy spine_net
        set tap [new_buffer clk_tap $::clock_spine_master [expr {$sx + 1.5}] $sy]
        [$tap findITerm A] connect $spine_net
        set net [new_net clk_tap_net]
        [$tap findITerm Y] connect $net
        dict set ::tap_nets $index [list {*}[location $tap] $net]
    }
    dict get $::tap_nets $index
}
set ::tap_nets [dict create]
set ::taps $taps
foreach item [concat $items $deep_gates $deeper_gates] {
    lassign $item x y iterm
    if {$x >= $::east_edge} {
        if {$item in $deeper_gates} {
            lassign [tap_net [expr {[llength $taps] - 1}]] tx ty net
            connect_far $iterm $net $tx $ty $x $y
        } elseif {$item in $deep_gates} {
            lassign [lindex $east_taps 1] gx gy gate_net
            connect_far $iterm $gate_net $gx $gy $x $y
        } else {
            dict lappend attached east $item
        }
        continue
    }
    # In the west, the tap that gives the shortest path from the pin, not the nearest one.
    set best [list east [path_cost $east_reach $ex $ey $x $y]]
    for {set i 0} {$i < [llength $taps]} {incr i} {
        lassign [lindex $taps $i] tx ty
        set distance [path_cost [lindex $reaches $i] $tx $ty $x $y]
        if {$distance < [lindex $best 1]} {
            set best [list $i $distance]
        }
    }
    set index [lindex $best 0]
    if {$index ne "east" && $item in $deeper_gates} {
        lassign [tap_net $index] tx ty net
        connect_far $iterm $net $tx $ty $x $y
    } else {
        dict lappend attached $index $item
    }
}

dict for {key group} $attached {
    if {$key eq "east"} {
        lassign [lindex $east_taps 0] tx ty net
        set pull $::clock_root_pull
    } else {
        # Branches of a channel hang on a tap buffer beside the spine repeater, so that they do
        # not load the spine.
        lassign [tap_net $key] tx ty net
        set pull $::clock_west_pull
    }
    foreach cluster [bisect $group $::clock_root_size 1e9] {
        set sx 0.0
        set sy 0.0
        foreach item $cluster {
            set sx [expr {$sx + [lindex $item 0]}]
            set sy [expr {$sy + [lindex $item 1]}]
        }
        set cx [expr {$tx + $pull * ($sx / [llength $cluster] - $tx)}]
        set cy [expr {$ty + $pull * ($sy / [llength $cluster] - $ty)}]
        set root [new_buffer clk_root $::clock_spine_master $cx $cy]
        lassign [location $root] rx ry
        connect_far [$root findITerm A] $net $tx $ty $rx $ry
        set branch [new_net clk_root_net]
        [$root findITerm Y] connect $branch
        foreach item $cluster {
            lassign $item x y iterm
            connect_far $iterm $branch $rx $ry $x $y
        }
    }
}
utl::info FLW 941 "core_clk tree: $::clock_buffer_count buffers, [llength $taps] spine repeaters in the channels"

# BALANCE
# Registers near the pin and small branches are reached early. Below every net of the tree,
# each branch whose latest register is more than a step ahead of its latest sibling gets a
# chain of small buffers in front of it. Padding a branch up to its siblings leaves the latest
# arrival of their parent as it was, so one timing pass gives every chain.
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match ICG* [$master getName]])}
}

# With both corners loaded the early arrival is the fast corner's, so the late arrival of the
# slow corner is the figure that is balanced.
proc late_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    expr {[get_property $pin arrival_max_rise] * [sta::unit_scale time] * 1e12}
}

# Latest register below a driver, and the branches of each net below it.
proc analyse {inst} {
    set latest -1e30
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set branches {}
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_sink $iterm]} {
                set arrival [late_arrival $iterm]
            } else {
                set arrival [analyse [$iterm getInst]]
                lappend branches [list $iterm $arrival]
            }
            set latest [expr {max($latest, $arrival)}]
        }
        if {[llength $branches]} {
            lappend ::clock_nets [list $latest $branches]
        }
    }
    return $latest
}

proc delay_chain {iterm count} {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set x [expr {$x / double($::micron)}]
    set y [expr {$y / double($::micron)}]
    for {set i 0} {$i < $count} {incr i} {
        set inst [new_buffer clk_delay $::clock_delay_master [expr {$x - 1.0 - 0.6 * $i}] $y]
        [$inst findITerm A] connect $net
        set net [new_net clk_delay_net]
        [$inst findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
set ::clock_nets {}
set first [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
set latest [analyse $first]
set added 0
foreach entry $::clock_nets {
    lassign $entry net_latest branches
    foreach branch $branches {
        lassign $branch iterm arrival
        set count [expr {int(($net_latest - $arrival + $::clock_delay_slack) / $::clock_delay_step)}]
        if {$count > 0} {
            delay_chain $iterm $count
            incr added $count
        }
    }
}
unset_propagated_clock [get_clocks core_clk]
utl::info FLW 942 [format "balanced to %.1f ps with %d delay buffers" $latest $added]
