# CORE CLOCK
# The 85 MHz speed grade at ss.
set clk_period 11.765
