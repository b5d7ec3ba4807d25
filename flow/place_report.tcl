# SLOW CORNER
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib
foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# TIMING
puts "wns [format %.3f [worst_slack -max]]"
puts "tns [format %.3f [total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout input_pins} -digits 3

# UTILIZATION
# Standard cells and macros over the core, as the floorplan counts it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macros [expr {$macros + $area}] } else { set cells [expr {$cells + $area}]; incr count }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization %.1f%% (cells %.0f um2 in %d instances, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cells + $macros) / $core_area}] $cells $count $macros $core_area]
