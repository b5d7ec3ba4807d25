source [file dirname [info script]]/floorplan_plan.tcl

set plan [macro_plan]

# MACRO ROWS
dict for {key place} $plan {
  lassign $place inst x y orient width height
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "%-7s %-48s %9.2f %9.2f %s" $key [$inst getName] $x $y $orient]
}

proc add_blockage {x0 y0 x1 y1 {soft 0}} {
  if {$x1 - $x0 <= 0 || $y1 - $y0 <= 0} return
  set blockage [odb::dbBlockage_create [ord::get_db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
  if {$soft} { $blockage setSoft }
  return $blockage
}

# HALOS
# Cells keep 2 um from every macro edge, which leaves the rows of the 20 um end channels long enough
# for taps.
dict for {key place} $plan {
  lassign [planned_box $plan $key] x0 y0 x1 y1
  set halo $::floorplan(halo)
  add_blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]
}

# CHANNELS
# Logic is kept out of the channels round the rows, which carry the macros' write and address
# wires, or global routing overflows at their mouths. Soft blockages still take repair buffers.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [middle_channel $plan] middle_y0 middle_y1
add_blockage $core_x0 $middle_y1 $core_x1 $core_y1 1
add_blockage $core_x0 $core_y0 $core_x1 $middle_y0 1

# PLACEMENT ROOM
# Each bank's update logic lies beside the macro's read port. Where the ECO kit is laid out, a band
# there is kept to half density so that the counting change of the later revision finds free sites
# next to it.
if {$::env(ECO_KIT)} {
  set room_depth $::floorplan(room_depth)
  foreach key [lsort -dictionary [lsearch -all -inline [dict keys $plan] bank*]] {
    lassign [planned_box $plan $key] x0 y0 x1 y1
    if {[lindex [dict get $plan $key] 3] eq "MX"} {
      set band [list $x0 [expr {$y0 - $room_depth}] $x1 $y0]
    } else {
      set band [list $x0 $y1 $x1 [expr {$y1 + $room_depth}]]
    }
    set room [add_blockage {*}$band]
    $room setMaxDensity 50.0
  }
}
