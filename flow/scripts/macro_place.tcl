source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_north [microns [$core yMax]]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# COLUMNS
# Each column hangs from the north edge, its two macros FOC_MACRO_GAP apart. Abutting, the lower
# macro's pins next to the seam met the upper macro's obstruction on M4 (six spacing markers in
# r07 and r10). The fakeram pins sit on the macro's west edge, so a macro whose pins face east is
# mirrored about its vertical axis. None is flipped upside down: the macro height and the gap are
# whole numbers of M4 pitches, so both macros keep their pins on the M4 tracks.
set gap $::env(FOC_MACRO_GAP)
foreach column $::floorplan_columns edge [floorplan_column_edges] {
    lassign $column facing paths
    set orientation [expr {$facing eq "west" ? "R0" : "MY"}]
    set top [expr {$core_north + $gap}]
    foreach path $paths {
        set inst [find_macro $path]
        set top [expr {$top - $gap - [microns [[$inst getMaster] getHeight]]}]
        place_macro -macro_name [$inst getName] -orientation $orientation -exact \
            -location [list [expr {$core_west + [lindex $edge 0]}] $top]
        $inst setPlacementStatus FIRM
    }
}

# HOLD BUFFER ROOM
# Global placement keeps a strip of 20 sites beyond the halo of every pin edge free, which leaves
# room for about five hold buffers per macro input beside its pin. The blockage is soft, so the
# detailed placer and the repairs may still use it. A partial blockage would not do: the detailed
# placer takes it for a hard one and finds the end taps under it outside the rows.
set strip [expr {20 * [microns [[[lindex [$block getRows] 0] getSite] getWidth]]}]
foreach column $::floorplan_columns edge [floorplan_column_edges] {
    lassign $column facing paths
    if {$facing eq "west"} {
        set strip_west [expr {$core_west + [lindex $edge 0] - $halo - $strip}]
    } else {
        set strip_west [expr {$core_west + [lindex $edge 1] + $halo}]
    }
    set bottom [microns [[[find_macro [lindex $paths end]] getBBox] yMin]]
    create_blockage -soft -region [list $strip_west $bottom [expr {$strip_west + $strip}] $core_north]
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
