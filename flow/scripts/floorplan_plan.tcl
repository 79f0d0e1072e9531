# MACRO COLUMNS
# From west to east: the estimator pair, reorder bank 0, the reader band, reorder bank 1. Each
# column lists its macros from the north edge down and the side its pins face.
set ::floorplan_columns {
    {east {u_estimator/u_dmrs_store/u_sram0/u_macro u_estimator/u_dmrs_store/u_sram1/u_macro}}
    {west {u_estimator/u_offset_table/u_sram/u_macro u_estimator/u_dmrs_store/u_sram2/u_macro}}
    {east {u_bank0/u_sram0/u_macro u_bank0/u_sram1/u_macro}}
    {west {u_bank0/u_sram2/u_macro u_bank0/u_sram3/u_macro}}
    {east {u_bank1/u_sram0/u_macro u_bank1/u_sram1/u_macro}}
    {west {u_bank1/u_sram2/u_macro u_bank1/u_sram3/u_macro}}
}

# Space west of each column. The backs of the estimator pair and bank 0 abut.
set ::floorplan_gaps [list 0 $::env(FOC_CHANNEL_WIDTH) 0 $::env(FOC_CHANNEL_WIDTH) \
    $::env(FOC_READER_BAND_WIDTH) $::env(FOC_CHANNEL_WIDTH)]
set ::floorplan_zones {estimator_channel bank0_channel reader_band bank1_channel}

proc microns {dbu_value} {
    return [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {micron_value} {
    return [expr {round($micron_value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flat synthesis keeps the hierarchy in the name with '.' or '/', sometimes escaped.
proc find_macro {path} {
    set wanted [string map {/ .} $path]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set name [string map {\\ "" / .} [$inst getName]]
        if {$name eq $wanted} {
            return $inst
        }
    }
    utl::error FLW 901 "macro $path not found"
}

# West and east edge of every column in microns from the core's west edge, each snapped up to
# the placement site.
proc floorplan_column_edges {} {
    set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
    set edges {}
    set x 0.0
    foreach column $::floorplan_columns gap $::floorplan_gaps {
        set width 0.0
        foreach path [lindex $column 1] {
            set width [expr {max($width, [microns [[[find_macro $path] getMaster] getWidth]])}]
        }
        set west [expr {ceil(($x + $gap) / $site_width - 1e-6) * $site_width}]
        set x [expr {$west + $width}]
        lappend edges [list $west $x]
    }
    return $edges
}

# Channels and the reader band, west to east, as the space between two columns.
proc floorplan_zone_edges {} {
    set edges [floorplan_column_edges]
    set zones {}
    foreach index {1 3 4 5} {
        lappend zones [list [lindex $edges [expr {$index - 1}] 1] [lindex $edges $index 0]]
    }
    return $zones
}
