# SRAM CLOCK PINS
# The tree builder balances the SRAM clock pins by its estimate of the wires round the macros, which
# left some of them up to 0.4 ns ahead of the flops once routed. Each pin that leads the mean
# arrival of the flops at the slow corner by more than the tolerance gets a delay cell next to it,
# the one of the list that brings it nearest to that mean.
set sram_clock_tolerance 0.1   ;# ns
# Cells of drive 1 left the slew at the pins close to the limit of 150 ps at tt.
set sram_clock_delays {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}

# Rising arrival of clk at a pin at the slow corner, or an empty string.
proc slow_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {[regexp {\(clk \^\) r [0-9.-]+:([0-9.-]+)} $text -> late]} { return $late }
  return ""
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flop_arrivals {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^clk\d$} [[$iterm getMTerm] getName]]} { lappend sram_pins $iterm }
    }
  } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
    set arrival [slow_arrival [get_pins [$inst getName]/CLK]]
    if {$arrival ne ""} { lappend flop_arrivals $arrival }
  }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "sram clocks: flops at %.3f ns on average at the slow corner" $flop_mean]

set delayed 0
foreach iterm $sram_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set arrival [slow_arrival $pin]
  if {$arrival eq "" || $flop_mean - $arrival <= $sram_clock_tolerance} continue

  set box [$iterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set cell [insert_buffer -buffer_cell [lindex $sram_clock_delays 0] -load_pins $pin -location $location \
    -buffer_name sram_clock_delay -net_name sram_clock_delay_net]
  set best ""
  foreach master $sram_clock_delays {
    replace_cell $cell [get_lib_cells */$master]
    estimate_parasitics -placement
    set gap [expr {abs($flop_mean - [slow_arrival $pin])}]
    if {$best eq "" || $gap < $best_gap} {
      set best $master
      set best_gap $gap
    }
  }
  replace_cell $cell [get_lib_cells */$best]
  estimate_parasitics -placement
  puts [format "sram clocks: %s from %.3f to %.3f ns by %s" $name $arrival [slow_arrival $pin] $best]
  incr delayed
}
puts "sram clocks: $delayed of [llength $sram_pins] pins delayed"

# DRIVERS OF DRIVE 1
# The derivative takes a drive-1 cell at an SRAM clock pin one size up. Bank 0's pin read 0.154 ns at
# tt, over the limit of 0.150 ns, behind a buf_1 of the tree builder once its layout was repaired for
# 85 MHz. The four-bank block keeps the tree that it was released with.
if {[info exists ::env(SRAM_CLOCK_DRIVE_2)]} {
  set resized 0
  foreach iterm $sram_pins {
    foreach driver [[$iterm getNet] getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(sky130_fd_sc_hd__(clk)?buf)_1$} $master -> family]} continue
      replace_cell [get_cells [$inst getName]] [get_lib_cells */${family}_2]
      puts "sram clocks: [$inst getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $master to ${family}_2"
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "sram clocks: $resized drivers of drive 1 taken to drive 2"
}
