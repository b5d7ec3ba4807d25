# TAP BALANCE
# The tree builder balances the sinks of each tap among themselves, but not one tap against another,
# since the taps are the design's own cells. A tap whose latest sink comes more than the tolerance
# before the latest sink of all gets delay cells in front of it, each the choice of the list that
# brings it nearest to that time without passing it by more than the overshoot. A tap that no cell
# of the list serves so stays as it is, within the smallest cell's delay of the latest.
# The flow sources this file inside a procedure, so the settings that the procedures below read are global.
global tap_delays leaf_kinds driver_kinds driver_slew
set tap_tolerance 0.12   ;# ns
set tap_delays {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set tap_stages 3   ;# delay cells in front of one tap at most
set tap_overshoot 0.03   ;# ns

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

# DRIVER SLEW
# Routing took the slew at the tree's inner loads up to 0.10 ns above the placement estimate (0.394 to
# 0.493 ns behind a clkbuf_1 in the four-bank block), against the flow's own bar of 0.45 ns and the
# design's limit of 0.5 ns at the slow corner. Every buffer or inverter that drives a clock net (the
# designed taps and nodes and the tree builder's cells) is taken to the next size of its kind while its
# loads see more than 0.35 ns here. The designed cells are sized first and the tree builder's cells
# next, so that the balance of the taps and leaves below counts their delays. In the two-bank
# derivative one gated subtree's inv_1 root left 0.535 ns at its two leaf drivers after routing, and a
# tap driving 24 clock gates and 9 delay cells over 270 um left 0.489 ns.
set driver_slew 0.35   ;# ns at the slow corner, on placement estimates
set leaf_kinds {sky130_fd_sc_hd__clkinv sky130_fd_sc_hd__clkbuf sky130_fd_sc_hd__inv sky130_fd_sc_hd__buf}
# The tree builder also drives some of a tap's first loads with bufinv cells. In the four-bank block a
# bufinv_16 left 0.50 ns at its loads where a clkinv_16, the same function, left 0.32 ns, so a bufinv
# cell goes to clkinv_16 once its own sizes are not enough.
set driver_kinds [concat $leaf_kinds sky130_fd_sc_hd__bufinv]

proc leaf_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    with_output_to_variable text { report_slews -scenes slow -digits 4 $pin }
    foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
      set worst [expr {max($worst, [lindex [split $value :] 1])}]
    }
  }
  return $worst
}

# Every cell that drives a clock net, found by walking up from the sinks.
proc clock_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set iterm NULL
    if {[$master isBlock]} {
      foreach candidate [$inst getITerms] { if {[regexp {^clk\d$} [[$candidate getMTerm] getName]]} { set iterm $candidate } }
    } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    for {set level 0} {$level < 40 && $iterm ne "NULL"} {incr level} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
      if {$driver eq "" || [dict exists $drivers [$driver getName]]} break
      dict set drivers [$driver getName] $driver
      set iterm NULL
      foreach input {CLK A} { if {[$driver findITerm $input] ne "NULL"} { set iterm [$driver findITerm $input]; break } }
    }
  }
  return $drivers
}

proc size_clock_drivers {drivers} {
  set sized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    set kind ""
    foreach candidate $::driver_kinds {
      if {[regexp "^${candidate}_(\\d+)$" $master -> drive]} { set kind $candidate }
    }
    if {$kind eq ""} continue
    set ladder {}
    foreach larger {2 4 6 8 12 16} {
      if {$larger > $drive && [[ord::get_db] findMaster ${kind}_$larger] ne "NULL"} { lappend ladder ${kind}_$larger }
    }
    if {$kind eq "sky130_fd_sc_hd__bufinv"} { lappend ladder sky130_fd_sc_hd__clkinv_16 }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] }
      }
    }
    if {![llength $loads]} continue
    set before [leaf_slew $loads]
    set now $before
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach larger $ladder {
      if {$now <= $::driver_slew} break
      replace_cell [get_cells $name] [get_lib_cells */$larger]
      set now [leaf_slew $loads]
    }
    $inst setDoNotTouch $held
    if {$now != $before} {
      puts [format "driver slew: %-40s %s to %s, slew at its loads from %.3f to %.3f ns" $name $master \
        [[$inst getMaster] getName] $before $now]
      incr sized
    }
  }
  return $sized
}

set designed {}
dict for {name inst} [clock_drivers] {
  if {[regexp {^clock_(tap|node|root)} $name]} { dict set designed $name $inst }
}
set driver_sized [size_clock_drivers $designed]
puts "driver slew: [dict size $designed] designed clock drivers, $driver_sized taken larger"
estimate_parasitics -placement

# DRIVER SLEW OF THE TREE BUILDER'S CELLS
set drivers [clock_drivers]
set driver_sized [size_clock_drivers $drivers]
puts "driver slew: [dict size $drivers] clock drivers, $driver_sized taken larger"

# TWIN DRIVERS
# In the four-bank block the tree builder left a clkinv_16 driving ten clkinv_16 spread under one tap,
# whose loads saw 0.457 ns here, over the clock check's bar before routing adds to it. A tree builder's
# cell at the largest size whose loads see more than the bar gets a twin of the same cell, fed from
# the same net, which takes the half of its loads farther along their longer spread. The twin stands at
# the middle of its loads and is legalized with the repair's placement.
set twin_slew 0.45   ;# ns at the slow corner, on placement estimates

proc twin_clock_driver {inst} {
  set block [ord::get_db_block]
  set output ""
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
  }
  if {$output eq "" || $input eq ""} { return 0 }
  set net [$output getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { lappend loads [list $load {*}[[$load getInst] getLocation]] }
  }
  if {[llength $loads] < 4} { return 0 }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name "[$inst getName]_twin"
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set twin_net [odb::dbNet_create $block "${name}_net"]
  $twin_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} { $twin_net setNonDefaultRule [$net getNonDefaultRule] }
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $twin_net
  set x 0
  set y 0
  foreach load $moved {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
  $twin setPlacementStatus PLACED
  return [llength $moved]
}

estimate_parasitics -placement
set twins 0
dict for {name inst} [clock_drivers] {
  if {[regexp {^clock_(tap|node|root|entry)} $name] || [$inst isDoNotTouch]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {_16$} $master]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] }
    }
  }
  if {![llength $loads]} continue
  set before [leaf_slew $loads]
  if {$before <= $twin_slew} continue
  set moved [twin_clock_driver $inst]
  if {$moved == 0} continue
  estimate_parasitics -placement
  puts [format "driver twin: %-40s %s, %d loads moved, slew at its loads from %.3f to %.3f ns" $name $master \
    $moved $before [leaf_slew $loads]]
  incr twins
}
puts "driver twin: $twins twins added"

set latest {}
dict for {tap pins} $tap_sinks { dict set latest $tap [tap_latest $pins] }
set target [tcl::mathfunc::max {*}[dict values $latest]]
puts [format "tap balance: %d taps, latest sink at %.3f ns at the slow corner" [dict size $tap_sinks] $target]

# A delay cell goes in front of a cell, where it drives that cell's clock input alone.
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
  # The taps and their feeding nets are kept from repair, which also bars new connections for the moment.
  set feed_held [$feed isDoNotTouch]
  set cell_held [$tap_inst isDoNotTouch]
  $feed setDoNotTouch 0
  $tap_inst setDoNotTouch 0
  [$inst findITerm A] connect $feed
  $input disconnect
  $input connect $net
  [$inst findITerm X] connect $net
  $feed setDoNotTouch $feed_held
  $tap_inst setDoNotTouch $cell_held
  lassign [$tap_inst getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $name
}

# A delay cell taken out again: its loads go back on the net that feeds it.
proc clock_delay_remove {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm X] getNet]
  set feed_held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $feed
    $load setDoNotTouch $held
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $feed setDoNotTouch $feed_held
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
      if {$trial <= $target + $tap_overshoot && ($best eq "" || $trial > $best_time)} {
        set best $master
        set best_time $trial
      }
    }
    if {$best eq ""} {
      clock_delay_remove $cell
      estimate_parasitics -placement
      break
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
# The tree builder sizes its leaf drivers for the slowest branch of its tap, so most can be smaller:
# each is taken to the smallest size of its kind that keeps the slew aim at its sinks and its latest
# sink no later than the latest of all. That lowers the load on the nets above the leaves, which
# switch every cycle. A leaf driver whose latest sink still comes more than the window before the
# latest of all, or a clock gate that early, then gets a delay cell in front of it, the one that
# brings it nearest to the middle of the window. At 0.5 ns a port register of lane 1 came 0.35 ns
# before the mean arrival at ss, against 0.3 ns allowed.
set leaf_window 0.4   ;# ns
set leaf_slew 0.17    ;# ns at the slow corner, which gave up to 0.13 ns at tt

# A delay cell in front of a driver, the one of the list that brings the latest of its pins nearest to
# the aim by the given arrival procedure.
proc delay_nearest {inst pins aim latest} {
  set cell [clock_delay_before $inst [lindex $::tap_delays 0] 0]
  set best ""
  foreach master $::tap_delays {
    replace_cell [get_cells $cell] [get_lib_cells */$master]
    estimate_parasitics -placement
    set trial [$latest $pins]
    if {$best eq "" || abs($aim - $trial) < abs($aim - $best_time)} {
      set best $master
      set best_time $trial
    }
  }
  replace_cell [get_cells $cell] [get_lib_cells */$best]
  set_dont_touch [get_cells $cell]
  set_dont_touch [get_nets ${cell}_net]
  estimate_parasitics -placement
  return $best_time
}

set leaf_sinks {}
foreach pair $sink_pairs {
  lassign $pair iterm pin
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
  if {$driver ne "" && ([$driver findITerm A] ne "NULL" || [$driver findITerm CLK] ne "NULL")} {
    dict lappend leaf_sinks [$driver getName] $pin
  }
}
set leaf_sized 0
set leaf_added 0
dict for {leaf pins} $leaf_sinks {
  set before [tap_latest $pins]
  set aim [expr {$target - $leaf_window / 2}]
  set inst [$block findInst $leaf]
  set now $before

  # the smallest size that keeps the slew and the latest sink
  set master [[$inst getMaster] getName]
  set kind ""
  foreach candidate $leaf_kinds {
    if {[regexp "^${candidate}_(\\d+)$" $master -> drive]} { set kind $candidate }
  }
  if {$kind ne "" && ![$inst isDoNotTouch]} {
    set best $master
    foreach smaller {1 2 4 8} {
      if {$smaller >= $drive || [[ord::get_db] findMaster ${kind}_$smaller] eq "NULL"} continue
      replace_cell [get_cells $leaf] [get_lib_cells */${kind}_$smaller]
      set trial [tap_latest $pins]
      if {[leaf_slew $pins] <= $leaf_slew && $trial <= $target} {
        set best ${kind}_$smaller
        set now $trial
        break
      }
    }
    replace_cell [get_cells $leaf] [get_lib_cells */$best]
    if {$best ne $master} { incr leaf_sized }
  }
  if {$target - $now <= $leaf_window} {
    if {$now != $before} { puts [format "leaf balance: %-40s latest sink from %.3f to %.3f ns" $leaf $before $now] }
    continue
  }

  if {$target - $now > $leaf_window} {
    set now [delay_nearest $inst $pins $aim tap_latest]
    incr leaf_added
  }
  puts [format "leaf balance: %-40s latest sink from %.3f to %.3f ns" $leaf $before $now]
}
puts "leaf balance: $leaf_sized drivers taken smaller, $leaf_added delay cells added"

# PCLK LEAF BALANCE
# The APB clock has no taps, and the tree builder balances the branch behind the register block's clock
# gate against the free leaves only coarsely: in the two-bank derivative the free leaves came 0.38 ns
# before the gated ones. A leaf driver of pclk whose latest sink comes more than the window before the
# latest pclk sink gets the delay cell that brings it nearest to the middle of the window.
set pclk_window 0.2   ;# ns
proc pclk_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {[regexp {\(pclk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} { return $late }
  return ""
}

proc pclk_latest {pins} {
  set latest -1e9
  foreach pin $pins {
    set arrival [pclk_arrival $pin]
    if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

set pclk_leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [$master findMTerm CLK] eq "NULL"} continue
  set pin [get_pins "[$inst getName]/CLK"]
  if {[pclk_arrival $pin] eq ""} continue
  set driver ""
  foreach candidate [[[$inst findITerm CLK] getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
  if {$driver ne "" && [$driver findITerm A] ne "NULL"} { dict lappend pclk_leaves [$driver getName] $pin }
}
set pclk_target [pclk_latest [concat {*}[dict values $pclk_leaves]]]
set pclk_added 0
dict for {leaf pins} $pclk_leaves {
  set before [pclk_latest $pins]
  if {$pclk_target - $before <= $pclk_window} continue
  set aim [expr {$pclk_target - $pclk_window / 2}]
  set now [delay_nearest [$block findInst $leaf] $pins $aim pclk_latest]
  incr pclk_added
  puts [format "pclk balance: %-40s latest sink from %.3f to %.3f ns, latest of pclk %.3f ns" $leaf $before $now $pclk_target]
}
puts "pclk balance: [dict size $pclk_leaves] leaf drivers, $pclk_added delay cells added"

global_connect
