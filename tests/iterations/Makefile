ROOT   := ../..
BUILD  ?= $(abspath $(ROOT)/build/tb/iterations)
RTL    ?= $(ROOT)/rtl
PYTHON ?= python3
PERIOD := 0.90422

# The testbench instantiates foc with its default, ITERATIONS = 1, and does not override it. Here it
# runs on a copy of the RTL whose foc.sv defaults to 2, with the model's vectors for two
# iterations. Verilator's defparam cannot reach the testbench's dut from a wrapper.
# reset_core, reset_both and min_level are left out. They reset the core with data in the pipeline,
# and the testbench then checks out_tdata from rising edge 10, the figure for one iteration. With
# two the interface allows 14.
RUNS := test=workload test=stalls,seed=1 test=stalls,seed=8 test=desc_limits,seed=2 \
	test=estimator,seed=3 test=count_limit,seed=9 test=ring,seed=4 test=reset_ring,seed=6 \
	test=weak_count,seed=11

# A copy with one known fault that only two iterations expose must fail the stalled run.
FAULT_OLD := localparam int INDEX_WIDTH   = DEPTH > 16 ? 5 : 4;
FAULT_NEW := localparam int INDEX_WIDTH   = DEPTH > 16 ? 4 : 4;
FAULT_RUN := test=stalls,seed=1

VERILATOR := verilator --binary --timing -j $(or $(NUM_CORES),1) -Wno-fatal -Wno-lint -Wno-style --top-module foc_tb \
	-I$(ROOT)/tb $(ROOT)/tb/foc_tb.sv $(ROOT)/tb/models/*.sv

.PHONY: run broken

# RTL COPIES
$(BUILD)/rtl/foc.sv: $(wildcard $(RTL)/*.sv)
	rm -rf $(BUILD)/rtl && mkdir -p $(BUILD)/rtl
	cp $(RTL)/*.sv $(BUILD)/rtl/
	sed -i 's/^\(    parameter int ITERATIONS = \)1$$/\12/' $@
	grep -q '^    parameter int ITERATIONS = 2$$' $@

$(BUILD)/broken_rtl/foc.sv: $(BUILD)/rtl/foc.sv
	rm -rf $(BUILD)/broken_rtl && cp -r $(BUILD)/rtl $(BUILD)/broken_rtl
	sed -i 's/$(FAULT_OLD)/$(FAULT_NEW)/' $(BUILD)/broken_rtl/foc_output_fifo.sv
	grep -qF '$(FAULT_NEW)' $(BUILD)/broken_rtl/foc_output_fifo.sv

# VECTORS
$(BUILD)/run/tests/cases/workload/config.hex: $(ROOT)/model/gen_vectors.py $(ROOT)/model/foc_model.py
	rm -rf $(BUILD)/run && mkdir -p $(BUILD)/run/tests/cases
	$(PYTHON) $(ROOT)/model/gen_vectors.py --iterations 2 --out $(BUILD)/run/tests/cases

# BUILDS
$(BUILD)/obj/foc_tb: $(BUILD)/rtl/foc.sv $(ROOT)/tb/foc_tb.sv $(ROOT)/tb/foc_tb_runs.svh
	$(VERILATOR) -Mdir $(BUILD)/obj -o foc_tb $(BUILD)/rtl/*.sv

$(BUILD)/broken_obj/foc_tb: $(BUILD)/broken_rtl/foc.sv $(ROOT)/tb/foc_tb.sv $(ROOT)/tb/foc_tb_runs.svh
	$(VERILATOR) -Mdir $(BUILD)/broken_obj -o foc_tb $(BUILD)/broken_rtl/*.sv

# RUNS
# Each run passes as a signoff bench run does: BENCH PASS, no BENCH FAIL or error, a clean exit.
run: $(BUILD)/obj/foc_tb $(BUILD)/run/tests/cases/workload/config.hex
	@cd $(BUILD)/run && failed=0; \
	for run in $(RUNS); do \
		log=$$(echo $$run | tr '=,' '_-').log; \
		timeout 300 $(BUILD)/obj/foc_tb $$(echo +$$run | sed 's/,/ +/g') +period_ns=$(PERIOD) > $$log 2>&1; \
		code=$$?; \
		if [ $$code = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
			echo "iterations: $$run passed ($$(grep '^run ' $$log))"; \
		else \
			echo "iterations: $$run FAILED (exit $$code)"; grep 'BENCH FAIL\|%Error' $$log | head -3; failed=1; \
		fi; \
	done; \
	[ $$failed = 0 ] && echo "iterations: PASS, ITERATIONS = 2, $(words $(RUNS)) runs" || { echo "iterations: FAIL"; exit 1; }

broken: $(BUILD)/broken_obj/foc_tb $(BUILD)/run/tests/cases/workload/config.hex
	@cd $(BUILD)/run && \
	timeout 300 $(BUILD)/broken_obj/foc_tb $$(echo +$(FAULT_RUN) | sed 's/,/ +/g') +period_ns=$(PERIOD) > broken.log 2>&1; \
	grep 'BENCH' broken.log; \
	if grep -q '^BENCH PASS' broken.log; then echo "iterations: the faulty copy passed"; exit 1; fi; \
	echo "iterations: the faulty copy fails, as it must"
