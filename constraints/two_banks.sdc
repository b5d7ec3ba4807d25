# CONFIGURATION REGISTERS
# The two-bank derivative is built from the ECO revision's RTL without spares, so dead_cap is its own
# register. Its paths into the banks get the two cycles of the shared configuration registers, for
# the same write rule and under the same checker.
set dead_cap_register [get_cells u_registers.dead_cap*]
set_multicycle_path -setup 2 -from $dead_cap_register -to [get_cells g_bank*]
set_multicycle_path -hold 1 -from $dead_cap_register -to [get_cells g_bank*]
