source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Flops stay out of the memory read ports (-nordff). memory_dff moved the address registers of the
# CORDIC arctangent tables and of some queues into their read ports, and memory_map then built
# read data registers in their place, which match no RTL register and had generated names.
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -nordff \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# COARSE SYNTHESIS
# A hierarchical run keeps each unit under the top as one module, for cell counts per unit.
if { $::env(SYNTH_HIERARCHICAL) } {
  setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M
  synth -run :fine {*}$synth_args
  flatten
} else {
  synth -flatten -run :fine {*}$synth_args
}

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE SYNTHESIS
# The fine steps of synth, written out for the pass after the gate mapping. The mapped adders
# show a constant D input on some flops without reset, and opt_dff replaced each of them by that
# constant. Where the constant is 1 (coef_gen's subcarrier_range[1:0]), the comparison with the
# RTL failed; flops loading 0 that were kept were left undecided. The flops therefore start at 0
# in that pass, so that only those loading 0 go, and the later passes keep the rest (-keepdc).
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
setundef -zero -init t:\$_*DFF*
opt -fast
setattr -unset init
hierarchy -check -top $::env(DESIGN_NAME)
check
chformal -remove
delete t:\$print

# REGISTER NAMES
# Each flop is named after the register bit it drives, before mapping, so that the netlist
# keeps the RTL's register names for equivalence and for the SDC's exceptions.
splitnets
yosys rename -wire t:*DFF*
opt -purge -keepdc

# MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
