# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, well above the upper layers that carry the
# tree. The tree is built and repaired with M5's resistance and capacitance instead.
set_wire_rc -clock -layer M5

# CORE CLOCK TREE
# The tree of core_clk is built by our own script, spine, clock gates and macros included.
# The tree builder then serves ring_clk alone (CTS_ARGS).
source [file join [file dirname [info script]] scripts clock_tree.tcl]
