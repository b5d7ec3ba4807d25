source [file dirname [info script]]/tie_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.46
set row_height 2.72

# TRUNK
# The clock enters at the south edge, in the gap between lane 2's index macro and bank 2. One
# buffer at the pin takes every sink, and its net runs north through the gap to the tree's root,
# which the tree builder places in the middle channel. A second buffer at the channel's centre
# only added a stage, 0.35 ns at ss, to the insertion delay.
set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
set site [expr {round($site_width * $dbu)}]
set x [expr {[$core xMin] + ($x - [$core xMin]) / $site * $site}]
set y [expr {[$core yMin] + round($row_height * $dbu)}]

set port_net [$port getNet]
set sinks [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set entry [odb::dbInst_create $block $master clock_trunk_entry]
set trunk_net [odb::dbNet_create $block clock_trunk_net]
[$entry findITerm A] connect $port_net
[$entry findITerm X] connect $trunk_net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $trunk_net
}
$entry setLocation $x $y
$entry setPlacementStatus PLACED
global_connect
set_dont_touch [get_cells clock_trunk_entry]
set_dont_touch [get_nets [$port_net getName]]
puts [format "clock trunk: clock_trunk_entry at %.2f %.2f um drives %d sinks" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $sinks]]
