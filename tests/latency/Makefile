ROOT  := ../..
RTL   ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/tb/latency
LIMIT ?= 27

.PHONY: run

$(BUILD)/latency_tb: latency_tb.sv $(wildcard $(RTL)/*.sv)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb -Mdir $(BUILD) -o latency_tb \
		latency_tb.sv $(RTL)/*.sv $(ROOT)/tb/models/*.sv

run: $(BUILD)/latency_tb
	$(BUILD)/latency_tb +limit=$(LIMIT) | tee $(BUILD)/run.log
	grep -q "latency: PASS" $(BUILD)/run.log
