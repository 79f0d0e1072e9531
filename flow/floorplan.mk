FLOORPLAN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# CORE AND DIE
# scripts/floorplan_size.py writes DIE_AREA and CORE_AREA from the synthesized netlist
# (1_synth.odb). It sums the standard cells with each DFFHQN counted at the size of its SDFH
# twin, the twelve macros and an estimate of the taps, and sizes a 1.5:1 core for 52% of that
# area. The height is a whole number of rows, 4 modulo 8, so that a 168 um column hanging from the
# north edge puts every macro pin on an M4 track. Rerun it after every change of the RTL or of
# ITERATIONS:
#   openroad -python -exit scripts/floorplan_size.py RESULTS/1_synth.odb flow/floorplan_area.mk
include $(FLOORPLAN_HOME)/floorplan_area.mk

# MACROS
# The columns, channels and the reader band are placed by our script, and the automatic placer
# finds nothing left to place.
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_HOME)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Channels and the reader band are 19 um between macro edges. Inside the 2 um halos that leaves
# rows of 15 um, clear of the 14 um below which rows beside macros lose their taps.
export FOC_CHANNEL_WIDTH = 19.0
export FOC_READER_BAND_WIDTH = 19.0
# Between the two macros of a column: 20 M4 pitches of 0.048 um.
export FOC_MACRO_GAP = 0.96

# PINS
# Sourced right after the floorplan is made, so every pin is fixed before placement and the
# flow's own pin placer is skipped.
export FOOTPRINT_TCL = $(FLOORPLAN_HOME)/scripts/io_place.tcl

# SCAN
export POST_FLOORPLAN_TCL = $(FLOORPLAN_HOME)/scripts/scan_swap.tcl

# TAPS AND GRID
export TAPCELL_TCL = $(FLOORPLAN_HOME)/scripts/tapcell.tcl
export PDN_TCL = $(FLOORPLAN_HOME)/scripts/pdn.tcl
