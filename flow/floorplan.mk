FLOORPLAN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# CORE AND DIE
# scripts/floorplan_size.py writes DIE_AREA and CORE_AREA from the synthesized netlist
# (1_synth.odb). It sums the standard cells with each DFFHQN counted at the size of its SDFH
# twin, the twelve macros and an estimate of the taps, and sizes a 1.5:1 core for 52% of that
# area. The core height is then rounded to a whole number of rows under the 168 um macro columns,
# so the lower macro of each column sits on a row edge and the column top is the core's north
# edge. Rerun it after every change of the RTL or of ITERATIONS.
include $(FLOORPLAN_HOME)/floorplan_area.mk

# MACROS
# The columns, channels and the reader band are placed by our script, and the automatic placer
# finds nothing left to place.
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_HOME)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOC_CHANNEL_WIDTH = 19.0
export FOC_READER_BAND_WIDTH = 19.0

# PINS
# Sourced right after the floorplan is made, so every pin is fixed before placement and the
# flow's own pin placer is skipped.
export FOOTPRINT_TCL = $(FLOORPLAN_HOME)/scripts/io_place.tcl

# SCAN
export POST_FLOORPLAN_TCL = $(FLOORPLAN_HOME)/scripts/scan_swap.tcl

# TAPS AND GRID
export TAPCELL_TCL = $(FLOORPLAN_HOME)/scripts/tapcell.tcl
export PDN_TCL = $(FLOORPLAN_HOME)/scripts/pdn.tcl
