# CLOCKS (ps, loads in fF)
set core_period 904.22
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# The reset synchronizers are in use, not bypassed, in functional mode. The layout flow holds
# this too: with test_mode free, both reset ports would reach every flop through the bypass mux
# and the flow would buffer the whole reset tree to a one-period bound that no mode has.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets FOC_TEST_PORTS_FREE and leaves scan enable free, so that the scan shift
# paths get hold repair in the same runs; sign-off reads this file without it.
if {![info exists ::env(FOC_TEST_PORTS_FREE)]} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry twice the derate of the cells. Their setup
# and hold times are both raised by the same 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# PORT BUDGETS
# External delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# BIN STREAM
set bin_inputs [get_ports {bin_tdata* bin_tuser* bin_tlast bin_tvalid}]
set_input_delay {*}$core_reference -max 362 $bin_inputs
set_input_delay {*}$core_reference -min 0 $bin_inputs
set_output_delay {*}$core_reference -max 362 [get_ports bin_tready]
set_output_delay {*}$core_reference -min 0 [get_ports bin_tready]

# LS ESTIMATES
set ls_inputs [get_ports {ls_tdata* ls_tuser* ls_tlast ls_tvalid}]
set_input_delay {*}$core_reference -max 452 $ls_inputs
set_input_delay {*}$core_reference -min 0 $ls_inputs
set_output_delay {*}$core_reference -max 452 [get_ports ls_tready]
set_output_delay {*}$core_reference -min 0 [get_ports ls_tready]

# SLOT DESCRIPTORS
set desc_inputs [get_ports {desc_tdata* desc_tlast desc_tvalid}]
set_input_delay {*}$core_reference -max 452 $desc_inputs
set_input_delay {*}$core_reference -min 0 $desc_inputs
set_output_delay {*}$core_reference -max 452 [get_ports desc_tready]
set_output_delay {*}$core_reference -min 0 [get_ports desc_tready]

# CANCELLED SUBCARRIERS
set out_outputs [get_ports {out_tdata* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$core_reference -max 407 $out_outputs
set_output_delay {*}$core_reference -min 0 $out_outputs
set_input_delay {*}$core_reference -max 407 [get_ports out_tready]
set_input_delay {*}$core_reference -min 0 [get_ports out_tready]

# REGISTER RING
set ring_inputs [get_ports {ring_in_data* ring_in_valid}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid}]
set_input_delay {*}$ring_reference -max 4000 $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max 4000 $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# RESETS
# Both resets are asynchronous to both clocks. Each sets two of the four reset synchronizers,
# and through their set-to-output arcs its assertion reaches flops as data. In its own domain it
# is the synchronous reset of every flop that reads it, held for at least two edges, so a flop
# that misses the first edge is reset at the next. In the other domain it reaches one flop only
# (u_core_port.ring_reset_seen for the ring reset, u_ring.core_reset_seen for the core reset),
# whose output every other flop there reads, so they all see the reset in the same cycle.
# Assertion is bounded by one core period.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Assertion is asynchronous to every clock, so neither the removal check at the synchronizers
# nor a hold check at the flops behind them has a meaning; release is synchronized in every
# domain.
set_false_path -hold -from $reset_ports

# SCAN PORTS
# The chains are idle in functional mode. Their ports get a zero budget (10 ps outside for the
# outputs, since sign-off wants an output budget above zero), so that the stitched chains are
# timed and hold-repaired in the flow, which leaves scan enable free.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] \
    scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
    scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 10 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$ring_reference 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_reference -max 10 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[7]}]
# Before the chains are stitched the scan inputs drive nothing, and the exception is left out.
set scan_loads [get_pins -quiet -of_objects [get_nets -quiet {scan_in*}]]
if {![info exists ::env(FOC_TEST_PORTS_FREE)] && [llength $scan_loads] > 0} {
    # With scan enable held at 0 the scan inputs reach only deselected SI pins, so sign-off
    # leaves them untimed here. The shift mode times them.
    set_false_path -from [get_ports {scan_in*}]
}

# RING TO CORE CROSSING
# The request enters a two-flop synchronizer, and the write flag, address and data are held
# stable by the ring node while the request is high, so the core port samples them settled.
set ring_to_core [get_pins {u_core_port.u_req_sync.first_stage*/D u_core_port.reg_we*/D \
    u_core_port.reg_addr*/D u_core_port.reg_wdata*/D}]
# One core period bounds the skew between the request and its data, without clock latency.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $ring_to_core
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# CORE TO RING CROSSING
# The acknowledge enters a two-flop synchronizer, and the read data is held stable by the
# core port while the acknowledge is high.
set core_to_ring [get_pins {u_ring.u_ack_sync.first_stage*/D u_ring.read_data*/D}]
# One core period bounds the skew between the acknowledge and the read data.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to $core_to_ring
# The two clocks are asynchronous, so a hold check across them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
