source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_north [microns [$core yMax]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# COLUMNS
# Each column hangs from the north edge with its macros abutting end to end. The fakeram pins sit
# on the macro's west edge, so a macro whose pins face east is mirrored about its vertical axis.
# None is flipped upside down: the two macros of a column are 84 um apart, a whole number of M4
# pitches, so both keep their pins on the M4 tracks.
foreach column $::floorplan_columns edge [floorplan_column_edges] {
    lassign $column facing paths
    set orientation [expr {$facing eq "west" ? "R0" : "MY"}]
    set top $core_north
    foreach path $paths {
        set inst [find_macro $path]
        set top [expr {$top - [microns [[$inst getMaster] getHeight]]}]
        place_macro -macro_name [$inst getName] -orientation $orientation -exact \
            -location [list [expr {$core_west + [lindex $edge 0]}] $top]
        $inst setPlacementStatus FIRM
    }
}

# HOLD BUFFER ROOM
# A 2 um strip beyond the halo of every pin edge is held at half density during placement, which
# leaves about five hold buffers per macro input beside its pin.
foreach column $::floorplan_columns edge [floorplan_column_edges] {
    lassign $column facing paths
    if {$facing eq "west"} {
        set strip_west [expr {$core_west + [lindex $edge 0] - $halo - 2.0}]
    } else {
        set strip_west [expr {$core_west + [lindex $edge 1] + $halo}]
    }
    set bottom [microns [[[find_macro [lindex $paths end]] getBBox] yMin]]
    create_blockage -max_density 50 \
        -region [list $strip_west $bottom [expr {$strip_west + 2.0}] $core_north]
}

# CLOCK TRUNK REPEATERS
# The core clock trunk crosses the columns on the line where the bank macros abut, next to the
# lower macros' clock pins. A soft blockage across each channel and the reader band keeps global
# placement off that line, so the repeaters find free sites at most 40 um apart.
set trunk_y [microns [[[find_macro u_bank0/u_sram1/u_macro] getBBox] yMax]]
set ::floorplan_trunk_y $trunk_y
foreach zone [floorplan_zone_edges] {
    lassign $zone west east
    create_blockage -soft -region [list [expr {$core_west + $west + $halo}] [expr {$trunk_y - 2.16}] \
        [expr {$core_west + $east - $halo}] [expr {$trunk_y + 2.16}]]
}
