source [file join [file dirname [info script]] scripts spare_cells.tcl]

# SUPPLIES OF NEW CELLS
# global_connect skips dont_touch cells (ODB-0383), and a dont_touch cell's pins cannot be
# connected (ODB-0369), so the spare gates are made dont_touch only after it.
global_connect
foreach object $::spare_kept {
    $object setDoNotTouch 1
}
