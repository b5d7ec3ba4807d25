# DESIGN
# Run alone, the script reads a saved stage. Sourced from a hook, it reports on the loaded design.
if {[info exists ::env(DB_IN)]} {
  define_corners slow fast
  set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  foreach {corner suffix} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$suffix.lib
    foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner $corner $lib }
  }
  read_db $::env(DB_IN)
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  set_propagated_clock [all_clocks]
  if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
    source [file dirname [info script]]/extract_corners.tcl
    extract_corners {slow max fast min}
  } else {
    estimate_parasitics -placement
  }
}

# TIMING
foreach corner {slow fast} {
  puts [format "setup %s: wns %.3f tns %.3f" $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  puts [format "hold %s: wns %.3f tns %.3f" $corner [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# CELLS
# Fill, decap and tap cells are counted apart from the logic, as sign-off counts placed cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts {logic 0 tap 0 fill 0}
set areas {logic 0.0 tap 0.0 fill 0.0 macro 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match *tapvpwrvgnd* $name]} {
    set kind tap
  } elseif {[regexp {__(fill|decap|fakediode)_} $name] || [$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d (%.0f um2), taps %d, fill and decap %d" [dict get $counts logic] [dict get $areas logic] \
  [dict get $counts tap] [dict get $counts fill]]
puts [format "utilization %.1f%% (cells, taps and macros over the core), %.1f%% (cells and macros)" \
  [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}] \
  [expr {100.0 * ([dict get $areas logic] + [dict get $areas macro]) / $core_area}]]
