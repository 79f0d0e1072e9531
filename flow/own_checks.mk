OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_RESULTS := $(OWN_ROOT)/build/flow/results/asap7/foc/base
OWN_ODB ?= $(OWN_RESULTS)/6_final.odb
OWN_GDS ?= $(OWN_RESULTS)/6_final.gds
OWN_SDC ?= $(OWN_ROOT)/flow/constraints/func.sdc
OWN_REPORTS ?= $(OWN_ROOT)/build/own_checks
OWN_CORNERS := SS TT FF
OWN_THREADS ?= 4
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_SLVT_MAX ?= 32
# Optional: a folder with SS.spef, TT.spef and FF.spef. ASAP7 has one set of RC rules, so the
# three can be one file under three names. Without it the clock check extracts a routed database
# itself and estimates an unrouted one from placement.
OWN_SPEF_DIR ?=

# Only the figure lines of each run are shown, the full log stays beside the report.
own_show = status=$$?; grep -E '^(PASS|FAIL|INFO|clock tree|shapes|cells)' $(1); exit $$status

.PHONY: own-checks clock-check layer-check cell-check $(addprefix clock-check-,$(OWN_CORNERS))

# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	$(MAKE) --no-print-directory -k clock-check layer-check cell-check

# CLOCK TREE
clock-check: $(addprefix clock-check-,$(OWN_CORNERS))

$(addprefix clock-check-,$(OWN_CORNERS)): clock-check-%:
	mkdir -p $(OWN_REPORTS)
	CLOCK_ODB=$(OWN_ODB) CLOCK_SDC=$(OWN_SDC) CLOCK_CORNER=$* \
		CLOCK_REPORT=$(OWN_REPORTS)/clock_$*.rpt \
		CLOCK_SPEF=$(if $(OWN_SPEF_DIR),$(OWN_SPEF_DIR)/$*.spef) \
		openroad -no_init -no_splash -threads $(OWN_THREADS) -exit \
		$(OWN_ROOT)/scripts/clock_tree_check.tcl > $(OWN_REPORTS)/clock_$*.log 2>&1; \
		$(call own_show,$(OWN_REPORTS)/clock_$*.log)

# LAYERS ABOVE M7
layer-check:
	mkdir -p $(OWN_REPORTS)
	failed=0; \
	openroad -python -no_init -no_splash -exit $(OWN_ROOT)/scripts/layer_check.py --odb $(OWN_ODB) \
		> $(OWN_REPORTS)/layers_odb.log 2>&1 || failed=1; \
	$(OWN_PYTHON) $(OWN_ROOT)/scripts/layer_check.py --gds $(OWN_GDS) \
		> $(OWN_REPORTS)/layers_gds.log 2>&1 || failed=1; \
	cat $(OWN_REPORTS)/layers_odb.log $(OWN_REPORTS)/layers_gds.log > $(OWN_REPORTS)/layers.rpt; \
	grep -E '^(PASS|FAIL|INFO|shapes)' $(OWN_REPORTS)/layers.rpt; exit $$failed

# CELLS
cell-check:
	mkdir -p $(OWN_REPORTS)
	openroad -python -no_init -no_splash -exit $(OWN_ROOT)/scripts/cell_check.py $(OWN_ODB) \
		--slvt-max $(OWN_SLVT_MAX) > $(OWN_REPORTS)/cells.rpt 2>&1; \
		$(call own_show,$(OWN_REPORTS)/cells.rpt)

# SPARE CHECK ON A BROKEN COPY
# Passes only when the floorplan check fails on a copy of the placed database that lacks one
# spare module, its cells and its tie nets.
SPARE_ODB ?= $(or $(FLOW_CHECK_ODB),$(OWN_RESULTS)/3_3_place_gp.odb)
SPARE_FLOORPLAN ?= $(dir $(SPARE_ODB))2_floorplan.odb
# A module of the east region: without spare_30, 114 registers of r27's global placement also
# fall out of reach.
SPARE_DROP ?= spare_30
SPARE_BROKEN ?= $(OWN_ROOT)/build/spare_broken
SPARE_COPY = $(SPARE_BROKEN)/$(notdir $(SPARE_ODB))

.PHONY: spare-check-broken

spare-check-broken:
	mkdir -p $(SPARE_BROKEN)
	cd $(OWN_ROOT) && openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(SPARE_ODB) \
		--drop-module $(SPARE_DROP) --write $(SPARE_COPY) > $(SPARE_BROKEN)/copy.log 2>&1; \
		status=$$?; grep -E '^(INFO|FAIL)' $(SPARE_BROKEN)/copy.log; exit $$status
	cd $(OWN_ROOT) && openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(SPARE_COPY) \
		--floorplan $(SPARE_FLOORPLAN) > $(SPARE_BROKEN)/check.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|INFO) .*spare' $(SPARE_BROKEN)/check.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL spare cells by master' $(SPARE_BROKEN)/check.log \
			&& grep -Eq '^FAIL [0-9]+ spare modules' $(SPARE_BROKEN)/check.log; then \
			echo "spare-check-broken: the check fails without $(SPARE_DROP), as it must"; \
		else \
			echo "spare-check-broken: the check did not fail without $(SPARE_DROP)"; exit 1; \
		fi
