# DESIGN
# A saved database with a parasitics file of the slow corner, both as sign-off wrote them, timed with
# the constraints of one grade.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*kbyte_1rw1r_32x*_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) { source $sdc }
set_propagated_clock [all_clocks]

# PATH GROUPS
# The configuration paths run from the threshold, dead-mask and dead_cap registers to the banks,
# and the update loop from a bank's cells to its own.
proc worst {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no timed path found" }
  return [expr {[[lindex $paths 0] slack] * 1e9}]
}
set configuration [get_cells {u_registers.threshold* u_registers.dead_mask* spare_flop_0}]
set banks [get_cells g_bank*]
puts [format "configuration paths to the banks, setup slack at ss %.3f ns" [worst $configuration $banks]]
puts [format "update loop, setup slack at ss %.3f ns" [worst $banks $banks]]
puts [format "every path, setup slack at ss %.3f ns" [worst [all_registers] [all_registers]]]
