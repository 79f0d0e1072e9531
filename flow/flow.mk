FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/foc/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/foc/$(FLOW_VARIANT)
FLOW_PLATFORM := $(FLOW_ROOT)/build/platform/asap7_m7
NUM_CORES ?= 4
ITERATIONS ?= 1

# The platform's config.mk sets DONT_USE_CELLS with '=', which only the command line overrides.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan swap turns them into SDFH.
# The weak xp cells stay barred except the HB delay cells, which hold repair may use.
FLOW_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# Synthesis keeps every xp cell barred, so that no delay cell stands in for a buffer there.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	ITERATIONS=$(ITERATIONS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: platform synth synth-units floorplan global-place place flow-ci flow-early flow-clean

# PLATFORM
$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef: $(FLOW_ROOT)/flow/platform/make_platform.py
	python3 $< --out $(FLOW_PLATFORM)

platform: $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef

# SYNTHESIS
# ORFS sees no change of ITERATIONS, so a run with another value starts synthesis afresh.
synth: platform
	@if [ -f $(FLOW_RESULTS)/iterations ] && [ "$$(cat $(FLOW_RESULTS)/iterations)" != "$(ITERATIONS)" ]; then \
		$(ORFS) clean_synth; fi
	$(ORFS) synth DONT_USE_CELLS='$(SYNTH_DONT_USE)'
	echo $(ITERATIONS) > $(FLOW_RESULTS)/iterations

synth-units: platform
	$(ORFS) FLOW_VARIANT=units-$(ITERATIONS) SYNTH_HIERARCHICAL=1 \
		$(FLOW_WORK)/results/asap7/foc/units-$(ITERATIONS)/1_2_yosys.v

# FLOORPLAN AND PLACEMENT
# Each target resumes from the last saved database; orfs-clean_STAGE starts a stage again.
floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place

orfs-%: platform
	$(ORFS) $*

# CONTINUOUS INTEGRATION
FLOW_CHECK_TIMING ?= 1
FLOW_CHECK = FLOW_CHECK_ODB=$(FLOW_CHECK_ODB) FLOW_CHECK_SDC=$(FLOW_CHECK_SDC) \
	FLOW_CHECK_LIBS='$(FLOW_CHECK_LIBS)' FLOW_CHECK_TIMING=$(FLOW_CHECK_TIMING) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(FLOW_ROOT)/flow/check_placed.tcl
FLOW_CHECK_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_CHECK_LIBS = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
	$(FLOW_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(FLOW_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

# With scan enable held at 1, OpenSTA passes no rising edge through the ICG cells and leaves
# every gated register untimed, so shift mode is checked for its names only. Sign-off times it.
flow-ci: global-place
	$(MAKE) --no-print-directory flow-check-func flow-check-shift

.PHONY: flow-check flow-check-func flow-check-shift
flow-check-func: FLOW_CHECK_SDC = $(FLOW_ROOT)/flow/constraints/func.sdc
flow-check-shift: FLOW_CHECK_SDC = $(FLOW_ROOT)/flow/constraints/shift.sdc
flow-check-shift: FLOW_CHECK_TIMING = 0

flow-check flow-check-func flow-check-shift:
	$(FLOW_CHECK)

FLOW_EARLY_ODB ?= $(FLOW_CHECK_ODB)

flow-early:
	signoff run signoff/foc.toml -j $(NUM_CORES) --early $(FLOW_EARLY_ODB) --out build/signoff/early

flow-clean:
	rm -rf $(FLOW_WORK)/results/asap7/foc/$(FLOW_VARIANT) $(FLOW_WORK)/logs/asap7/foc/$(FLOW_VARIANT) \
		$(FLOW_WORK)/reports/asap7/foc/$(FLOW_VARIANT) $(FLOW_WORK)/objects/asap7/foc/$(FLOW_VARIANT)
