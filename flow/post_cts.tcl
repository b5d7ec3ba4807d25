source [file dirname [info script]]/tie_padding.tcl

# CONSTRAINTS AFTER THE TREE
# The port budgets now count from the mean clock arrival, which the constraints find once the
# tree is marked as built.
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
source [file dirname [info script]]/test_controls.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/clock_balance.tcl
source [file dirname [info script]]/sram_clocks.tcl

# CONSTRAINTS AFTER THE BALANCE
# The derivative reads its constraints again on the balanced tree, so that its port budgets count from
# the mean arrival that sign-off finds. Read before the balance and without wires, they took a
# reference pin that the routed tree clocks 0.27 ns ahead of the mean. The four-bank block keeps the
# repair that it was released with.
if {[info exists ::env(CONSTRAINTS_AFTER_BALANCE)]} {
  estimate_parasitics -placement
  source $::env(FLOW_CONSTRAINTS)
  source [file dirname [info script]]/test_controls.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
