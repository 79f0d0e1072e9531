FOC_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FOC_ROOT := $(abspath $(FOC_FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME = foc
export DESIGN_NICKNAME = foc
export PLATFORM = asap7
export PLATFORM_DIR = $(FOC_ROOT)/build/platform/asap7_m7

ITERATIONS ?= 1
export VERILOG_FILES = $(sort $(wildcard $(FOC_ROOT)/rtl/*.sv))
export VERILOG_TOP_PARAMS = ITERATIONS $(ITERATIONS)
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(FOC_FLOW_DIR)/constraints/func.sdc
# The tree step reads the SDC again after CTS, when SDC_FILE is no longer set.
export FOC_SDC_FILE = $(SDC_FILE)
# Scan enable and test mode stay free in the layout flow, so that shift paths get hold repair
# in the same runs. Sign-off holds them by case analysis in each mode.
export FOC_TEST_PORTS_FREE = 1

export NUM_CORES ?= 4

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
# The flow repairs at both corners. The macros have only a typical view, so it serves both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Flops, tie cells, fill and the clock tree take the first flavour. SLVT is left last, so the
# resizer reaches for it only on critical paths, to keep it under a third of the cells.
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the generic ABC pass give slow multipliers, so the adders
# come from the gates with the Kogge-Stone carry map. ABC's speed script rebuilt those carries as
# ripples of MAJ cells (-174 ps at placement, runs/r04); the area script keeps them parallel and
# met the clock at placement with 13% SLVT (runs/r06).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 904.22
export ABC_AREA = 1
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_SCRIPT = $(FOC_FLOW_DIR)/synth.tcl
# The coefficient table and the FIFO are flop arrays of up to 4,608 bits.
export SYNTH_MEMORY_MAX_BITS = 8192

# DONT_USE_CELLS goes on make's command line (flow.mk), because the platform sets it with '='.

# FLOORPLAN
export MAX_ROUTING_LAYER = M7
-include $(FOC_FLOW_DIR)/floorplan.mk

# PLACEMENT
# The density follows the core, which is resized with every synthesis.
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FOC_FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FOC_FLOW_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FOC_FLOW_DIR)/post_detail_place.tcl

# SPARE CELLS
# Modules for metal-only ECOs, created after global placement (flow/scripts/spare_cells.tcl). A
# module's centre is within FOC_SPARE_GRID_REACH um of every point of its area, which leaves 5 um
# of the 25 um reach for the spread of its cells. Logic spares are R with a quarter in SLVT,
# buffers and delay cells L and R, the clock buffer the tree's leaf buffer.
# The place stage clears the floorplan's and the platform's settings, so the macro halo and the
# tie cell's pin are given again here.
export FOC_SPARE_PREFIX = spare_
export FOC_SPARE_GRID_REACH = 20
export FOC_SPARE_MACRO_HALO = 2
export FOC_SPARE_FLOP = SDFHx1_ASAP7_75t_L
export FOC_SPARE_FLOP_SHIFT = 4
export FOC_SPARE_FLOP_LEAF = 6
export FOC_SPARE_TIE = TIELOx1_ASAP7_75t_L
export FOC_SPARE_TIE_PORT = L
export FOC_SPARE_TIE_FANOUT = 16
export FOC_SPARE_MODULE = SDFHx1_ASAP7_75t_L:4 \
	NAND2x1_ASAP7_75t_R:6 NAND2x1_ASAP7_75t_SL:2 NOR2x1_ASAP7_75t_R:6 NOR2x1_ASAP7_75t_SL:2 \
	XOR2x1_ASAP7_75t_R:3 XOR2x1_ASAP7_75t_SL:1 INVx1_ASAP7_75t_R:6 INVx1_ASAP7_75t_SL:2 \
	AOI22x1_ASAP7_75t_R:3 AOI22x1_ASAP7_75t_SL:1 OAI22x1_ASAP7_75t_R:3 OAI22x1_ASAP7_75t_SL:1 \
	AO22x1_ASAP7_75t_R:3 AO22x1_ASAP7_75t_SL:1 \
	BUFx2_ASAP7_75t_L:1 BUFx2_ASAP7_75t_R:1 BUFx4_ASAP7_75t_L:1 BUFx4_ASAP7_75t_R:1 \
	HB1xp67_ASAP7_75t_L:1 HB1xp67_ASAP7_75t_R:1 HB2xp67_ASAP7_75t_L:1 HB2xp67_ASAP7_75t_R:1 \
	BUFx4_ASAP7_75t_SL:1

# CLOCK TREE AND REPAIR
# LVT clock buffers (the plan's estimate: about 300 ps of insertion against 385 ps in RVT).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# pre_cts.tcl sets the clock wires' RC and takes the macro clock pins off for the tree step;
# post_cts.tcl hangs them on the register tree and puts the trunk on its wide rule.
# The tree of core_clk is our own (FOC_CLOCK_TREE = own, scripts/clock_tree.tcl, sourced by
# pre_cts.tcl): a spine through the channels, clock gates at the depth of their subtrees and a
# buffer per macro pin, in SLVT. The tree builder gets ring_clk alone, without its wire repair,
# which also buffered the spine's long runs, and without its double-spacing rule, which on the
# gated roots met the rails at the clock gates whenever the router ran again (runs/r08).
# FOC_CLOCK_TREE = builder gives the tree builder both clocks, as in r07 and r10.
export FOC_CLOCK_TREE ?= own
ifeq ($(FOC_CLOCK_TREE),own)
export CTS_ARGS = -clk_nets ring_clk -sink_clustering_enable -apply_ndr none \
	-buf_list {$(CTS_BUF_LIST)}
# Every clock net above the leaves goes on M6 and M7, the spine on its wide rule.
export MIN_CLK_ROUTING_LAYER = M6
endif
export PRE_CTS_TCL = $(FOC_FLOW_DIR)/pre_cts.tcl
# Port delays count from the mean clock arrival, which is known only once the tree is built.
# The tree step therefore skips its own repair; post_cts.tcl reads the SDC again with
# clock_tree_built set and repairs then.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FOC_FLOW_DIR)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# HOLD REPAIR
# Each class of hold endpoint is repaired to its own margin (ps), the worst error of the estimate,
# rounded up, among the endpoints that r13's repairs had left near their margin, at FF, where hold
# binds (runs/probe_hold_estimate.rst). A same-leaf shift path sees no tree skew and gets the
# smallest. The port class (outputs and each chain's first SI pin) was estimated up to 56 ps above
# sign-off, whose shift mode times it against other budgets, but none of its paths came near.
# Hold is repaired in the tree step on placement parasitics and again after global route. The
# global-route repair alone left one cross-leaf shift path 0.7 ps short at sign-off (r16); with
# both, every corner and mode met hold (r17).
export FOC_TREE_HOLD ?= 1
export FOC_TREE_HOLD_SAME_LEAF ?= 10
export FOC_TREE_HOLD_CROSS_LEAF ?= 12
export FOC_TREE_HOLD_REGISTER ?= 13
export FOC_TREE_HOLD_MACRO ?= 12
export FOC_TREE_HOLD_PORT ?= 57

# GLOBAL ROUTE
# The stage's own repair is skipped. post_global_route.tcl repairs design rules, setup and then
# hold by class on global-route parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FOC_FLOW_DIR)/post_global_route.tcl
# The router builds each net's tree for the least wire. On a leaf net with its driver in the middle
# of 40 flops, that tree can reach the far flops the long way round: in r17 one leaf net's route
# from driver to its east flops ran 66 um through the guides against 27 um in r13, and its clock
# slew was 112 ps against the kit's 60 ps at TT. The resistance-aware router weighs each path's
# resistance. On r17's tree-stage database its first pass put the worst leaf net at 40 ps of
# estimated slew at TT against 60 to 68 ps without it, with the same total wire (688,005 against
# 688,801 um) and 2 minutes more (runs/r18_leaf_slew.rst). post_global_route.tcl's incremental
# rounds route the same way.
export ENABLE_RESISTANCE_AWARE = 1
# With it, r18 still routed that leaf net around dense arithmetic logic to 77.1 ps at TT. After the
# rounds of repair, a leaf net whose sinks' slew is estimated above this (ps, global-route
# parasitics, SS) is split in two (flow/scripts/leaf_split.tcl). In r18 that net read 68.6 ps
# there and 77.1 ps at TT once routed (1.12 times), and every other leaf at most 50.3 ps there
# and 44.7 ps routed. 53 ps is the 60 ps limit divided by that worst ratio.
export FOC_LEAF_SLEW_MAX ?= 53
# In r20 the split ran, but the hold repair after it stopped the stage with EST-0104; the step
# now clears the estimator's state first (post_global_route.tcl).
export FOC_LEAF_SPLIT ?= 1
export FOC_GRT_HOLD_SAME_LEAF ?= 7
export FOC_GRT_HOLD_CROSS_LEAF ?= 18
export FOC_GRT_HOLD_REGISTER ?= 15
export FOC_GRT_HOLD_MACRO ?= 11
export FOC_GRT_HOLD_PORT ?= 56

# Delay cells by size, each with the least delay that it adds at FF on one scan input (ps).
export FOC_HOLD_CELLS = HB1xp67_ASAP7_75t_R:12 HB2xp67_ASAP7_75t_R:19 HB3xp67_ASAP7_75t_R:26 \
	HB4xp67_ASAP7_75t_R:33
