REPORTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
REPORTS_ODB ?= $(REPORTS_ROOT)/build/flow/results/asap7/foc/base/7_eco.odb
REPORTS_SIGNOFF ?= $(REPORTS_ROOT)/build/signoff/foc
REPORTS_SOURCES ?= $(REPORTS_ROOT)/signoff/power_sources.toml
REPORTS_LIMITS ?= $(REPORTS_ROOT)/signoff/foc.limits.toml
REPORTS_DIR ?= $(REPORTS_ROOT)/build/reports
REPORTS_CONSTRAINTS := $(REPORTS_ROOT)/flow/constraints
REPORTS_TIMING_SCRIPT := $(REPORTS_ROOT)/flow/scripts/timing_report.tcl
REPORTS_IR_SCRIPT := $(REPORTS_ROOT)/scripts/ir_report.py
REPORTS_COMPARE_SCRIPT := $(REPORTS_ROOT)/scripts/compare_views.tcl
REPORTS_VIEWS ?= $(VIEWS_DIR)
REPORTS_MODES := func shift
REPORTS_CORNERS := SS TT FF
REPORTS_TIMING := $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS), \
	$(REPORTS_DIR)/timing_$(mode)_$(corner).rpt))
REPORTS_COMPARE := $(foreach corner,$(REPORTS_CORNERS),$(REPORTS_DIR)/views_compare_$(corner).rpt)

.PHONY: reports ir-report timing-reports views-compare

reports: $(REPORTS_DIR)/ir.rpt $(REPORTS_TIMING) $(REPORTS_COMPARE)
	grep -h '^summary:' $(REPORTS_TIMING)

ir-report: $(REPORTS_DIR)/ir.rpt

timing-reports: $(REPORTS_TIMING)

views-compare: $(REPORTS_COMPARE)

# STATIC IR DROP
# From the solver's output of the sign-off run and the feed points it was given.
$(REPORTS_DIR)/ir.rpt: $(REPORTS_IR_SCRIPT) $(REPORTS_SOURCES) $(REPORTS_LIMITS) \
		$(foreach rail,VDD VSS,$(REPORTS_SIGNOFF)/ir/$(rail).log $(REPORTS_SIGNOFF)/ir/$(rail).voltage.csv)
	mkdir -p $(REPORTS_DIR)
	$(PYTHON) $(REPORTS_IR_SCRIPT) --ir $(REPORTS_SIGNOFF)/ir --sources $(REPORTS_SOURCES) \
		--limits $(REPORTS_LIMITS) > $@.part
	mv $@.part $@
	sed -n '/^rail/,/^$$/p' $@

# TIMING BY MODE AND CORNER
# One corner a session on the sign-off run's SPEF of that corner, since with several corners
# loaded OpenSTA mixes their clock latencies. The kit's Liberty is read as installed, as for the
# views. Sign-off drops the when condition of the clock gates' CLK to GCLK fall arc, and with it
# the shift mode's port budgets take an earlier reference register, so the shift-mode hold slack
# here came out 12.6 to 17.7 ps above sign-off's in r10. The func mode agrees to 0.1 ps.
define reports_timing
$(REPORTS_DIR)/timing_$(1)_$(2).rpt: $(REPORTS_ODB) $(REPORTS_SIGNOFF)/parasitics/$(2).spef \
		$(REPORTS_CONSTRAINTS)/$(1).sdc $(REPORTS_TIMING_SCRIPT)
	mkdir -p $(REPORTS_DIR)/logs
	REPORTS_PLATFORM=$(VIEWS_PLATFORM) REPORTS_LIBS='$(call views_libs,$(2))' \
	REPORTS_ODB=$(REPORTS_ODB) REPORTS_SPEF=$(REPORTS_SIGNOFF)/parasitics/$(2).spef \
	REPORTS_SDC=$(REPORTS_CONSTRAINTS)/$(1).sdc REPORTS_MODE=$(1) REPORTS_CORNER=$(2) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(REPORTS_TIMING_SCRIPT) \
		> $(REPORTS_DIR)/logs/timing_$(1)_$(2).log 2>&1 || \
		{ tail -20 $(REPORTS_DIR)/logs/timing_$(1)_$(2).log; exit 1; }
	grep -q '^summary: ' $(REPORTS_DIR)/logs/timing_$(1)_$(2).log || \
		{ echo "timing_$(1)_$(2): no summary line"; exit 1; }
	sed -n '/^timing: /,$$$$p' $(REPORTS_DIR)/logs/timing_$(1)_$(2).log > $$@
endef
$(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS), \
	$(eval $(call reports_timing,$(mode),$(corner)))))

# LIBERTY VIEWS AGAINST THE BLOCK
# The routed block and the view's model are timed on a few port arcs with the same clocks,
# driver and load, the block in one session and the model with its min view in another.
define reports_compare
$(REPORTS_DIR)/views_compare_$(1).rpt: $(REPORTS_VIEWS)/foc_$(2).lib $(REPORTS_VIEWS)/foc_$(2)_min.lib \
		$(REPORTS_ODB) \
		$(REPORTS_SIGNOFF)/parasitics/$(1).spef $(REPORTS_CONSTRAINTS)/func.sdc $(REPORTS_COMPARE_SCRIPT)
	mkdir -p $(REPORTS_DIR)/logs $(REPORTS_DIR)/work
	COMPARE_SIDE=block COMPARE_CORNER=$(1) COMPARE_PLATFORM=$(VIEWS_PLATFORM) \
	COMPARE_LIBS='$(call views_libs,$(1))' COMPARE_ODB=$(REPORTS_ODB) \
	COMPARE_SPEF=$(REPORTS_SIGNOFF)/parasitics/$(1).spef COMPARE_SDC=$(REPORTS_CONSTRAINTS)/func.sdc \
	COMPARE_BLOCK=$(REPORTS_DIR)/work/compare_block_$(1).txt \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(REPORTS_COMPARE_SCRIPT) \
		> $(REPORTS_DIR)/logs/views_compare_$(1)_block.log 2>&1 || \
		{ tail -20 $(REPORTS_DIR)/logs/views_compare_$(1)_block.log; exit 1; }
	COMPARE_SIDE=model COMPARE_CORNER=$(1) COMPARE_PLATFORM=$(VIEWS_PLATFORM) \
	COMPARE_LIBS='$(call views_libs,$(1))' COMPARE_LIB=$(REPORTS_VIEWS)/foc_$(2).lib \
	COMPARE_MIN_LIB=$(REPORTS_VIEWS)/foc_$(2)_min.lib \
	COMPARE_WORK=$(REPORTS_DIR)/work COMPARE_BLOCK=$(REPORTS_DIR)/work/compare_block_$(1).txt \
	sta -no_init -no_splash -exit $(REPORTS_COMPARE_SCRIPT) \
		> $(REPORTS_DIR)/logs/views_compare_$(1)_model.log 2>&1 || \
		{ tail -20 $(REPORTS_DIR)/logs/views_compare_$(1)_model.log; exit 1; }
	sed -n '/^views-compare: /,$$$$p' $(REPORTS_DIR)/logs/views_compare_$(1)_model.log > $$@
	cat $$@
endef
$(foreach corner,$(REPORTS_CORNERS), \
	$(eval $(call reports_compare,$(corner),$(shell echo $(corner) | tr A-Z a-z))))
