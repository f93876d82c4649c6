# release 1.2's counter hold (CTRL bit 1) on release 1.1's final database

set change_prefix eco1

# registers with a new next state
set change_registers {
    u_apb_regs.event_q[0]
    u_apb_regs.event_q[1]
    u_apb_regs.event_q[2]
    u_apb_regs.event_q[3]
}

# outputs with a new cone
set change_outputs {
    apb_prdata[1]
}

# new flops
# Each pclk flop follows bit 0 of its own register in chain 7. The core's copy of the
# hold bit follows ctrl_tx_enable, which the same ctrl_take loads.
set change_new_flops {
    u_apb_regs.ctrl_q[9] {leaf u_apb_regs.ctrl_q[0] chain 7 after u_apb_regs.ctrl_q[0]}
    u_apb_regs.ctrl_send_q[9] {leaf u_apb_regs.ctrl_send_q[0] chain 7 after u_apb_regs.ctrl_send_q[0]}
    u_apb_regs.count_hold_q {leaf ctrl_tx_enable chain 5 after ctrl_tx_enable}
}

# inputs read for the first time
set change_new_inputs {
    apb_pwdata[1] {buffer apb_pwdata[0]}
}
