source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_west [microns [[$block getCoreArea] xMin]]
set east_region [expr {$core_west + [lindex [floorplan_column_edges] end 1] + 4.0}]

# Ports in the order given, each bus from bit 0 up.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
                set index 0
                regexp {\[(\d+)\]$} $name -> index
                lappend group [list $name $index]
            }
        }
        foreach entry [lsort -integer -index 1 [lsort -dictionary -index 0 $group]] {
            lappend names [lindex $entry 0]
        }
    }
    return $names
}

proc nearest_track {layer_name coordinate} {
    set block [ord::get_db_block]
    set layer [[$block getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set target [dbu $coordinate]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [microns $best]
}

# Spreads the ports evenly over one stretch of a die edge, on the tracks of the edge's layer.
proc place_edge {names edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set layer [expr {$edge in {west east} ? "M4" : "M5"}]
    set size [expr {$edge in {west east} ? {0.4 0.024} : {0.024 0.4}}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    foreach name $names index [lsearch -all $names *] {
        set along [nearest_track $layer [expr {$from + $index * $step}]]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list [microns [$die xMax]] $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along [microns [$die yMax]]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
    }
}

# WEST
# LS estimates face the estimator channel and the offset table in its upper half, bins the
# lower half, from where they cross the estimator pair to the writer.
set middle [expr {$die_height / 2.0}]
place_edge [ports_matching {ls_tdata* ls_tuser* ls_tlast ls_tvalid ls_tready}] west \
    [expr {$middle + 4.0}] [expr {$die_height - 6.0}]
place_edge [ports_matching {bin_tdata* bin_tuser* bin_tlast bin_tvalid bin_tready}] west \
    12.0 [expr {$middle - 4.0}]

# EAST
place_edge [ports_matching {out_tdata* out_tuser* out_tlast out_tvalid out_tready}] east \
    [expr {$middle - 40.0}] [expr {$middle + 40.0}]

# NORTH
# Over the coefficient generator and table, east of the macro columns.
set north_end [expr {$die_width - 4.0}]
set split [expr {$east_region + 0.75 * ($north_end - $east_region)}]
place_edge [ports_matching {desc_tdata* desc_tlast desc_tvalid desc_tready}] north \
    $east_region [expr {$split - 2.0}]
place_edge [ports_matching {ring_clk ring_rst_n ring_in_data* ring_in_valid ring_out_data* \
    ring_out_valid}] north $split $north_end

# SOUTH
# The core clock and reset at the south-west corner, scan and test east of the columns.
place_edge [ports_matching {core_clk core_rst_n}] south [expr {$core_west + 1.0}] \
    [expr {$core_west + 2.0}]
place_edge [ports_matching {scan_en test_mode scan_in* scan_out*}] south \
    $east_region $north_end
