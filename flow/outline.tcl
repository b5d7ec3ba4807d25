# OUTLINE RULE
# Standard-cell area plus macro area over the core area, at 3:2 width to height.
set utilization 0.46
set aspect 1.5
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]   ;# die edge to core, for the pins' wires
set margin_y [expr {4 * $row_height}]
set platform_dir $env(FLOW_HOME)/platforms/sky130hd

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $env(VIEWS)/*.lef] { read_lef $lef }
read_verilog $env(NETLIST)
link_design eland_prf

set cell_area 0.0
set macro_area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set height [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "# standard cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area [expr {$width * $height}]]
puts [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
