# CLOCK DISTRIBUTION
# The upper levels of the clock tree are laid out here, from the sinks, before the tree builder
# runs. The clock enters at the south edge, in the gap between lane 2's index macro and the bank
# east of it. A cell at the pin drives the trunk north into the middle channel, to the root of a tree
# whose leaves are tap points over the sink clusters.
#   - The sinks (flop clock pins, clock gates, SRAM clock pins) are split in two at the median of
#     their longer extent and each half again, so that every node has four children of equal sink
#     count; each tap stands at the median of its sinks and each node at the mean of its children.
#   - Every cell is a clkinv_16 but the taps (clkinv_8); the cell at the pin is a buffer where the
#     count of inverting stages would otherwise be odd.
#   - The cells and nets of these levels are kept from later steps, so the tree builder takes them
#     as the design's own buffers: it builds the leaf tree of each tap, balances the branches behind
#     the clock gates within it, and counts the time through these levels.
# Nodes that would fall on a macro move to the nearest free place beside it. The clock gates are
# first moved next to their sinks, each to the median of the clock pins that it drives.
source [file dirname [info script]]/tie_padding.tcl

set clock_levels 2   ;# of four branches each, so 16 taps
set ::clock_node_master sky130_fd_sc_hd__clkinv_16
set ::clock_tap_master sky130_fd_sc_hd__clkinv_8
set clock_macro_clearance 6.0   ;# um between a node and a macro's edge

set ::clock_block [ord::get_db_block]
set ::clock_db [ord::get_db]
set ::clock_dbu [$::clock_block getDbUnitsPerMicron]
set ::clock_site [expr {round(0.46 * $::clock_dbu)}]
set ::clock_row [expr {round(2.72 * $::clock_dbu)}]
set ::clock_core [$::clock_block getCoreArea]

proc clock_um {value} { expr {double($value) / $::clock_dbu} }
proc clock_median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# The place of a sink: the centre of its pin's shapes.
proc clock_pin_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# MACROS
set ::clock_macros {}
foreach inst [$::clock_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($clock_macro_clearance * $::clock_dbu)}]
    lappend ::clock_macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# A place inside the core and off every macro: the nearest edge of a macro that it falls on.
proc clock_free_place {x y} {
  set x [expr {max([$::clock_core xMin], min([$::clock_core xMax] - 20 * $::clock_site, $x))}]
  set y [expr {max([$::clock_core yMin], min([$::clock_core yMax] - $::clock_row, $y))}]
  foreach box $::clock_macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  list $x $y
}

# A cell of the distribution at a place, snapped to the rows.
proc clock_cell {name master_name x y} {
  set master [$::clock_db findMaster $master_name]
  lassign [clock_free_place $x $y] x y
  set x [expr {[$::clock_core xMin] + round(($x - [$::clock_core xMin] - [$master getWidth] / 2.0) / $::clock_site) * $::clock_site}]
  set y [expr {[$::clock_core yMin] + round(($y - [$::clock_core yMin]) / $::clock_row) * $::clock_row}]
  set inst [odb::dbInst_create $::clock_block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
}
proc clock_input {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm } }
}

# SINKS
set port [$::clock_block findBTerm clk]
set port_net [$port getNet]
set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# GATES BY THEIR SINKS
set gates_moved 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set gclk [$inst findITerm GCLK]
  if {$gclk eq "NULL"} continue
  set net [$gclk getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [clock_pin_place $load] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  lassign [clock_free_place [clock_median $xs] [clock_median $ys]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr gates_moved
}
puts "clock distribution: $gates_moved clock gates moved to the median of their sinks"

# GROUPS
# A group is a list of sinks with their places; it is split at the median of its longer extent.
set group {}
foreach iterm $sinks {
  lassign [clock_pin_place $iterm] x y
  lappend group [list $iterm $x $y]
}

proc clock_halves {group} {
  set xs [lmap sink $group { lindex $sink 1 }]
  set ys [lmap sink $group { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Each level splits a group in four, halving it twice. A node stands at the mean of its four
# children.
proc clock_split {group levels path} {
  if {$levels == 0} {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    lassign [clock_free_place [clock_median $xs] [clock_median $ys]] x y
    return [list tap $path $x $y $group]
  }
  set children {}
  set index 0
  foreach half [clock_halves $group] {
    foreach quarter [clock_halves $half] {
      lappend children [clock_split $quarter [expr {$levels - 1}] $path$index]
      incr index
    }
  }
  set x [expr {([tcl::mathop::+ {*}[lmap child $children { lindex $child 2 }]]) / 4.0}]
  set y [expr {([tcl::mathop::+ {*}[lmap child $children { lindex $child 3 }]]) / 4.0}]
  lassign [clock_free_place $x $y] x y
  return [list node $path $x $y $children]
}

set tree [clock_split $group $clock_levels ""]

# CELLS AND NETS
# The cell at the pin drives the trunk to the root. Below the root, each node drives its four
# children, and each tap its group of sinks.
set pin_box [[lindex [$port getBPins] 0] getBBox]
# Inverting stages: the pin's cell, one a level and the taps.
set entry_master [expr {$clock_levels % 2 ? "sky130_fd_sc_hd__clkbuf_16" : $::clock_node_master}]
set entry [clock_cell clock_entry $entry_master [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[$::clock_core yMin] + $::clock_row / 2}]]
[clock_input $entry] connect $port_net
foreach iterm $sinks { $iterm disconnect }
set trunk [odb::dbNet_create $::clock_block clock_trunk]
[clock_output $entry] connect $trunk

set ::clock_upper_cells [list $entry]
set ::clock_upper_nets [list $trunk]
set ::clock_tap_nets {}
set ::clock_wire 0.0
set ::clock_taps {}

proc clock_build {node input_net master} {
  lassign $node kind path x y contents
  set name [expr {$kind eq "tap" ? "clock_tap_$path" : "clock_node_$path"}]
  if {$path eq ""} { set name clock_root }
  set inst [clock_cell $name $master $x $y]
  [clock_input $inst] connect $input_net
  lappend ::clock_upper_cells $inst
  set net [odb::dbNet_create $::clock_block ${name}_net]
  [clock_output $inst] connect $net
  if {$kind eq "tap"} {
    foreach sink $contents { [lindex $sink 0] connect $net }
    lappend ::clock_tap_nets [$net getName]
    lappend ::clock_taps [list $name $x $y [llength $contents]]
    return
  }
  lappend ::clock_upper_nets $net
  foreach child $contents {
    set child_master [expr {[lindex $child 0] eq "tap" ? $::clock_tap_master : $::clock_node_master}]
    set ::clock_wire [expr {$::clock_wire + abs([lindex $child 2] - $x) + abs([lindex $child 3] - $y)}]
    clock_build $child $net $child_master
  }
}
lassign [lrange $tree 2 3] root_x root_y
lassign [$entry getLocation] entry_x entry_y
set ::clock_wire [expr {abs($root_x - $entry_x) + abs($root_y - $entry_y)}]
clock_build $tree $trunk $::clock_node_master
global_connect

# KEPT FROM REPAIR
foreach inst $::clock_upper_cells { set_dont_touch [get_cells [$inst getName]] }
foreach net [concat [list $port_net] $::clock_upper_nets] { set_dont_touch [get_nets [$net getName]] }

puts [format "clock distribution: entry at %.1f %.1f um, root at %.1f %.1f um, %d taps, %d cells, %.0f um of planned wire" \
  [clock_um $entry_x] [clock_um $entry_y] [clock_um $root_x] [clock_um $root_y] [llength $::clock_taps] \
  [llength $::clock_upper_cells] [clock_um $::clock_wire]]
foreach tap $::clock_taps {
  lassign $tap name x y count
  puts [format "clock distribution: %-16s at %7.1f %7.1f um, %4d sinks" $name [clock_um $x] [clock_um $y] $count]
}
