source [file join [file dirname [info script]] check_report.tcl]

set name $::env(DESIGN)
set out $::env(HANDOFF_DIR)
set corners $::env(CORNERS)   ;# slowest first

# GDS
set gds $out/$name.gds
set same [expr {[file exists $gds] && ![catch { exec cmp -s $gds $::env(FINAL_GDS) }]}]
result $same "gds" [expr {$same ? "[file tail $gds], [file size $gds] bytes, the same as $::env(FINAL_GDS)" :
  [file exists $gds] ? "[file tail $gds] differs from $::env(FINAL_GDS)" : "$gds not found"}]

# PARASITICS
# Every corner holds the same nets, and the capacitance falls from the slow corner's rules to the
# fast one's.
set totals {}
foreach corner $corners {
  set spef $out/${name}_$corner.spef
  if {![file exists $spef]} {
    result 0 "spef $corner" "$spef not found"
    continue
  }
  set channel [open $spef r]
  set text [read $channel]
  close $channel
  regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $text -> design
  regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)} $text -> scale unit
  set nets 0
  set total 0.0
  foreach {- capacitance} [regexp -all -inline -line {^\*D_NET \S+ (\S+)} $text] {
    incr nets
    set total [expr {$total + $capacitance}]
  }
  unset text
  set total_pf [expr {$total * $scale * ($unit eq "FF" ? 1e-3 : 1.0)}]
  dict set totals $corner [list $nets $total_pf]
  result [expr {[info exists design] && $design eq $name && $nets > 0}] "spef $corner" \
    [format "%s, design %s, %d nets, %.1f pF" [file tail $spef] [expr {[info exists design] ? $design : "unnamed"}] $nets $total_pf]
  unset -nocomplain design
}
if {[dict size $totals] == [llength $corners]} {
  set counts [lsort -unique [lmap {corner figures} $totals { lindex $figures 0 }]]
  set falling 1
  set previous Inf
  foreach {corner figures} $totals {
    if {[lindex $figures 1] >= $previous} { set falling 0 }
    set previous [lindex $figures 1]
  }
  result [expr {[llength $counts] == 1 && $falling}] "spef corners" \
    "[join [lmap {corner figures} $totals { format {%s %.1f pF} $corner [lindex $figures 1] }] {, }] over [join $counts { and }] nets"
}

# CLOCK TO OUTPUT
# Each corner's figures come from its own session. A faster corner must give a shorter clock to
# output at every port, early and late, or its view was written with the slow corner loaded.
set figures {}
foreach corner $corners {
  set path $::env(WORK_DIR)/clock_to_output_$corner.txt
  if {![file exists $path]} continue
  set channel [open $path r]
  foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line port early late
    dict set figures $port $corner [list $early $late]
  }
  close $channel
}
set slower {}
set incomplete {}
dict for {port times} $figures {
  if {[dict size $times] != [llength $corners]} {
    lappend incomplete $port
    continue
  }
  foreach side {0 1} {
    set previous Inf
    foreach corner $corners {
      set time [lindex [dict get $times $corner] $side]
      if {$time >= $previous} { lappend slower $port }
      set previous $time
    }
  }
}
set slower [lsort -unique $slower]
if {[dict size $figures] && ![llength $incomplete]} {
  set summary [lmap corner $corners {
    set latest 0.0
    dict for {port times} $figures { set latest [expr {max($latest, [lindex [dict get $times $corner] 1])}] }
    format "%s %.3f ns" $corner $latest
  }]
}
result [expr {[dict size $figures] && ![llength $incomplete] && ![llength $slower]}] "clock to output by corner" \
  [expr {![dict size $figures] ? "no figures in $::env(WORK_DIR)" :
    [llength $incomplete] ? "not every corner has [some $incomplete]" :
    [llength $slower] ? "not faster at the faster corner: [some $slower]" :
    "[dict size $figures] outputs, each faster at each faster corner, latest [join $summary {, }]"}]

finish
