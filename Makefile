# FOSSA-FOC block build
PYTHON   ?= python3
ITERATIONS ?= 1
SIGNOFF  ?= signoff
CONFIG   := signoff/foc.toml
OUT      := build/signoff

.PHONY: all test ci vectors model-check bench mutants coverage own-tests latency reset-x \
	scan-shift floorplan-check signoff signoff-run

all: ci

# MODEL AND VECTORS
vectors:
	$(PYTHON) model/gen_vectors.py --iterations $(ITERATIONS)

model-check:
	$(PYTHON) model/check_model.py

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(OUT)/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(OUT)/coverage

# OWN TESTS
latency:
	$(MAKE) -C tests/latency run

reset-x:
	$(MAKE) -C tests/reset_x run

own-tests: latency reset-x

# The shift simulation runs on the final netlist, and once more on a copy with one cut chain,
# which it must fail.
scan-shift:
	$(MAKE) -C tests/scan_shift run broken

# FLOW
-include flow/flow.mk

floorplan-check:
	openroad -python -exit scripts/check_floorplan.py $(FLOW_CHECK_ODB)

# SIGN-OFF
# Synthesis to GDS with a pinned thread count, so that a clean checkout repeats the committed
# run, then the timing ECO on the routed block. The command on both modes, the project's own
# checks and the hand-off views read the ECO's results. Every step after the ECO runs even when
# an earlier one misses, and the target fails if any did.
SIGNOFF_CORES := 8
SIGNOFF_STAGE := $(CURDIR)/build/flow/results/asap7/foc/base/7_eco

signoff:
	$(MAKE) synth NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) orfs-finish NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco NUM_CORES=$(SIGNOFF_CORES)
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks NUM_CORES=$(SIGNOFF_CORES) OWN_ODB=$(SIGNOFF_STAGE).odb \
		OWN_GDS=$(SIGNOFF_STAGE).gds || status=1; \
	$(MAKE) floorplan-check || status=1; \
	$(MAKE) latency || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) scan-shift NETLIST=$(SIGNOFF_STAGE).v || status=1; \
	$(MAKE) views NUM_CORES=$(SIGNOFF_CORES) VIEWS_ODB=$(SIGNOFF_STAGE).odb \
		VIEWS_GDS=$(SIGNOFF_STAGE).gds || status=1; \
	$(MAKE) reports NUM_CORES=$(SIGNOFF_CORES) REPORTS_ODB=$(SIGNOFF_STAGE).odb \
		VIEWS_ODB=$(SIGNOFF_STAGE).odb || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D odb=$(SIGNOFF_STAGE).odb \
		-D gds=$(SIGNOFF_STAGE).gds --out $(OUT)/foc

-include flow/own_checks.mk
-include flow/views.mk
-include flow/reports.mk
-include flow/eco.mk

# CONTINUOUS INTEGRATION
# Function first, then the flow through global placement with its checks and signoff's early run.
ci: model-check bench mutants coverage own-tests flow-ci floorplan-check flow-early
