# SPARE CELLS
# Modules of spare cells for metal-only ECOs, on a grid over every standard-cell area. Each area
# is a rectangle of the core outside the macros and their halos, and gets the fewest modules in
# rows and columns that put every point of it within FOC_SPARE_GRID_REACH um of a module's
# centre. Inputs are tied low, outputs stay open. Gates, their tie cells and tie nets are listed
# in ::spare_kept, to be made dont_touch once the supplies are connected. Flops are not, because
# a dont_touch flop stops the tree builder (ODB-0370).

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix $::env(FOC_SPARE_PREFIX)
set reach $::env(FOC_SPARE_GRID_REACH)
set halo $::env(FOC_SPARE_MACRO_HALO)

proc spare_um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FREE AREAS
# Bands between the macros' y edges, each split into the x spans that no macro covers; spans of
# one x extent in consecutive bands are merged.
set core [$block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set macro_boxes {}
set edges_y [list [lindex $core_box 1] [lindex $core_box 3]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set macro [list [expr {[spare_um [$box xMin]] - $halo}] [expr {[spare_um [$box yMin]] - $halo}] \
        [expr {[spare_um [$box xMax]] + $halo}] [expr {[spare_um [$box yMax]] + $halo}]]
    lappend macro_boxes $macro
    foreach y [list [lindex $macro 1] [lindex $macro 3]] {
        if {$y > [lindex $core_box 1] && $y < [lindex $core_box 3]} {
            lappend edges_y $y
        }
    }
}
set edges_y [lsort -real -unique $edges_y]

set open {}
set areas {}
for {set index 0} {$index < [llength $edges_y] - 1} {incr index} {
    set bottom [lindex $edges_y $index]
    set top [lindex $edges_y [expr {$index + 1}]]
    set middle [expr {($bottom + $top) / 2.0}]
    set blocked {}
    foreach macro $macro_boxes {
        if {[lindex $macro 1] < $middle && [lindex $macro 3] > $middle} {
            lappend blocked [list [lindex $macro 0] [lindex $macro 2]]
        }
    }
    set spans {}
    set x [lindex $core_box 0]
    foreach span [lsort -real -index 0 $blocked] {
        if {[lindex $span 0] > $x} {
            lappend spans [list $x [lindex $span 0]]
        }
        set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [lindex $core_box 2]} {
        lappend spans [list $x [lindex $core_box 2]]
    }
    set next {}
    foreach span $spans {
        set merged 0
        foreach item $open {
            if {[lindex $item 0] eq $span} {
                lappend next [list $span [lindex $item 1] $top]
                set merged 1
            }
        }
        if {!$merged} {
            lappend next [list $span $bottom $top]
        }
    }
    foreach item $open {
        if {[lsearch -exact -index 0 $next [lindex $item 0]] < 0} {
            lappend areas $item
        }
    }
    set open $next
}
set areas [concat $areas $open]

# GRID
# For each area the module count nx * ny is the least whose half cell diagonal is within reach.
set centres {}
foreach area [lsort -real -index 1 [lsort -real -index {0 0} $areas]] {
    lassign $area span bottom top
    lassign $span west east
    set width [expr {$east - $west}]
    set height [expr {$top - $bottom}]
    if {$width < 2.0 || $height < 2.0} {
        continue
    }
    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
        set half_width [expr {$width / (2.0 * $columns)}]
        if {$half_width >= $reach} {
            continue
        }
        set rows [expr {int(ceil($height / (2.0 * sqrt($reach * $reach - $half_width * $half_width))))}]
        if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows]
        }
    }
    lassign $best columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend centres [list [expr {$west + ($column + 0.5) * $width / $columns}] \
                [expr {$bottom + ($row + 0.5) * $height / $rows}]]
        }
    }
    puts [format "spare area %.1f %.1f %.1f %.1f: %d x %d modules" $west $bottom $east $top $columns $rows]
}

# MODULE CONTENT
# Each entry is a master and a count, flops first.
set flop_master $::env(FOC_SPARE_FLOP)
set module {}
foreach item $::env(FOC_SPARE_MODULE) {
    lassign [split $item :] name count
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 930 "spare master $name not found"
    }
    lappend module [list $master $count]
}
set tie_master [$db findMaster $::env(FOC_SPARE_TIE)]
set tie_port $::env(FOC_SPARE_TIE_PORT)
set tie_fanout $::env(FOC_SPARE_TIE_FANOUT)

# Design flops after global placement, for the spare flops' place next to a clock leaf.
set design_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
        lassign [$inst getLocation] x y
        lappend design_flops [list [spare_um $x] [spare_um $y]]
    }
}

proc spare_nearest {points x y} {
    set best {}
    set distance 1e9
    foreach point $points {
        set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $point
        }
    }
    return [list $best $distance]
}

proc spare_place {inst x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
}

# MODULES
# Gates are laid in rows of about 8 um around the centre, for the detailed placer to legalize.
# A module's flops stand at the design flop nearest its centre when that is within
# FOC_SPARE_FLOP_SHIFT um, so that they sit among the leaves of a clock gate. Farther from every
# design flop, they move towards the nearest one until they are FOC_SPARE_FLOP_LEAF um from it.
set flop_shift $::env(FOC_SPARE_FLOP_SHIFT)
set flop_leaf $::env(FOC_SPARE_FLOP_LEAF)
set count 0
set created 0
set ::spare_kept {}
foreach centre $centres {
    lassign $centre cx cy
    lassign [spare_nearest $design_flops $cx $cy] flop_point flop_distance
    set tag [format "%s%02d" $prefix $count]
    incr count
    set fx $cx
    set fy $cy
    if {$flop_point ne "" && $flop_distance <= $flop_shift} {
        lassign $flop_point fx fy
    } elseif {$flop_point ne "" && $flop_distance > $flop_leaf} {
        set step [expr {($flop_distance - $flop_leaf) / $flop_distance}]
        set fx [expr {$cx + $step * ([lindex $flop_point 0] - $cx)}]
        set fy [expr {$cy + $step * ([lindex $flop_point 1] - $cy)}]
    }

    set kept {}
    set inputs {}
    set row_x 0.0
    set row_y 0.0
    foreach entry $module {
        lassign $entry master number
        set name [$master getName]
        set short [string map {_ASAP7_75t_ _} $name]
        for {set k 0} {$k < $number} {incr k} {
            set inst [odb::dbInst_create $block $master "${tag}_${short}_$k"]
            incr created
            set flop [string equal $name $flop_master]
            if {$flop} {
                spare_place $inst [expr {$fx + 1.4 * ($k % 2)}] [expr {$fy + 0.27 * ($k / 2)}]
            } else {
                set width [spare_um [$master getWidth]]
                if {$row_x + $width > 8.0} {
                    set row_x 0.0
                    set row_y [expr {$row_y + 0.27}]
                }
                spare_place $inst [expr {$cx - 4.0 + $row_x}] [expr {$cy - 0.54 + $row_y}]
                set row_x [expr {$row_x + $width}]
                lappend kept $inst
            }
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$mterm getIoType] eq "INPUT"} {
                    lappend inputs [list $iterm $flop]
                }
            }
        }
    }

    # Flops and gates get tie cells of their own, each for at most FOC_SPARE_TIE_FANOUT inputs. A
    # net may not share its cell's name, which the netlist could not then declare.
    foreach kind {1 0} {
        set pins {}
        foreach item $inputs {
            if {[lindex $item 1] == $kind} {
                lappend pins [lindex $item 0]
            }
        }
        set group 0
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set label [expr {$kind ? "flop_tie$group" : "tie$group"}]
            set tie [odb::dbInst_create $block $tie_master "${tag}_$label"]
            incr created
            set net [odb::dbNet_create $block "${tag}_${label}_net"]
            if {$kind} {
                spare_place $tie [expr {$fx - 0.4}] $fy
            } else {
                spare_place $tie [expr {$cx + 4.2}] [expr {$cy - 0.54 + 0.27 * $group}]
                lappend kept $tie $net
            }
            [$tie findITerm $tie_port] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
                $iterm connect $net
            }
            incr group
        }
    }
    lappend ::spare_kept {*}$kept
}
puts "spare cells: $count modules, $created cells"
