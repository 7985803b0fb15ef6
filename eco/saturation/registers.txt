# Existing registers whose next state the patch changes; new registers are found by name.
# The read data and error of an access: the read decode gains SATURATIONS.
u_regs.u_core.response_data*
u_regs.u_core.response_error*
