VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_ODB ?= $(VIEWS_ROOT)/build/flow/results/asap7/foc/base/6_final.odb
VIEWS_GDS ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR ?= $(VIEWS_ROOT)/build/views
VIEWS_PLATFORM ?= $(VIEWS_ROOT)/build/platform/asap7_m7
VIEWS_SCRIPT := $(VIEWS_ROOT)/flow/scripts/write_views.tcl
VIEWS_CONSTRAINTS := $(VIEWS_ROOT)/flow/constraints
NUM_CORES ?= 4
PYTHON ?= python3

VIEWS_CORNERS := ss tt ff
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/foc,.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner)_min.lib _$(corner).spef))

# LIBERTY BY CORNER
# The kit's file names and dates as the platform lists them, in every flavour the flow uses.
VIEWS_NLDM = $(VIEWS_PLATFORM)/lib/NLDM
views_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(VIEWS_NLDM)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib)) \
	$(VIEWS_NLDM)/fakeram_256x128.lib $(VIEWS_NLDM)/fakeram7_128x64.lib

# Every session loads the whole block. They take turns on a lock, so that a parallel make runs
# one at a time on NUM_CORES threads.
VIEWS_SESSION = flock $(VIEWS_DIR)/.lock openroad -no_init -no_splash -threads $(NUM_CORES) \
	-exit $(VIEWS_SCRIPT)

.PHONY: views views-check

views: $(VIEWS_FILES)
	$(PYTHON) $(VIEWS_ROOT)/scripts/check_views.py $(VIEWS_DIR)

views-check:
	$(PYTHON) $(VIEWS_ROOT)/scripts/check_views.py $(VIEWS_DIR)

# TIMING VIEWS
# One corner a session, since with several loaded the fast view would get the slow corner's
# clock-to-output. Each session writes the corner's model, its min view (the same model with the
# early clock-to-output) and its SPEF.
define views_timing
$(VIEWS_DIR)/foc_$(1).lib $(VIEWS_DIR)/foc_$(1)_min.lib $(VIEWS_DIR)/foc_$(1).spef &: $(VIEWS_ODB) \
		$(VIEWS_SCRIPT) $(VIEWS_CONSTRAINTS)/func.sdc
	mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_CORNER=$(1) \
	VIEWS_LIBS='$$(call views_libs,$(2))' \
	VIEWS_SDC=$(VIEWS_CONSTRAINTS)/func.sdc VIEWS_WORK=$(VIEWS_DIR)/work \
	VIEWS_LIB=$(VIEWS_DIR)/foc_$(1).lib VIEWS_MIN_LIB=$(VIEWS_DIR)/foc_$(1)_min.lib \
	VIEWS_SPEF=$(VIEWS_DIR)/foc_$(1).spef \
	$(VIEWS_SESSION) > $(VIEWS_DIR)/logs/foc_$(1).log 2>&1 || \
	{ tail -20 $(VIEWS_DIR)/logs/foc_$(1).log; \
	  rm -f $(VIEWS_DIR)/foc_$(1).lib $(VIEWS_DIR)/foc_$(1)_min.lib $(VIEWS_DIR)/foc_$(1).spef; exit 1; }
	grep -E '^(constraints|parasitics|worst|derated|timing model|elapsed)' $(VIEWS_DIR)/logs/foc_$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(corner),$(shell echo $(corner) | tr a-z A-Z))))

# ABSTRACT AND NETLIST
# Any corner's Liberty tells which cells are physical only.
$(VIEWS_DIR)/foc.lef $(VIEWS_DIR)/foc.v &: $(VIEWS_ODB) $(VIEWS_SCRIPT)
	mkdir -p $(VIEWS_DIR)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_LIBS='$(call views_libs,TT)' \
	VIEWS_LEF=$(VIEWS_DIR)/foc.lef VIEWS_VERILOG=$(VIEWS_DIR)/foc.v VIEWS_TOP_LAYER=M7 \
	$(VIEWS_SESSION) > $(VIEWS_DIR)/logs/foc_abstract.log 2>&1 || \
	{ tail -20 $(VIEWS_DIR)/logs/foc_abstract.log; rm -f $(VIEWS_DIR)/foc.lef $(VIEWS_DIR)/foc.v; exit 1; }
	grep -E '^(abstract|netlist|elapsed)' $(VIEWS_DIR)/logs/foc_abstract.log

# LAYOUT AND CONSTRAINTS
$(VIEWS_DIR)/foc.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/foc_%.sdc: $(VIEWS_CONSTRAINTS)/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@
