set block [ord::get_db_block]
set db [ord::get_db]
set spare_kinds {
  nand2_1 8 nor2_1 8 inv_1 6 and2_1 4 or2_1 4 mux2_1 4 xor2_1 2 a21oi_1 2 o21ai_1 2
}
set gates_per_tie 4
set column_pitch 7.36
set row_pitch 5.44

# Mean place of the cells that drive the given macro pins.
proc driver_centre {macros pin_pattern} {
  set xs {}
  set ys {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set box [[$driver getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {![llength $xs]} { error "no driver found for $pin_pattern of [lmap macro $macros { $macro getName }]" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# CLUSTERS
# A bank's update logic writes its macro's port 0, and its spares stand in the half-density band
# beside the macro's read port, under that logic.
set macros [find_macros]
set plan [macro_plan]
lassign [middle_channel $plan] middle_y0 middle_y1
set clusters {}
foreach bank {0 1 2 3} {
  set macro [dict get $macros bank$bank]
  lassign [driver_centre [list $macro] {din0*}] centre_x
  set box [$macro getBBox]
  set x [expr {min(max($centre_x, [$box xMin] + [to_dbu 40.0]), [$box xMax] - [to_dbu 40.0])}]
  if {[$macro getOrient] eq "MX"} {
    set y [expr {[$box yMin] - [to_dbu [expr {$::floorplan(room_depth) / 2}]]}]
  } else {
    set y [expr {[$box yMax] + [to_dbu [expr {$::floorplan(room_depth) / 2}]]}]
  }
  dict set clusters bank$bank [list $x $y]
}

# The register block is the unit whose flops write the index macros, through the buffers that repair
# puts in front of the macros' pins, and its spares stand at the mean place of its cells.
set units {}
foreach lane {0 1 2 3} {
  foreach iterm [[dict get $macros index$lane] getITerms] {
    if {![string match din0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
      set inputs [lmap input [[$driver getInst] getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
      if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} break
      set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    }
    if {$driver ne "NULL"} { dict incr units [lindex [split [[$driver getInst] getName] .] 0] }
  }
}
set register_unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match $register_unit.* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend xs [$box xMin]
  lappend ys [$box yMin]
}
if {![llength $xs]} { error "no cells of the register block $register_unit found, drivers by unit: $units" }
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set y [expr {min(max($y, [to_dbu [expr {$middle_y0 + 40.0}]]), [to_dbu [expr {$middle_y1 - 40.0}]])}]
dict set clusters registers [list $x $y]

# SPARES
# Inputs are tied low and the gates are kept from every later optimisation.
set kinds {}
dict for {kind count} $spare_kinds { lappend kinds {*}[lrepeat $count $kind] }
set columns 8
set created 0
set tie_nets {}
dict for {cluster centre} $clusters {
  lassign $centre centre_x centre_y
  set rows [expr {([llength $kinds] + $columns - 1) / $columns}]
  set index 0
  foreach kind $kinds {
    set x [expr {round($centre_x + [to_dbu [expr {($index % $columns - $columns / 2.0) * $column_pitch}]])}]
    set y [expr {round($centre_y + [to_dbu [expr {($index / $columns - $rows / 2.0) * $row_pitch}]])}]
    if {$index % $gates_per_tie == 0} {
      set group [expr {$index / $gates_per_tie}]
      set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${cluster}_tie_$group]
      set tie_net [odb::dbNet_create $block spare_${cluster}_low_$group]
      [$tie findITerm LO] connect $tie_net
      lappend tie_nets $tie_net
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      $tie setDoNotTouch 1
    }
    set gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$kind] spare_${cluster}_$index]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch 1
    incr index
    incr created
  }
  puts [format "spares: %d gates by %s at %.1f %.1f um" $index $cluster [to_micron $centre_x] [to_micron $centre_y]]
}
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "spares: $created gates"
