ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_PLATFORM ?= $(ECO_ROOT)/build/platform/asap7_m7
ECO_RESULTS ?= $(ECO_ROOT)/build/flow/results/asap7/foc/base
ECO_INPUT ?= $(ECO_RESULTS)/6_final.odb
ECO_SPEF ?= $(ECO_INPUT:.odb=.spef)
ECO_OUTPUT ?= $(ECO_RESULTS)/7_eco.odb
ECO_LOG ?= $(ECO_ROOT)/build/flow/logs/asap7/foc/base/7_eco.log
ECO_SCRIPT := $(ECO_ROOT)/flow/scripts/eco_timing.tcl
ECO_CELL_SCRIPT := $(ECO_ROOT)/flow/scripts/eco_cells.tcl
# Sizing and hold cells, with placement and routing; off unless set to 1.
ECO_CELLS ?= 0
ECO_DEF = $(ECO_OUTPUT:.odb=.def)
ECO_VERILOG = $(ECO_OUTPUT:.odb=.v)
ECO_GDS = $(ECO_OUTPUT:.odb=.gds)
ECO_LYT = $(ECO_OUTPUT:.odb=.lyt)
NUM_CORES ?= 4
PYTHON_EXE ?= python3
KLAYOUT_CMD ?= klayout

.PHONY: eco eco-gds

eco: $(ECO_GDS)

eco-gds: $(ECO_GDS)

# TIMING ECO
# A failed run must not leave its database behind for the steps after it.
.DELETE_ON_ERROR:

$(ECO_OUTPUT): $(ECO_INPUT) $(ECO_SCRIPT) $(ECO_CELL_SCRIPT)
	mkdir -p $(dir $@) $(dir $(ECO_LOG))
	ECO_INPUT_ODB=$< ECO_OUTPUT_ODB=$@ ECO_OUTPUT_DEF=$(ECO_DEF) ECO_SPEF=$(ECO_SPEF) \
		ECO_OUTPUT_VERILOG=$(ECO_VERILOG) ECO_CELLS=$(ECO_CELLS) \
		PLATFORM_DIR=$(ECO_PLATFORM) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ECO_SCRIPT) \
		> $(ECO_LOG) 2>&1

$(ECO_DEF): $(ECO_OUTPUT)

# GDS
# As ORFS streams 6_final.gds: the .lyt names its LEFs relative to the DEF's folder, so it is
# generated next to the DEF.
ECO_LEFS = $(addprefix $(ECO_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram7_128x64.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
ECO_GDS_FILES = $(addprefix $(ECO_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds \
	asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(ECO_GDS): $(ECO_DEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(ECO_PLATFORM)/KLayout/asap7.lyt --output $(ECO_LYT) \
		--lef-files $(ECO_LEFS) --reference-dir $(dir $(ECO_DEF))
	GDS_ALLOW_EMPTY='fakeram.*' KLAYOUT_CMD=$(KLAYOUT_CMD) $(FLOW_HOME)/scripts/klayout.sh -zz \
		-rd design_name=foc -rd in_def=$(ECO_DEF) -rd in_files="$(ECO_GDS_FILES)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_LYT) -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOG:.log=_gds.log) 2>&1
