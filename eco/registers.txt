# Registers whose next state changes in release 1.1
u_regs.fclk_taken[0]_reg
u_regs.fclk_taken[1]_reg
u_regs.fclk_taken[2]_reg
u_regs.fclk_taken[3]_reg
u_regs.fclk_taken[4]_reg
u_regs.fclk_taken[5]_reg
u_regs.fclk_taken[6]_reg
u_regs.first_held_reg
u_regs.first_index[0]_reg
u_regs.first_index[1]_reg
u_regs.first_index[2]_reg
u_regs.first_index[3]_reg
u_regs.err_status[0]_reg
u_regs.err_status[1]_reg
u_regs.err_status[2]_reg
u_regs.err_status[3]_reg
u_regs.err_status[4]_reg
u_regs.err_status[5]_reg
u_regs.err_status[6]_reg
u_regs.s_rdata[0]_reg
u_regs.s_rdata[1]_reg
u_regs.s_rdata[2]_reg
u_regs.s_rdata[3]_reg
u_regs.s_rdata[4]_reg
u_regs.s_rresp[1]_reg
u_regs.s_bresp[1]_reg
