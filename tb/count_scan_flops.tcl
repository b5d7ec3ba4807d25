proc stop {message} {
  puts stderr $message
  exit 1
}

if {[llength $argv] != 1} { stop "usage: tclsh tb/count_scan_flops.tcl netlist" }
set netlist [lindex $argv 0]
if {[catch {open $netlist} file]} { stop "cannot read $netlist: $file" }
set text [read $file]
close $file

# TOKENS
# An escaped name runs from its backslash to the next white space, and may hold brackets, dots,
# parentheses or semicolons.
set tokens [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+|//[^\n]*|\S} $text]
unset text

# STATEMENTS
# Each net is named without the backslash of an escaped name, and an output of a buffer or inverter
# (one input A and one output X or Y) is traced back to that input.
set outputs {X Y Q Q_N HI LO GCLK COUT SUM Z}
set driver {}
set alias {}
set spares {}
set scan_flops 0
set modules 0
set words {}
foreach token $tokens {
  if {[string match //* $token]} continue
  if {$token eq "endmodule" && ![llength $words]} continue
  if {$token ne ";"} {
    lappend words $token
    continue
  }
  set statement $words
  set words {}
  set keyword [lindex $statement 0]
  if {$keyword eq "module"} {
    if {[incr modules] > 1} { stop "$netlist holds more than one module, so it is not flat" }
    continue
  }
  if {$keyword in {input output inout wire}} continue
  if {$keyword eq "assign"} {
    set equals [lsearch -exact $statement =]
    if {$equals < 2 || $equals == [llength $statement] - 1} { stop "cannot parse: [join [lrange $statement 0 8]]" }
    set target [string trimleft [join [lrange $statement 1 $equals-1] ""] \\]
    dict set alias $target [string trimleft [join [lrange $statement $equals+1 end] ""] \\]
    continue
  }

  # cell instance ( .PIN ( net ) , ... )
  lassign $statement cell name open
  if {![regexp {^[A-Za-z_]\w*$} $cell] || $name eq "" || $open ne "(" || [lindex $statement end] ne ")"} {
    stop "cannot parse: [join [lrange $statement 0 8]]"
  }
  set name [string trimleft $name \\]
  set pins {}
  set position 3
  set last [expr {[llength $statement] - 1}]
  while {$position < $last} {
    set close [lsearch -exact -start $position $statement ")"]
    set net [lrange $statement $position+3 $close-1]
    if {[lindex $statement $position] ne "." || [lindex $statement $position+2] ne "(" || $close < 0 || "(" in $net} {
      stop "cannot parse the pins of $name: [join [lrange $statement $position $position+6]]"
    }
    dict set pins [lindex $statement $position+1] [string trimleft [join $net ""] \\]
    set position [expr {$close + 1}]
    if {$position < $last && [lindex $statement $position] ne ","} { stop "cannot parse the pins of $name" }
    incr position
  }

  set input ""
  if {[lsort [dict keys $pins]] in {{A X} {A Y}}} { set input [dict get $pins A] }
  dict for {pin net} $pins {
    if {$pin in $outputs && $net ne ""} { dict set driver $net [list $cell $input] }
  }
  if {[regexp {^spare_flop_\d+$} $name] && $cell eq "sky130_fd_sc_hd__sdfrtp_1"} {
    dict set spares $name $pins
  } elseif {[regexp {^sky130_fd_sc_hd__sdf[a-z]+_\d+$} $cell]} {
    incr scan_flops
  }
}
if {[llength $words]} { stop "cannot parse the end of $netlist: [join [lrange $words 0 8]]" }
if {!$modules} { stop "no module in $netlist" }

# SPARE FLOPS
# A spare flop with D, SCD, SCE and RESET_B all on tie cells is unused, one with none of them tied
# is a scan flop, and one tied in part is a problem.
set unused 0
set problems {}
foreach name [lsort -dictionary [dict keys $spares]] {
  set tied {}
  set untied {}
  foreach pin {D SCD SCE RESET_B} {
    set net [expr {[dict exists $spares $name $pin] ? [dict get $spares $name $pin] : ""}]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
      if {[dict exists $driver $net]} {
        lassign [dict get $driver $net] source net
      } elseif {[dict exists $alias $net]} {
        set net [dict get $alias $net]
      } else {
        break
      }
    }
    if {[regexp {^sky130_fd_sc_hd__conb_\d+$} $source]} { lappend tied $pin } else { lappend untied $pin }
  }
  if {![llength $untied]} {
    incr unused
  } elseif {![llength $tied]} {
    incr scan_flops
  } else {
    lappend problems "$name has [join $untied {, }] untied"
  }
}

puts "scan flops: $scan_flops"
puts "spare flops: $unused unused"
foreach problem $problems { puts "problem: $problem" }
if {!$scan_flops} { stop "no scan flop in $netlist" }
exit [expr {[llength $problems] > 0}]
