lassign $argv netlist_in chain netlist_out

set file [open $netlist_in]
set lines [split [read $file] "\n"]
close $file

# CONNECTIONS
# The netlist has one pin a line, as the layout tool writes it: the cell and instance on the
# first line of an instance, and ");" after its last pin.
set driver {}
set input_of {}
set scan_input_line {}
set pins {}
set cell ""
set instance ""
set port_net ""
set index 0
foreach line $lines {
  if {[regexp {^\s*assign\s+scan_out\[(\d+)\]\s*=\s*(\S+)\s*;} $line -> bit net] && $bit == $chain} {
    set port_net $net
  }
  if {[regexp {^\s*(sky130_\S+)\s+(\S+)\s*\((.*)$} $line -> cell instance rest]} {
    set pins {}
    set line $rest
  }
  if {$cell ne ""} {
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^\s()]*)\s*\)} $line] {
      dict set pins $pin $net
      if {$pin in {Q X Y}} { dict set driver $net [list $cell $instance] }
      if {$pin eq "SCD"} { dict set scan_input_line $instance $index }
    }
    if {[dict exists $pins A]} { dict set input_of $instance [dict get $pins A] }
    if {[dict exists $pins SCD]} { dict set input_of $instance [dict get $pins SCD] }
    if {[regexp {\);\s*$} $line]} { set cell "" }
  }
  incr index
}
if {$port_net eq "" && [dict exists $driver "scan_out\[$chain\]"]} { set port_net "scan_out\[$chain\]" }
if {$port_net eq ""} { error "scan_out\[$chain\] has no driver in $netlist_in" }

# WALK BACK TO THE SCAN INPUT
# Buffers and inverters that the flow put into the chain are passed through.
set flops {}
set net $port_net
set steps 0
while {$net ne "scan_in\[$chain\]"} {
  if {![dict exists $driver $net]} { error "chain $chain stops at net $net" }
  lassign [dict get $driver $net] cell instance
  if {[string match sky130_fd_sc_hd__sdf* $cell]} {
    lappend flops $instance
  } elseif {![regexp {^sky130_fd_sc_hd__(buf|inv|clkbuf|clkinv|bufinv|dlygate|dlymetal|clkdlybuf)} $cell]} {
    error "chain $chain passes through $cell $instance"
  }
  set net [dict get $input_of $instance]
  if {[incr steps] > 1000000} { error "chain $chain has a loop" }
}
if {[llength $flops] < 2} { error "chain $chain holds [llength $flops] flops" }

# CUT
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set number [dict get $scan_input_line $middle]
set line [lindex $lines $number]
regsub {\.SCD\(\s*[^\s()]*\s*\)} $line {.SCD()} line
lset lines $number $line
set file [open $netlist_out w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "chain $chain: [llength $flops] flops, scan input of $middle left open"
