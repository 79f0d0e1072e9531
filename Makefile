# FOSSA-FOC block build
PYTHON   ?= python3
ITERATIONS ?= 1
SIGNOFF  ?= signoff
CONFIG   := signoff/foc.toml
OUT      := build/signoff

.PHONY: all test ci vectors model-check bench mutants coverage own-tests latency reset-x reset-x-netlist \
	scan-shift floorplan-check signoff signoff-run iterations iterations-broken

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
# LATENCY_RTL runs the latency test on another RTL folder, such as the ECO's patched copy.
latency:
	$(MAKE) -C tests/latency run $(if $(LATENCY_RTL),RTL=$(LATENCY_RTL) BUILD=$(CURDIR)/build/tb/latency_eco)

reset-x:
	$(MAKE) -C tests/reset_x run

reset-x-netlist:
	$(MAKE) -C tests/reset_x netlist NETLIST=$(abspath $(NETLIST)) $(if $(GATES),GATES=$(GATES))

# The testbench's runs at ITERATIONS = 2, and a copy with a fault that the run must catch
iterations:
	$(MAKE) -C tests/iterations run

iterations-broken:
	$(MAKE) -C tests/iterations broken

own-tests: latency reset-x iterations

# The shift simulation runs on the final netlist, and once more on a copy with one cut chain,
# which it must fail.
scan-shift:
	$(MAKE) -C tests/scan_shift run broken

# FLOW
-include flow/flow.mk

# The placed database has no chains yet, so CI checks the flow's scan settings only. Sign-off
# sets FLOORPLAN_CHAINS_ODB to trace the final chains against scan_chains.rpt.
floorplan-check:
	openroad -python -exit scripts/check_floorplan.py $(FLOW_CHECK_ODB) \
		$(if $(FLOORPLAN_CHAINS_ODB),--chains $(FLOORPLAN_CHAINS_ODB)) \
		$(if $(FLOORPLAN_CHAINS_REPORT),--chains-report $(FLOORPLAN_CHAINS_REPORT))

# SIGN-OFF
# Synthesis to GDS with a pinned thread count, so that a clean checkout repeats the committed
# run, then the timing ECO on the routed block. On its database the command and the own checks
# with the hand-off views run side by side (the checks read only the database); the reports read
# the run's IR results, so they come last. Every step runs even when an earlier one misses, and
# the target fails if any did. SIGNOFF_RELEASE=--release puts the release bars on the run, and
# SIGNOFF_RECORD=--record renews runs/signoff.csv.
SIGNOFF_CORES := 8
SIGNOFF_CHECK_CORES := 4
SIGNOFF_STAGE := $(CURDIR)/build/flow/results/asap7/foc/base/7_eco
SIGNOFF_REPORTS := $(CURDIR)/build/flow/reports/asap7/foc/base
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?=

.PHONY: signoff-checks signoff-reports

signoff:
	$(MAKE) synth NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) orfs-finish NUM_CORES=$(SIGNOFF_CORES)
	$(MAKE) eco NUM_CORES=$(SIGNOFF_CORES)
	status=0; \
	$(MAKE) signoff-run > build/signoff-run.log 2>&1 & run=$$!; \
	$(MAKE) signoff-checks SIGNOFF_CORES=$(SIGNOFF_CHECK_CORES) > build/signoff-checks.log 2>&1 & checks=$$!; \
	wait $$run || status=1; \
	wait $$checks || status=1; \
	cat build/signoff-run.log build/signoff-checks.log; \
	$(MAKE) signoff-reports || status=1; \
	exit $$status

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) -D odb=$(SIGNOFF_STAGE).odb \
		-D gds=$(SIGNOFF_STAGE).gds $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) --out $(OUT)/foc

signoff-checks:
	status=0; \
	$(MAKE) own-checks NUM_CORES=$(SIGNOFF_CORES) OWN_ODB=$(SIGNOFF_STAGE).odb \
		OWN_GDS=$(SIGNOFF_STAGE).gds || status=1; \
	$(MAKE) floorplan-check FLOORPLAN_CHAINS_ODB=$(SIGNOFF_STAGE).odb \
		FLOORPLAN_CHAINS_REPORT=$(SIGNOFF_REPORTS)/scan_chains.rpt || status=1; \
	$(MAKE) spare-check-broken SPARE_ODB=$(SIGNOFF_STAGE).odb || status=1; \
	$(MAKE) latency || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) iterations || status=1; \
	$(MAKE) reset-x-netlist NETLIST=$(SIGNOFF_STAGE).v || status=1; \
	$(MAKE) scan-shift NETLIST=$(SIGNOFF_STAGE).v || status=1; \
	$(MAKE) views NUM_CORES=$(SIGNOFF_CORES) VIEWS_ODB=$(SIGNOFF_STAGE).odb \
		VIEWS_GDS=$(SIGNOFF_STAGE).gds || status=1; \
	exit $$status

signoff-reports:
	$(MAKE) reports NUM_CORES=$(SIGNOFF_CORES) REPORTS_ODB=$(SIGNOFF_STAGE).odb \
		VIEWS_ODB=$(SIGNOFF_STAGE).odb REPORTS_SIGNOFF=$(CURDIR)/$(OUT)/foc

-include flow/own_checks.mk
-include flow/views.mk
-include flow/reports.mk
-include flow/eco.mk
-include flow/metal_eco.mk

# CONTINUOUS INTEGRATION
# The function checks run beside the flow through global placement, with CI_CORES split between
# the two lanes. The checks on the placed database wait for both lanes, so that CI stays within
# CI_CORES threads. The early run, the longest of them, then gets all cores but two: one for the
# project's own three checks and one for the short jobs that signoff runs outside its -j count.
CI_CORES ?= 15
CI_FLOW_CORES = $(shell expr \( $(CI_CORES) + 1 \) / 2)
CI_TEST_CORES = $(shell expr $(CI_CORES) - $(CI_FLOW_CORES))
CI_EARLY_CORES = $(shell expr $(CI_CORES) - 2)
CI_LOGS := build/ci
# CI places without the timing- and routability-driven modes of the sign-off flow. Its checks
# (constraints, macros, supplies, floorplan and scan, the early run) do not depend on them, and
# they took two thirds of global placement's 18 minutes.
CI_PLACE := GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

CI_FUNCTION := model-check ci-bench ci-mutants ci-coverage latency reset-x iterations
CI_FLOW := synth floorplan global-place
CI_CHECKS := flow-check-func flow-check-shift floorplan-check spare-check-broken
CI_LANE = $(MAKE) --no-print-directory ci-lane

.PHONY: ci-lane ci-bench ci-mutants ci-coverage

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@echo "ci: $(CI_CORES) cores, $(CI_FLOW_CORES) for the flow and $(CI_TEST_CORES) for the function checks"
	@start=$$(date +%s); status=0; \
	$(CI_LANE) PARTS='$(CI_FUNCTION)' NUM_CORES=$(CI_TEST_CORES) & function=$$!; \
	$(CI_LANE) PARTS='$(CI_FLOW)' NUM_CORES=$(CI_FLOW_CORES) CI_STOP=1 $(CI_PLACE) & flow=$$!; \
	wait $$function || status=1; \
	if wait $$flow; then \
		$(CI_LANE) PARTS='$(CI_CHECKS)' NUM_CORES=1 & checks=$$!; \
		$(CI_LANE) PARTS=flow-early NUM_CORES=$(CI_EARLY_CORES) & early=$$!; \
		wait $$checks || status=1; \
		wait $$early || status=1; \
	else \
		status=1; \
	fi; \
	echo "ci: parts, verdicts and seconds"; \
	for part in $(CI_FUNCTION) $(CI_FLOW) $(CI_CHECKS) flow-early; do \
		printf '  %-18s %s\n' $$part "$$(cat $(CI_LOGS)/$$part.result 2>/dev/null || echo 'not run')"; \
	done; \
	echo "ci: $$([ $$status = 0 ] && echo passed || echo FAILED) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# A lane runs its parts in turn, each into build/ci/PART.log, which is printed whole when the
# part ends so that lanes side by side do not mix their lines. With CI_STOP=1 the lane stops at
# the first failure, because each flow stage reads the one before.
ci-lane:
	@failed=0; \
	for part in $(PARTS); do \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$part > $(CI_LOGS)/$$part.log 2>&1 && verdict=passed || verdict=FAILED; \
		echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_LOGS)/$$part.result; \
		echo "ci: $$part $$(cat $(CI_LOGS)/$$part.result) s (NUM_CORES=$(NUM_CORES))" >> $(CI_LOGS)/$$part.log; \
		flock $(CI_LOGS) cat $(CI_LOGS)/$$part.log; \
		[ $$verdict = passed ] || failed=1; \
		[ $$failed = 0 ] || [ -z "$(CI_STOP)" ] || break; \
	done; \
	exit $$failed

# Signoff's function groups as in bench, mutants and coverage, with a pinned thread count.
ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(OUT)/bench

ci-mutants:
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --only mutants --out $(OUT)/mutants

ci-coverage:
	$(SIGNOFF) run $(CONFIG) -j $(NUM_CORES) --only coverage --out $(OUT)/coverage
