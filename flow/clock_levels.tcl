set clock clk

# DESIGN
define_corners ss
read_liberty -corner ss $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner ss $lib }
read_db $::env(DB_IN)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The tree is read on its own delays, as the clock check reads it.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  source [file dirname [info script]]/extract_corners.tcl
  extract_corners {ss max}
} else {
  estimate_parasitics -placement
}

proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene ss -digits 4 $pin }
  if {[regexp "\\($::clock \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> late]} { return $late }
  return ""
}

# BRANCHES
# A sink's branch is walked up through the cells that drive each clock net, buffers, inverters and
# clock gates alike, to the clock port. Its levels are the cells on the way.
set block [ord::get_db_block]
proc branch {iterm} {
  set cells {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return $cells }
    set inst [$driver getInst]
    set cells [linsert $cells 0 $inst]
    set input NULL
    foreach pin {A CLK} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} { set input $candidate; break }
    }
    if {$input eq "NULL" || [llength $cells] > 40} { return "" }
    set iterm $input
  }
}

set histogram {}
set latest -1e9
set earliest 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^clk\d$} [[$iterm getMTerm] getName]]} { lappend pins $iterm }
    }
  } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
    lappend pins [$inst findITerm CLK]
  }
  foreach iterm $pins {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set late [arrival [get_pins $name]]
    if {$late eq ""} continue
    set cells [branch $iterm]
    set levels [llength $cells]
    dict incr histogram $levels
    if {$late > $latest} { set latest $late; set latest_sink $name; set latest_cells $cells }
    if {$late < $earliest} { set earliest $late; set earliest_sink $name; set earliest_levels $levels }
  }
}

# REPORT
foreach levels [lsort -integer [dict keys $histogram]] {
  puts [format "levels %2d: %d sinks" $levels [dict get $histogram $levels]]
}
puts [format "latest sink: %s at %.3f ns, %d levels" $latest_sink $latest [llength $latest_cells]]
puts [format "earliest sink: %s at %.3f ns, %d levels" $earliest_sink $earliest $earliest_levels]
puts "branch of the latest sink:"
foreach inst $latest_cells {
  set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  set fanout [llength [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
  lassign [$inst getLocation] x y
  puts [format "  %7s ns  %-28s %-40s fanout %2d at %6.0f %6.0f um" [arrival $pin] [[$inst getMaster] getName] [$inst getName] \
    $fanout [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
