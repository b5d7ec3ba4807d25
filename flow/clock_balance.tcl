# TAP BALANCE
# The tree builder balances the sinks of each tap among themselves, but not one tap against another,
# since the taps are the design's own cells. A tap whose latest sink comes more than the tolerance
# before the latest sink of all gets delay cells behind it, each the choice of the list that brings
# it nearest to that time.
set tap_tolerance 0.12   ;# ns
set tap_delays {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set tap_stages 3   ;# delay cells behind one tap at most

proc tap_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {[regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} { return $late }
  return ""
}

# The tap above a sink, by the drivers of its clock nets.
proc tap_above {iterm} {
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} { return [$inst getName] }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}

set block [ord::get_db_block]
set tap_sinks {}
set sink_pairs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] { if {[regexp {^clk\d$} [[$iterm getMTerm] getName]]} { lappend pins $iterm } }
  } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
    lappend pins [$inst findITerm CLK]
  }
  foreach iterm $pins {
    set tap [tap_above $iterm]
    if {$tap eq ""} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    dict lappend tap_sinks $tap $pin
    lappend sink_pairs [list $iterm $pin]
  }
}

proc tap_latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [tap_arrival $pin]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

set latest {}
dict for {tap pins} $tap_sinks { dict set latest $tap [tap_latest $pins] }
set target [tcl::mathfunc::max {*}[dict values $latest]]
puts [format "tap balance: %d taps, latest sink at %.3f ns at the slow corner" [dict size $tap_sinks] $target]

# A delay cell goes in front of the tap, where it drives the tap's input alone.
proc tap_delay {tap_inst master index} {
  return [clock_delay_before $tap_inst $master $index]
}

proc clock_delay_before {tap_inst master index} {
  set block [ord::get_db_block]
  set name [$tap_inst getName]_delay_$index
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  set input [$tap_inst findITerm A]
  if {$input eq "NULL"} { set input [$tap_inst findITerm CLK] }
  set feed [$input getNet]
  # The tap and its feeding net are kept from repair, which also bars new connections for the moment.
  $feed setDoNotTouch 0
  $tap_inst setDoNotTouch 0
  [$inst findITerm A] connect $feed
  $input disconnect
  $input connect $net
  [$inst findITerm X] connect $net
  $feed setDoNotTouch 1
  $tap_inst setDoNotTouch 1
  lassign [$tap_inst getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $name
}

set added 0
dict for {tap pins} $tap_sinks {
  set before [dict get $latest $tap]
  set now $before
  set tap_inst [$block findInst $tap]
  for {set stage 0} {$stage < $tap_stages && $target - $now > $tap_tolerance} {incr stage} {
    set cell [tap_delay $tap_inst [lindex $tap_delays 0] $stage]
    set best ""
    foreach master $tap_delays {
      replace_cell [get_cells $cell] [get_lib_cells */$master]
      estimate_parasitics -placement
      set trial [tap_latest $pins]
      if {$best eq "" || abs($target - $trial) < abs($target - $best_time)} {
        set best $master
        set best_time $trial
      }
    }
    replace_cell [get_cells $cell] [get_lib_cells */$best]
    set_dont_touch [get_cells $cell]
    set_dont_touch [get_nets ${cell}_net]
    estimate_parasitics -placement
    set now $best_time
    incr added
  }
  puts [format "tap balance: %-14s latest sink from %.3f to %.3f ns" $tap $before $now]
}
puts "tap balance: $added delay cells added"

# LEAF BALANCE
# Within a tap, the flops of a leaf can still come well before those of the deepest gated branches. A
# leaf driver, buffer or clock gate, whose latest sink comes more than the window before the latest
# sink of all gets a delay cell in front of it, the one that brings it nearest to the middle of the
# window. The window leaves about 0.25 ns of the skew limit to routing.
set leaf_window 0.4   ;# ns
set leaf_sinks {}
foreach pair $sink_pairs {
  lassign $pair iterm pin
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
  if {$driver ne "" && ([$driver findITerm A] ne "NULL" || [$driver findITerm CLK] ne "NULL")} {
    dict lappend leaf_sinks [$driver getName] $pin
  }
}
set leaf_added 0
dict for {leaf pins} $leaf_sinks {
  set before [tap_latest $pins]
  if {$target - $before <= $leaf_window} continue
  set aim [expr {$target - $leaf_window / 2}]
  set cell [clock_delay_before [$block findInst $leaf] [lindex $tap_delays 0] 0]
  set best ""
  foreach master $tap_delays {
    replace_cell [get_cells $cell] [get_lib_cells */$master]
    estimate_parasitics -placement
    set trial [tap_latest $pins]
    if {$best eq "" || abs($aim - $trial) < abs($aim - $best_time)} {
      set best $master
      set best_time $trial
    }
  }
  replace_cell [get_cells $cell] [get_lib_cells */$best]
  set_dont_touch [get_cells $cell]
  set_dont_touch [get_nets ${cell}_net]
  estimate_parasitics -placement
  puts [format "leaf balance: %-40s latest sink from %.3f to %.3f ns" $leaf $before $best_time]
  incr leaf_added
}
puts "leaf balance: $leaf_added delay cells added"
global_connect
