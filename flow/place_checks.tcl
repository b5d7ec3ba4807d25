# CONSTRAINTS
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib
foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty $lib }
read_db $::env(DB_IN)
set failures 0

# A name in the constraints that matches nothing is only a warning when it is read, so the
# warnings are collected and counted here.
with_output_to_variable sdc_log { read_sdc $::env(SDC) }
set unmatched [regexp -all -line {(?i)^.*(not found|matches nothing|no such|cannot find).*$} $sdc_log]
puts $sdc_log
if {$unmatched > 0} {
  puts "FAIL constraints: $unmatched names match nothing"
  incr failures
} else {
  puts "PASS constraints: every name matches"
}

with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks }
puts $setup_log
if {[regexp {(?i)warning|unconstrained|no clock|not clocked|multiple clocks|loop} $setup_log]} {
  puts "FAIL timing checks: check_setup reports gaps"
  incr failures
} else {
  puts "PASS timing checks: no unconstrained endpoint, unclocked register or missing port delay"
}

# MACROS
# Each macro is placed, lies inside the core and overlaps no other macro. The four-bank block has
# eight and the two-bank derivative six.
set variant [expr {[info exists ::env(ELAND_VARIANT)] ? $::env(ELAND_VARIANT) : "four_banks"}]
set planned_macros [dict get {four_banks 8 two_banks 6} $variant]
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] outside the core or unplaced"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] && [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 2 * $planned_macros} {
  lappend illegal "[expr {[llength $boxes] / 2}] macros, $planned_macros planned"
}
if {[llength $illegal] > 0} {
  puts "FAIL macros: [join $illegal {; }]"
  incr failures
} else {
  puts "PASS macros: $planned_macros macros placed inside the core without overlap"
}

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid.
# Cells are not yet on their rows after global placement, so the grid is checked as at the floorplan.
set unconnected {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set master_term [$term getMTerm]
    if {[$master_term getSigType] ni {POWER GROUND}} continue
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$master_term getSigType]} {
      lappend unconnected "[$inst getName]/[$master_term getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  puts "FAIL supply pins: [llength $unconnected] unconnected, first [lrange $unconnected 0 4]"
  incr failures
} else {
  puts "PASS supply pins: every one on its supply net"
}
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets [$net getName] }
}
if {[llength $supply_nets] != 2} {
  puts "FAIL supply nets: found {$supply_nets}, one power and one ground planned"
  incr failures
}
foreach net_name $supply_nets {
  if {[catch {check_power_grid -floorplanning -net $net_name} message]} {
    puts "FAIL grid $net_name: $message"
    incr failures
  } else {
    puts "PASS grid $net_name: connected"
  }
}

puts "[expr {6 - $failures}] passed, $failures failed"
if {$failures > 0} { exit 1 }
