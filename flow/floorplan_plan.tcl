# SIZES (um)
# The rows stay 60 um off the north and south core edges rather than flush with them. Port 0's data
# pins and some read address pins face that channel and need its tracks. Its rows run the whole
# core width, so every one of them gets taps, and the end channels keep 18 um rows beside the halos.
set ::floorplan(end_channel) 20.0     ;# west and east core edge to the first macro
set ::floorplan(like_gap) 60.0        ;# between two index macros, and between two banks
set ::floorplan(outer_channel) 60.0   ;# north and south core edge to the row

# A macro's top edge sits 0.8 um above a line of a 6.9 um grid, since the router overflowed at
# the pin edges of macros placed at other offsets.
set ::floorplan(grid_pitch) 6.9
set ::floorplan(grid_offset) 0.8
set ::floorplan(site_width) 0.46
set ::floorplan(halo) 2.0
set ::floorplan(room_depth) 60.0  ;# half-density band beside each bank's read port

proc to_micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { to_micron $value }]
}

# Index macros by lane and state macros by bank, found by the unit that the instance name gives.
proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {lane\D{0,3}([0-3])} $name -> lane] && ![regexp {bank} $name]} {
      dict lappend found index$lane $inst
    } elseif {[regexp {bank\D{0,3}(\d+)} $name -> bank]} {
      dict lappend found bank$bank $inst
    } else {
      error "macro $name belongs to no lane or bank"
    }
  }
  foreach key [dict keys $found] {
    if {[llength [dict get $found $key]] != 1} { error "$key has [llength [dict get $found $key]] macros" }
  }
  foreach lane {0 1 2 3} {
    if {![dict exists $found index$lane]} { error "no index macro for lane $lane" }
  }
  # The banks are shared out evenly between the rows, so their count must be even.
  set bank_count [llength [lsearch -all [dict keys $found] bank*]]
  if {$bank_count < 2 || $bank_count % 2} { error "the rows take an even number of banks, found $bank_count" }
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    if {![dict exists $found bank$bank]} { error "no macro for bank $bank of $bank_count" }
  }
  return $found
}

# The macros of each row from the west. The north row holds lanes 0 and 1 and then the first half
# of the banks, the highest first. The south row holds lanes 3 and 2 and then the other half, the
# lowest first. Four banks give banks 1 and 0 in the north and 2 and 3 in the south.
proc macro_rows {keys} {
  set banks [lsort -dictionary [lsearch -all -inline $keys bank*]]
  set half [expr {[llength $banks] / 2}]
  return [list \
    north [list index0 index1 {*}[lreverse [lrange $banks 0 [expr {$half - 1}]]]] \
    south [list index3 index2 {*}[lrange $banks $half end]]]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [to_micron [$master getWidth]] [to_micron [$master getHeight]]]
}

proc snap_down {value pitch} { return [expr {floor($value / $pitch + 1e-9) * $pitch}] }
proc snap_up {value pitch} { return [expr {ceil($value / $pitch - 1e-9) * $pitch}] }

# A macro's top edge sits at the grid offset above a line of the grid.
proc top_edge_below {limit} {
  set steps [expr {floor(($limit - $::floorplan(grid_offset)) / $::floorplan(grid_pitch) + 1e-9)}]
  return [expr {$steps * $::floorplan(grid_pitch) + $::floorplan(grid_offset)}]
}

proc top_edge_above {limit} {
  set steps [expr {ceil(($limit - $::floorplan(grid_offset)) / $::floorplan(grid_pitch) - 1e-9)}]
  return [expr {$steps * $::floorplan(grid_pitch) + $::floorplan(grid_offset)}]
}

# Places of all macros as a dict: key -> {inst x y orient width height}, lower left corner of the
# placed outline. The north row is mirrored so that read ports face the middle channel. In each row
# the index macros stand from the west end and the banks from the east end.
proc macro_plan {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set macros [find_macros]
  set plan {}
  dict for {row keys} [macro_rows [dict keys $macros]] {
    set indexes [lsearch -all -inline $keys index*]
    set banks [lsearch -all -inline $keys bank*]

    # Each macro is snapped to the site grid before the next is placed from it, so no gap falls short.
    set site $::floorplan(site_width)
    set edge [expr {$core_x0 + $::floorplan(end_channel)}]
    foreach key $indexes {
      set x($key) [snap_up $edge $site]
      lassign [macro_size [dict get $macros $key]] width
      set edge [expr {$x($key) + $width + $::floorplan(like_gap)}]
    }
    set edge [expr {$core_x1 - $::floorplan(end_channel)}]
    foreach key [lreverse $banks] {
      lassign [macro_size [dict get $macros $key]] width
      set x($key) [snap_down [expr {$edge - $width}] $site]
      set edge [expr {$x($key) - $::floorplan(like_gap)}]
    }

    foreach key $keys {
      set inst [dict get $macros $key]
      lassign [macro_size $inst] width height
      set left $x($key)
      if {$row eq "north"} {
        set top [top_edge_below [expr {$core_y1 - $::floorplan(outer_channel)}]]
        set orient MX
      } else {
        set top [top_edge_above [expr {$core_y0 + $::floorplan(outer_channel) + $height}]]
        set orient R0
      }
      dict set plan $key [list $inst $left [expr {$top - $height}] $orient $width $height]
    }

    # The index-to-bank gap takes what the row leaves.
    set west [lindex $indexes end]
    set east [lindex $banks 0]
    lassign [dict get $plan $west] - west_x - - west_width
    lassign [dict get $plan $east] - east_x
    set gap [expr {$east_x - $west_x - $west_width}]
    if {$gap < $::floorplan(like_gap)} { error "$row row: index-to-bank gap of $gap um is too small" }
  }
  return $plan
}

# Outline {x0 y0 x1 y1} of a planned macro.
proc planned_box {plan key} {
  lassign [dict get $plan $key] - x y - width height
  return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

# The middle channel between the rows, {y0 y1}.
proc middle_channel {plan} {
  set rows [macro_rows [dict keys $plan]]
  set bottom 0
  set top 1e9
  foreach key [dict get $rows south] { set bottom [expr {max($bottom, [lindex [planned_box $plan $key] 3])}] }
  foreach key [dict get $rows north] { set top [expr {min($top, [lindex [planned_box $plan $key] 1])}] }
  return [list $bottom $top]
}

# The first bank from the west in the south row, which ends the gap that takes the south pins.
proc south_bank {plan} {
  return [lindex [lsearch -all -inline [dict get [macro_rows [dict keys $plan]] south] bank*] 0]
}
