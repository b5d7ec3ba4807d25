# CORE CLOCK
# The 75 MHz speed grade at ss.
set clk_period 13.333
