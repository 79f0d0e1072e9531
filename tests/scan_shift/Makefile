ROOT    := ../..
BUILD   ?= $(ROOT)/build/tb/scan_shift
RESULTS ?= $(ROOT)/build/flow/results/asap7/foc/base
REPORTS ?= $(ROOT)/build/flow/reports/asap7/foc/base
NETLIST ?= $(RESULTS)/6_final.v
CHAINS  ?= $(REPORTS)/scan_chains.rpt

# CELL MODELS
# Gates come from the kit's typical Liberty files. Flops are modelled in scan_cells.sv, and the
# clock gate and macros in tb/models.
LIBERTY_GROUPS := AO OA INVBUF SIMPLE
LIBERTY := $(foreach group,$(LIBERTY_GROUPS),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_*.lib.gz))
MODELS  := $(BUILD)/gates.v scan_cells.sv $(ROOT)/tb/models/*.sv

LENGTHS = $(shell awk '$$1 ~ /^[0-9]+$$/ {printf "+length%d=%d ", $$1, $$2}' $(CHAINS))

# Cutting one SI in a copy of the netlist must make the run fail. Spare flops are skipped, because
# their SI is tied and a cut there changes nothing. An instance's name stands on the line of its
# master, ahead of its pins.
CUT ?= 5000
SPARE_PREFIX ?= spare_

.PHONY: run broken

$(BUILD)/gates.v: $(LIBERTY)
	mkdir -p $(BUILD)
	yosys -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

run: $(BUILD)/gates.v
	iverilog -g2012 -o $(BUILD)/sim -s scan_shift_tb $(MODELS) $(NETLIST) scan_shift_tb.sv
	vvp -n $(BUILD)/sim $(LENGTHS) | tee $(BUILD)/sim.log
	grep -q "scan_shift: PASS" $(BUILD)/sim.log

broken: $(BUILD)/gates.v
	awk '/^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ +\(/ {cell = $$2} \
		/\.SI\(/ && cell !~ /^\\?$(SPARE_PREFIX)/ && ++count == $(CUT) {sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)")} {print}' \
		$(NETLIST) > $(BUILD)/broken.v
	iverilog -g2012 -o $(BUILD)/broken -s scan_shift_tb $(MODELS) $(BUILD)/broken.v scan_shift_tb.sv
	vvp -n $(BUILD)/broken $(LENGTHS) | tee $(BUILD)/broken.log
	grep -q "scan_shift: FAIL" $(BUILD)/broken.log
