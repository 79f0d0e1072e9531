# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, well above the upper layers that carry the
# tree. The own tree routes every net above its leaves on M6 and M7 (MIN_CLK_ROUTING_LAYER), so
# it is built and repaired with M6's resistance and capacitance; the tree builder's with M5's.
if {[info exists ::env(FOC_CLOCK_TREE)] && $::env(FOC_CLOCK_TREE) eq "own"} {
    set ::foc_clock_layer M6
} else {
    set ::foc_clock_layer M5
}
set_wire_rc -clock -layer $::foc_clock_layer

# OWN TREE
# With FOC_CLOCK_TREE = own, scripts/clock_tree.tcl builds the whole tree of core_clk, spine,
# clock gates and macros included, and the tree builder serves ring_clk alone.
set ::foc_macro_clocks {}
if {[info exists ::env(FOC_CLOCK_TREE)] && $::env(FOC_CLOCK_TREE) eq "own"} {
    source [file join [file dirname [info script]] scripts clock_tree.tcl]
    return
}

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which it balances only coarsely against
# the registers. Their clock pins leave the clock net for the tree step, and post_cts.tcl hangs
# each one on the leaf net of the register tree nearest to it.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 930 "macro [$inst getName] has no connected clk pin"
    }
    lappend ::foc_macro_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
utl::info FLW 931 "[llength $::foc_macro_clocks] macro clock pins taken off for the tree step"
