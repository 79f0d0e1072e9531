# CLOCKS (ps, loads in fF)
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# TEST CONTROLS
# Scan enable is held high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports test_mode]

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
# Every port is given 3.0 ns of the shift period, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]
set tester_delay 3000

# CORE CLOCK PORTS
# Chains 0 to 6 shift on core_clk.
set core_inputs [get_ports {bin_tdata* bin_tuser* bin_tlast bin_tvalid ls_tdata* ls_tuser* \
    ls_tlast ls_tvalid desc_tdata* desc_tlast desc_tvalid out_tready \
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {bin_tready ls_tready desc_tready out_tdata* out_tuser* out_tlast \
    out_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
    scan_out[6]}]
set_input_delay {*}$core_reference -max $tester_delay $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max $tester_delay $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# RING CLOCK PORTS
# Chain 7 holds the ring-clock flops alone.
set ring_inputs [get_ports {ring_in_data* ring_in_valid scan_in[7]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[7]}]
set_input_delay {*}$ring_reference -max $tester_delay $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $tester_delay $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# RESETS
# The tester changes the resets only between shifts. In test mode they reach flops of both
# domains through the synchronizer bypass, so no single clock times them. Assertion is bounded
# by one shift period, without clock latency, and there is no hold or removal check.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from $reset_ports
set_false_path -hold -from $reset_ports

# RING TO CORE CROSSING
# The request enters a two-flop synchronizer, and the write flag, address and data are held
# stable by the ring node while the request is high. The clocks come from separate trees, so
# the crossing keeps its functional bounds in this mode.
set ring_to_core [get_pins {u_core_port.u_req_sync.first_stage*/D u_core_port.reg_we*/D \
    u_core_port.reg_addr*/D u_core_port.reg_wdata*/D}]
# One core period bounds the skew between the request and its data, without clock latency.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks ring_clk] -to $ring_to_core
# The handshake does not rely on the two trees being balanced, so it has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# CORE TO RING CROSSING
# The acknowledge enters a two-flop synchronizer, and the read data is held stable by the
# core port while the acknowledge is high.
set core_to_ring [get_pins {u_ring.u_ack_sync.first_stage*/D u_ring.read_data*/D}]
# One core period bounds the skew between the acknowledge and the read data.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to $core_to_ring
# The handshake does not rely on the two trees being balanced, so it has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring
