ROOT  := ../..
BUILD := $(ROOT)/build/tb/reset_x
RTL   ?= $(ROOT)/rtl

.PHONY: run netlist

# NETLIST runs the same check on a layout netlist, with the gate and flop models of the scan
# shift simulation.
NETLIST ?=
GATES   ?= $(ROOT)/build/tb/scan_shift/gates.v

run:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/sim -s reset_x_tb $(RTL)/*.sv $(ROOT)/tb/models/*.sv reset_x_tb.sv
	vvp -n $(BUILD)/sim | tee $(BUILD)/sim.log
	grep -q "reset_x: PASS" $(BUILD)/sim.log

netlist:
	test -n "$(NETLIST)"
	mkdir -p $(BUILD)
	$(MAKE) -C ../scan_shift $(GATES) BUILD=$(patsubst %/,%,$(dir $(GATES)))
	iverilog -g2012 -o $(BUILD)/sim_netlist -s reset_x_tb $(GATES) ../scan_shift/scan_cells.sv \
		$(ROOT)/tb/models/*.sv $(NETLIST) reset_x_tb.sv
	vvp -n $(BUILD)/sim_netlist +netlist | tee $(BUILD)/sim_netlist.log
	grep -q "reset_x: PASS" $(BUILD)/sim_netlist.log
