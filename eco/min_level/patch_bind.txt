# Patch port, and the pin of release 1.1's block whose net it takes (inputs) or which it drives
# (outputs). [*] runs over the port's bits. The new flops are those of the copied cones.
tracked_next[*]   u_estimator.u_slot_update.table_tracked[*]$_DFFE_PP_/D
tracked_qn[*]     u_estimator.u_slot_update.table_tracked[*]$_DFFE_PP_/QN
state_qn[*]       u_estimator.u_slot_update.state[*]$_SDFFE_PP0P_/QN
below_level_qn    u_estimator.u_slot_update.below_level$_DFFE_PP_/QN
tracked_d[*]      u_estimator.u_slot_update.table_tracked[*]$_DFFE_PP_/D
rdata_next[*]     u_regs.reg_rdata[*]$_SDFFE_PP0P_/D
ack_next          u_regs.reg_ack$_SDFF_PP0_/D
reg_req_qn        u_core_port.reg_req$_SDFF_PP0_/QN
reg_addr_qn[*]    u_core_port.reg_addr[*]$_DFFE_PP_/QN
min_level_qn[*]   u_regs.cfg_min_level[*]$_SDFFE_PP0P_/QN
weak_count_qn[*]  u_regs.weak_count[*]$_SDFFE_PP0P_/QN
rdata_d[*]        u_regs.reg_rdata[*]$_SDFFE_PP0P_/D
