# LIMITS
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]   ;# ns
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.7}]                  ;# ns
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 0.150}]                ;# ns, at tt
set clock clk
set corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

source [file join [file dirname [info script]] check_report.tcl]

# DESIGN
set loaded [catch {
  define_corners {*}[dict keys $corners]
  set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  dict for {corner suffix} $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$suffix.lib
    foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner $corner $lib }
  }
  read_db $::env(DB_IN)
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
} message]
result [expr {!$loaded}] "design" [expr {$loaded ? $message : [file tail $::env(DB_IN)]}]
if {$loaded} finish

# The tree is judged on its own delays. The derates of the constraints are margins for the data
# checks and would count twice here.
unset_timing_derate
set_propagated_clock [all_clocks]
if {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "extracted"} {
  source [file dirname [info script]]/extract_corners.tcl
  extract_corners {ss max tt nom ff min}
} else {
  estimate_parasitics -placement
}

# SINKS
# Every flop and every SRAM clock pin. Clock gates pass the clock on and are no sinks.
set block [ord::get_db_block]
set sinks {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^clk\d$} $pin_name]} {
        set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
        lappend sinks $pin
        lappend macro_pins [get_full_name $pin]
      }
    }
  } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL" && [$master findMTerm CLK] ne "NULL"} {
    lappend sinks [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}

# Rising-edge arrival of a clock at a pin in one corner, or an empty string where it has none.
proc arrival {pin corner {clock_name ""}} {
  if {$clock_name eq ""} { set clock_name $::clock }
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {[regexp "\\($clock_name \\^\\) r \[0-9.-\]+:(\[0-9.-\]+)" $text -> late]} { return $late }
  return ""
}

# ARRIVALS
# Flops of the other clock are counted apart. A sink that no clock reaches, or an SRAM clock pin
# off clk, fails.
set arrivals {}
set other_clock 0
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set late [arrival $pin ss]
  if {$late ne ""} {
    dict set arrivals $name $late
  } elseif {$name ni $macro_pins && [arrival $pin ss {\S+}] ne ""} {
    incr other_clock
  } else {
    lappend unclocked $name
  }
}
result [expr {[dict size $arrivals] > 0 && [llength $macro_pins] > 0 && ![llength $unclocked]}] "sinks of $clock" \
  [expr {[llength $unclocked] ? "[llength $unclocked] flop or SRAM clock pins without $clock, such as [lindex $unclocked 0]" :
    "[dict size $arrivals] clock pins, [llength $macro_pins] of them on SRAMs, and $other_clock flops of other clocks"}]

# INSERTION DELAY AND SKEW
dict for {corner suffix} $corners {
  set latest -1e9
  set earliest 1e9
  set missing {}
  dict for {name -} $arrivals {
    set late [arrival [get_pins $name] $corner]
    if {$late eq ""} {
      lappend missing $name
      continue
    }
    if {$late > $latest} { set latest $late; set latest_pin $name }
    if {$late < $earliest} { set earliest $late; set earliest_pin $name }
  }
  if {[llength $missing] || $latest < 0} {
    result 0 "arrivals $corner" "[llength $missing] sinks without an arrival, such as [lindex $missing 0]"
    continue
  }
  result [expr {$latest <= $insertion_limit}] "insertion delay $corner" \
    [format "%.3f ns at %s, limit %.2f ns" $latest $latest_pin $insertion_limit]
  set skew [expr {$latest - $earliest}]
  result [expr {$skew <= $skew_limit}] "skew $corner" \
    [format "%.3f ns, %.3f ns at %s to %.3f ns at %s, limit %.2f ns" $skew $earliest $earliest_pin $latest $latest_pin $skew_limit]
}

# SLEW AT TT
set worst 0.0
set worst_pin none
dict for {name -} $arrivals {
  with_output_to_variable text { report_slews -scenes tt -digits 4 [get_pins $name] }
  foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
    set slew [lindex [split $value :] 1]
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
  }
}
result [expr {$worst > 0 && $worst <= $slew_limit}] "clock slew tt" \
  [format "%.3f ns at %s, limit %.3f ns" $worst $worst_pin $slew_limit]

# SLEW ON EVERY CLOCK NET AT SS
# Every net from a clock port to the sinks of either clock, found by walking up from each sink
# through the drivers' clock inputs. The margin below sign-off's 0.5 ns limit covers the step from
# placement estimates to routed wires.
set inner_limit [expr {[info exists ::env(CLOCK_NET_SLEW_LIMIT)] ? $::env(CLOCK_NET_SLEW_LIMIT) : 0.45}]   ;# ns, at ss
set clock_nets {}
foreach pin $sinks {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  for {set level 0} {$level < 40 && $iterm ne "NULL"} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} break
    dict set clock_nets [$net getName] $net
    set driver ""
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
    if {$driver eq ""} break
    set iterm NULL
    foreach input {CLK A A_N A0 A1} {
      if {[$driver findITerm $input] ne "NULL"} { set iterm [$driver findITerm $input]; break }
    }
  }
}
set worst 0.0
set worst_pin none
set loads 0
dict for {name net} $clock_nets {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    incr loads
    set load_name [[$load getInst] getName]/[[$load getMTerm] getName]
    with_output_to_variable text { report_slews -scenes ss -digits 4 [get_pins $load_name] }
    foreach value [regexp -all -inline {[0-9.]+:[0-9.]+} $text] {
      set slew [lindex [split $value :] 1]
      if {$slew > $worst} { set worst $slew; set worst_pin $load_name }
    }
  }
}
result [expr {$loads > 0 && $worst > 0 && $worst <= $inner_limit}] "clock net slew ss" \
  [format "%.3f ns at %s, %d loads on %d nets, limit %.3f ns" $worst $worst_pin $loads [dict size $clock_nets] $inner_limit]

finish
