source [file join [file dirname [info script]] spare_anchors.tcl]

# The flow sources this script inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]
set ::block $block
set ::db [ord::get_db]

# The specification's budget for the area of every spare cell, ties included (um2)
set spare_area_budget 45000.0

# Spare inputs are held low through a tie cell for every few cells, and spare gates are kept from
# every later optimisation. Spare flops are named spare_flop_N and stay free of dont_touch, because
# the tree builder must drive their clocks. They belong to no scan chain.
set cells_per_tie 8
set inputs_per_tie 16
set ::tie_nets {}
set ::tie_count 0
set ::spare_area 0.0
set ::spare_count {}

proc count_spare {inst} {
  set master [$inst getMaster]
  dict incr ::spare_count [regsub {^sky130_fd_sc_hd__} [$master getName] ""]
  set ::spare_area [expr {$::spare_area + [to_micron [$master getWidth]] * [to_micron [$master getHeight]]}]
}

proc new_tie {prefix x y} {
  set name ${prefix}_tie_[incr ::tie_count]
  set tie [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__conb_1] $name]
  set net [odb::dbNet_create $::block ${prefix}_low_$::tie_count]
  [$tie findITerm LO] connect $net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  lappend ::tie_nets $net
  count_spare $tie
  return $net
}

# A cell centred on x y (database units) with every input but the clock on the tie net
proc spare_cell {kind name x y tie_net} {
  set master [$::db findMaster sky130_fd_sc_hd__$kind]
  if {$master eq "NULL"} { error "no cell sky130_fd_sc_hd__$kind" }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} { error "cell $name exists already" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} { $iterm connect $tie_net }
  }
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  if {![$master isSequential]} { $inst setDoNotTouch 1 }
  count_spare $inst
  return $inst
}

# ECO KIT
# The cells of the release 1.0 ECO, of the same functions, at the same offsets from their anchors
# (flow/spare_kit.txt). Each of its seven nets of about 1 mm to the banks gets a buf_8 at the
# register end. Each repair buffer gets a buf_4 beside it, and each anchor two delay cells and
# four gates, in hand.
# The derivative carries the ECO's function already and takes no kit (ECO_KIT 0).
if {$::env(ECO_KIT)} {
  # The 1.0 ECO closed at 75 MHz. For 85 MHz every kit gate of drive 1 is taken at drive 2, the nor3
  # and nor4 gates at drive 4 and every kit buffer below buf_4 becomes a buf_4, because on the 85 MHz
  # placement a trial ECO left such cells (an xor2_1 of bank 3's count correction, a buf_1 on 174 um of
  # wire, a nor4_2 on 96 um) over the 0.5 ns slew limit.
  proc kit_kind {kind} {
    if {[regexp {^(buf|clkbuf)_[12]$} $kind]} { return buf_4 }
    if {[regexp {^(nor3|nor4)_[12]$} $kind -> function]} { return ${function}_4 }
    if {[regexp {^(.*)_1$} $kind -> function] && ![regexp {^(sdf|dly)} $kind] &&
        [$::db findMaster sky130_fd_sc_hd__${function}_2] ne "NULL"} {
      return ${function}_2
    }
    return $kind
  }

  set anchors [spare_anchors]
  set kit {}
  set table [open [file join [file dirname [info script]] spare_kit.txt]]
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line anchor kind dx dy role
    if {[regexp {^bank[0-3]_count_} $role]} continue
    set kind [kit_kind $kind]
    lappend kit [list $anchor $kind $dx $dy $role]
    if {[regexp {^(count_threshold_bit[0-3](_n)?|correction_bank_bit[0-2])$} $role]} {
      lappend kit [list $anchor buf_8 [expr {$dx + 5.0}] $dy ${role}_driver]
    } elseif {[regexp {^buffer_[0-9]+$} $role]} {
      lappend kit [list $anchor buf_4 $dx [expr {$dy + 2.72}] ${role}_reserve]
    } elseif {$role eq "dead_cap"} {
      lappend kit [list $anchor $kind $dx [expr {$dy + 2.72}] dead_cap_reserve]
    }
  }
  close $table
  # Each bank's count correction is laid out for 85 MHz in place of the 1.0 ECO's borrow chain, which
  # put six gates behind the earliest count bit. The count bits select among terms of the correction,
  # which is static, so the latest difference bit lies three gates behind them. The three correction
  # nets get a buffer each at the bank, since twelve static gates load them there.
  set count_kit {
    c0_local buf_4 c1_local buf_4 c2_local buf_4
    c1_xor_c0 xor2_2 c1_or_c0 or2_2 c1_and_c0 and2_2
    t2_case0 xor2_2 t2_case1 xor2_2 t2_case2 xor2_2
    low_case0 and2_2 low_case1 and2_2 low_case2 and2_2
    high_case0 or2_2 high_case1 or2_2 high_case2 or2_2
    t1 mux2_2 t2 mux4_2 low mux4_2 high mux4_2 borrow3 mux2_2
    bit0 xor2_4 bit1 xor2_4 bit2 xor2_4 bit3 xor2_4
  }
  foreach bank {0 1 2 3} {
    set index 0
    foreach {role kind} $count_kit {
      set dx [expr {-22.0 + 7.36 * ($index % 7)}]
      set dy [expr {-8.16 + 5.44 * ($index / 7)}]
      lappend kit [list bank$bank $kind $dx $dy bank${bank}_count_$role]
      incr index
    }
  }

  # Six more buf_4 stand by each anchor for 85 MHz. A trial ECO had used every buffer within 100 um
  # of the register block and took spares 110 to 140 um away for its repair, whose long wires broke the
  # slew limit again.
  foreach anchor [dict keys $anchors] {
    set index 0
    foreach {kind dx dy} {dlygate4sd3_1 -12.0 -8.16 dlygate4sd3_1 12.0 -8.16 nand2_2 -12.0 8.16
                          nor2_2 12.0 8.16 inv_2 -6.0 10.88 o21ai_2 6.0 10.88
                          buf_4 -20.0 -2.72 buf_4 20.0 -2.72 buf_4 -20.0 2.72 buf_4 20.0 2.72
                          buf_4 -20.0 -13.6 buf_4 20.0 13.6} {
      lappend kit [list $anchor $kind $dx $dy ${anchor}_reserve_[incr index]]
    }
  }

  # The kit's flops stand on the control register's gated clock, so the base tree carries them.
  set enable ""
  foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.enable\$} [$inst getName]]} { set enable $inst }
  }
  set control_clock [[[control_clock_gate $enable] findITerm GCLK] getNet]
  set kit_cells 0
  set kit_flops 0
  set kit_ties {}
  foreach row $kit {
    lassign $row anchor kind dx dy role
    lassign [dict get $anchors $anchor] anchor_x anchor_y
    set x [expr {$anchor_x + [to_dbu $dx]}]
    set y [expr {$anchor_y + [to_dbu $dy]}]

    # the nearest tie within 20 um that has room, or a new one here
    set tie_net ""
    foreach {net place} $kit_ties {
      lassign $place tie_x tie_y
      if {abs($tie_x - $x) + abs($tie_y - $y) <= [to_dbu 20.0] && [llength [$net getITerms]] <= $inputs_per_tie} {
        set tie_net $net
        break
      }
    }
    if {$tie_net eq ""} {
      set tie_net [new_tie spare_kit $x $y]
      lappend kit_ties $tie_net [list $x $y]
    }

    if {[string match sdf* $kind]} {
      set inst [spare_cell $kind spare_flop_$kit_flops $x $y $tie_net]
      [$inst findITerm CLK] connect $control_clock
      incr kit_flops
    } else {
      spare_cell $kind spare_kit_$role $x $y $tie_net
    }
    incr kit_cells
  }
  puts "spares: ECO kit of $kit_cells cells, $kit_flops of them flops on [$control_clock getName]"
}

# ARRAY
# Small modules of gates on a square grid over the standard-cell area, each with its own ties,
# so that no flop stands more than about 100 um from one. The grid's pitch puts every point of the
# area within 99 um of a grid point. Points whose module would overlap a macro are dropped, and
# modules are added where flops were left without one in reach. The modules hold no flop, because
# a new flop would need a clock net, which a metal-only change keeps.
set module_kinds {
  nand2_2 nand2_2 nor2_2 nor2_2 inv_2 inv_2 and2_2 or2_2 xor2_2 xnor2_2
  a21oi_2 o21ai_2 mux2_2 buf_4 buf_4 dlygate4sd3_1
}
set module_pitch 140.0
set ::module_reach 100.0
set module_columns 4
set column_pitch 7.36
set row_pitch 5.44
set ::module_width [expr {$module_columns * $column_pitch}]
set ::module_height [expr {ceil(([llength $module_kinds] + [llength $module_kinds] / $cells_per_tie + 1.0) / $module_columns) * $row_pitch}]

set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_micron $value }]
}
lassign [core_box] ::core_x0 ::core_y0 ::core_x1 ::core_y1

# A module centred on x y (um) fits when it lies in the core and clear of every macro's halo.
proc module_fits {x y} {
  set half_width [expr {$::module_width / 2 + $::floorplan(halo)}]
  set half_height [expr {$::module_height / 2 + $::floorplan(halo)}]
  if {$x - $half_width < $::core_x0 || $x + $half_width > $::core_x1} { return 0 }
  if {$y - $half_height < $::core_y0 || $y + $half_height > $::core_y1} { return 0 }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} { return 0 }
  }
  return 1
}

set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} continue
  lassign [cell_centre $inst] x y
  lappend flops [list [to_micron $x] [to_micron $y]]
}

proc uncovered {flops points} {
  set left {}
  foreach flop $flops {
    lassign $flop x y
    set covered 0
    foreach point $points {
      if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $::module_reach} { set covered 1; break }
    }
    if {!$covered} { lappend left $flop }
  }
  return $left
}

set points {}
for {set x [expr {$::core_x0 + $module_pitch / 2}]} {$x < $::core_x1} {set x [expr {$x + $module_pitch}]} {
  for {set y [expr {$::core_y0 + $module_pitch / 2}]} {$y < $::core_y1} {set y [expr {$y + $module_pitch}]} {
    if {![module_fits $x $y]} continue
    foreach flop $flops {
      if {hypot($x - [lindex $flop 0], $y - [lindex $flop 1]) <= $::module_reach} { lappend points [list $x $y]; break }
    }
  }
}
set grid_points [llength $points]

# Each added module goes to the free point of a 20 um grid that reaches most of the flops left.
set candidates {}
for {set x $::core_x0} {$x < $::core_x1} {set x [expr {$x + 20.0}]} {
  for {set y $::core_y0} {$y < $::core_y1} {set y [expr {$y + 20.0}]} {
    if {[module_fits $x $y]} { lappend candidates [list $x $y] }
  }
}
set left [uncovered $flops $points]
while {[llength $left]} {
  set best ""
  set best_count 0
  foreach candidate $candidates {
    lassign $candidate x y
    set count 0
    foreach flop $left {
      if {hypot($x - [lindex $flop 0], $y - [lindex $flop 1]) <= $::module_reach} { incr count }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} { error "[llength $left] flops cannot be reached by a spare module, such as at [lindex $left 0] um" }
  lappend points $best
  set left [uncovered $left [list $best]]
}

set module 0
foreach point $points {
  lassign $point centre_x centre_y
  incr module
  set index 0
  foreach kind $module_kinds {
    set column [expr {$index % $module_columns}]
    set row [expr {$index / $module_columns}]
    set x [to_dbu [expr {$centre_x + ($column + 0.5) * $column_pitch - $::module_width / 2}]]
    set y [to_dbu [expr {$centre_y + ($row + 0.5) * $row_pitch - $::module_height / 2}]]
    if {$index % $cells_per_tie == 0} { set tie_net [new_tie spare_m$module $x [expr {$y + [to_dbu $row_pitch]}]] }
    spare_cell $kind spare_m${module}_$index $x $y $tie_net
    incr index
  }
}

set worst 0.0
foreach flop $flops {
  lassign $flop x y
  set nearest 1e9
  foreach point $points { set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}] }
  set worst [expr {max($worst, $nearest)}]
}
puts [format "spares: %d modules of %d gates, %d on the %.0f um grid and %d added; farthest flop %.1f um from one" \
  $module [llength $module_kinds] $grid_points $module_pitch [expr {$module - $grid_points}] $worst]

foreach net $::tie_nets { $net setDoNotTouch 1 }
set kinds [lsort -stride 2 -index 0 $::spare_count]
puts "spares: [tcl::mathop::+ {*}[dict values $::spare_count]] cells, [join [lmap {kind count} $kinds { expr {"$count $kind"} }] {, }]"
puts [format "spares: %.0f um2 of cells, budget %.0f um2" $::spare_area $spare_area_budget]
if {$::spare_area > $spare_area_budget} { error "the spares take more than their budget" }
