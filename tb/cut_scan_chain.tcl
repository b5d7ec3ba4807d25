lassign $argv netlist_in chain netlist_out spare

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
    if {[regexp {\);\s*$} $line]} {
      if {$instance eq $spare} { set spare_pins $pins }
      set cell ""
    }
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

# The line with its scan input connection replaced by text
proc scan_input_replaced {line text} {
  if {![regexp -indices {\.SCD\(\s*[^\s()]*\s*\)} $line range]} { error "no scan input on: $line" }
  return [string replace $line {*}$range $text]
}

# CUT, OR A SPARE FLOP SPLICED IN
# Given a fourth argument, that spare flop takes the middle flop's scan input instead and drives
# it through a new net, its other inputs left on their ties.
set middle [lindex $flops [expr {[llength $flops] / 2}]]
set number [dict get $scan_input_line $middle]
if {$spare eq ""} {
  lset lines $number [scan_input_replaced [lindex $lines $number] ".SCD()"]
  set message "scan input of $middle left open"
} else {
  if {![info exists spare_pins] || ![dict exists $scan_input_line $spare]} { error "no scan flop $spare in $netlist_in" }
  if {[dict exists $spare_pins Q] && [dict get $spare_pins Q] ne ""} { error "$spare drives [dict get $spare_pins Q] already" }
  set link ${spare}_chain$chain
  set spare_number [dict get $scan_input_line $spare]
  lset lines $spare_number [scan_input_replaced [lindex $lines $spare_number] ".SCD([dict get $input_of $middle] ),\n    .Q($link)"]
  lset lines $number [scan_input_replaced [lindex $lines $number] ".SCD($link)"]
  set declaration [lsearch -regexp $lines {^\s*wire\s}]
  if {$declaration < 0} { error "no wire declared in $netlist_in" }
  set lines [linsert $lines $declaration " wire $link;"]
  set message "$spare spliced in before $middle"
}
set file [open $netlist_out w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "chain $chain: [llength $flops] flops, $message"
