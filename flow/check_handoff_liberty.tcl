source [file join [file dirname [info script]] check_report.tcl]

set name $::env(DESIGN)
set corner $::env(CORNER)
set library ${name}_$corner
set liberty $::env(HANDOFF_DIR)/$library.lib

# PORTS OF THE NETLIST
# Taken from the declarations of the plain netlist, a bus bit by bit.
set channel [open $::env(HANDOFF_DIR)/$name.v r]
set text [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text]
unset text
set ports {}
set directions {}
foreach {- direction range port} $declarations {
  set bits [list $port]
  if {[regexp {\[(\d+):(\d+)\]} $range -> msb lsb]} {
    set bits {}
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend bits "$port\[$bit\]" }
  }
  foreach bit $bits {
    lappend ports $bit
    dict set directions $bit $direction
  }
}
set ports [lsort $ports]

# LIBERTY
if {![file exists $liberty] || [catch { read_liberty $liberty } message]} {
  result 0 "liberty $corner read" [expr {[file exists $liberty] ? $message : "$liberty not found"}]
  finish
}
set cell [get_lib_cells -quiet $library/$name]
if {$cell eq ""} {
  result 0 "liberty $corner read" "no cell $name in library $library"
  finish
}
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} { lappend pins [get_name $pin] }
}
set pins [lsort $pins]
set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
result [expr {[llength $ports] && ![llength $missing] && ![llength $extra]}] "liberty $corner read" \
  [expr {[llength $missing] || [llength $extra] ?
    "ports missing: [some $missing]; pins not in the netlist: [some $extra]" :
    "[file tail $liberty], cell $name with all [llength $ports] ports of the netlist"}]

# ARCS FROM CLK
# Every port of the hit and road links must be timed against clk: inputs by setup and hold,
# outputs by a clock-to-output arc.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from eq "NULL" || [get_name $from] ne "clk"} continue
  dict set arcs [get_name [$arc_set to]] [$arc_set role] 1
}
set link_ports [lsearch -all -inline -regexp $ports {^(hit[0-9]+|road)_}]
set untimed {}
set inputs 0
set outputs 0
foreach port $link_ports {
  set roles [expr {[dict exists $arcs $port] ? [dict keys [dict get $arcs $port]] : {}}]
  if {[dict get $directions $port] eq "input"} {
    if {"setup" in $roles && "hold" in $roles} { incr inputs } else { lappend untimed $port }
  } else {
    if {"Reg Clk to Q" in $roles} { incr outputs } else { lappend untimed $port }
  }
}
result [expr {[llength $link_ports] && ![llength $untimed]}] "liberty $corner arcs" \
  [expr {[llength $untimed] ? "no arc from clk at [some $untimed]" :
    "$inputs inputs with setup and hold, $outputs outputs with clock to output, all from clk"}]

# CLOCK TO OUTPUT
# The block is placed alone in a wrapper and timed from clk with the constraints' output load. The
# figures go to a file, so that the corners can be compared once each has been read alone.
set wrapper $::env(WORK_DIR)/wrapper_$corner.v
set channel [open $wrapper w]
set wrapper_ports {}
set connections {}
foreach {- direction range port} $declarations {
  if {$direction ne "output" || ![regexp {^(hit[0-9]+|road)_} $port]} continue
  lappend wrapper_ports $port
  lappend connections ".$port\($port\)"
  lappend wrapper_lines "  output $range$port;"
}
puts $channel "module handoff_wrapper (clk, [join $wrapper_ports {, }]);"
puts $channel "  input clk;"
puts $channel [join $wrapper_lines "\n"]
puts $channel "  $name u_block (.clk(clk), [join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design handoff_wrapper
create_clock -name clk -period 13.333 [get_ports clk]
set_propagated_clock [all_clocks]
set_load 0.015 [all_outputs]
set_output_delay 0 -clock clk [all_outputs]
set outputs [lmap port $link_ports { expr {[dict get $directions $port] eq "output" ? $port : [continue]} }]

set figures $::env(WORK_DIR)/clock_to_output_$corner.txt
set channel [open $figures w]
set latest {0 none}
set earliest {1e9 none}
set unreached {}
foreach port $outputs {
  # A search frees the paths of the one before, so each arrival is read at once.
  set times {}
  foreach side {min max} {
    set path [lindex [find_timing_paths -to [get_ports $port] -path_delay $side] 0]
    if {$path ne ""} { lappend times [expr {[$path data_arrival_time] * 1e9}] }
  }
  if {[llength $times] != 2} {
    lappend unreached $port
    continue
  }
  lassign $times early late
  puts $channel [format "%s %.4f %.4f" $port $early $late]
  if {$late > [lindex $latest 0]} { set latest [list $late $port] }
  if {$early < [lindex $earliest 0]} { set earliest [list $early $port] }
}
close $channel
result [expr {![llength $unreached] && [lindex $latest 1] ne "none" && [lindex $earliest 0] > 0}] "liberty $corner clock to output" \
  [expr {[llength $unreached] ? "no path from clk to [some $unreached]" :
    [format "%.3f ns at %s to %.3f ns at %s, %d outputs" {*}$earliest {*}$latest [llength $outputs]]}]

finish
