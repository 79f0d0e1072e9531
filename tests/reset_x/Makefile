ROOT  := ../..
BUILD := $(ROOT)/build/tb/reset_x
RTL   ?= $(ROOT)/rtl

.PHONY: run

run:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/sim -s reset_x_tb $(RTL)/*.sv $(ROOT)/tb/models/*.sv reset_x_tb.sv
	vvp -n $(BUILD)/sim | tee $(BUILD)/sim.log
	grep -q "reset_x: PASS" $(BUILD)/sim.log
