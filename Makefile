# FOSSA-FOC block build
PYTHON   ?= python3
ITERATIONS ?= 1
SIGNOFF  ?= signoff
CONFIG   := signoff/foc.toml
OUT      := build/signoff

.PHONY: all test ci vectors model-check bench mutants coverage own-tests latency reset-x \
	floorplan-check signoff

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

# FLOW
-include flow/flow.mk

floorplan-check:
	openroad -python -exit scripts/check_floorplan.py $(FLOW_CHECK_ODB)

# CONTINUOUS INTEGRATION
# Function first, then the flow through global placement with its checks and signoff's early run.
ci: model-check bench mutants own-tests flow-ci floorplan-check flow-early
