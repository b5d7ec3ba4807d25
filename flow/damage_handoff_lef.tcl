set channel [open $::env(LEF_IN) r]
set lines [split [read $channel] "\n"]
close $channel

# Index of the first line from start that matches the pattern, which must be there.
proc find {lines pattern {start 0}} {
  set index [lsearch -regexp -start $start $lines $pattern]
  if {$index < 0} { error "$::env(LEF_IN): no line matches $pattern" }
  return $index
}

proc rect_line {indent xmin ymin xmax ymax} {
  return "$indent[format {RECT  %s %s %s %s ;} $xmin $ymin $xmax $ymax]"
}

# FIRST SIGNAL PIN MOVED 1 UM EAST
set index [find $lines {^\s+RECT }]
set pin [lindex [lsearch -inline -regexp [lreverse [lrange $lines 0 $index]] {^  PIN }] 1]
if {$pin in {VDD VSS}} { error "the first pin shape is of supply $pin" }
regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [lindex $lines $index] -> indent xmin ymin xmax ymax
lset lines $index [rect_line $indent [expr {$xmin + 1}] $ymin [expr {$xmax + 1}] $ymax]
puts "moved pin $pin by 1 um"

# VSS PIN DROPPED
set lines [lreplace $lines [find $lines {^  PIN VSS$}] [find $lines {^  END VSS$}]]
puts "dropped pin VSS"

# LAST VDD STRAP LEFT OUT
set start [find $lines {^  PIN VDD$}]
set end [find $lines {^  END VDD$} $start]
set straps [lsearch -all -regexp [lrange $lines $start $end] {^\s+RECT }]
set first_strap [string trim [lindex $lines [expr {$start + [lindex $straps 0]}]]]
set last [expr {$start + [lindex $straps end]}]
puts "dropped VDD [string trim [lindex $lines $last]]"
set lines [lreplace $lines $last $last]

# FIRST VDD STRAP BLOCKED ON MET5
set obstructions [find $lines {^  OBS$}]
set lines [linsert $lines [find $lines {^  END$} $obstructions] "    LAYER met5 ;" "     $first_strap"]
puts "blocked met5 over VDD $first_strap"

# MET2 BLOCKED OVER THE LOWER HALF ONLY
set index [expr {[find $lines {^    LAYER met2 ;$} $obstructions] + 1}]
regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} [lindex $lines $index] -> indent xmin ymin xmax ymax
lset lines $index [rect_line $indent $xmin $ymin $xmax [expr {($ymin + $ymax) / 2.0}]]
puts "met2 blocked up to y [expr {($ymin + $ymax) / 2.0}] only"

set channel [open $::env(LEF_OUT) w]
puts -nonewline $channel [join $lines "\n"]
close $channel
