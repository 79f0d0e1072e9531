# FOSSA-FOC block build
PYTHON   ?= python3
ITERATIONS ?= 1
SIGNOFF  ?= signoff
CONFIG   := signoff/foc.toml
OUT      := build/signoff

.PHONY: all test ci vectors model-check bench mutants coverage own-tests signoff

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

# FLOW
-include flow/flow.mk

# CONTINUOUS INTEGRATION
ci: model-check bench own-tests
