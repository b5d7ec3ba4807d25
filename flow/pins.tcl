source [file dirname [info script]]/floorplan_plan.tcl

set plan [macro_plan]

# Ports in the order given, bus bits from 0 up.
proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
    }
    if {![llength $matched]} { error "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Pins along one die edge from a start coordinate, one every step, each on the nearest free track.
proc place_side {names side layer start step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set at $start
  foreach name $names {
    switch $side {
      west  { set location [list [to_micron [$die xMin]] $at] }
      east  { set location [list [to_micron [$die xMax]] $at] }
      south { set location [list $at [to_micron [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set at [expr {$at + $step}]
  }
}

lassign [middle_channel $plan] middle_y0 middle_y1

# HIT LINKS
# West edge in lane order, lane 0 northmost, each lane in a quarter of the middle channel.
set lane_span [expr {($middle_y1 - $middle_y0) / 4.0}]
foreach lane {0 1 2 3} {
  set names [ports_named [list hit${lane}_valid hit${lane}_data* hit${lane}_ready]]
  set step [expr {$lane_span / ([llength $names] + 1)}]
  set top [expr {$middle_y1 - $lane * $lane_span}]
  place_side $names west met3 [expr {$top - $step}] [expr {-$step}]
}

# ROAD LINK
# East edge, centred on the middle channel.
set names [ports_named {road_valid road_data* road_ready}]
set step 4.08
set start [expr {($middle_y0 + $middle_y1 - $step * ([llength $names] - 1)) / 2.0}]
place_side $names east met3 $start $step

# SOUTH EDGE
# APB, test, clocks and resets stand in the gap between lane 2's index macro and the bank east of it,
# from the west. Where the gap is too short they start further west, under lane 2's index macro.
set names [ports_named {scan_in* scan_en test_mode rst_n clk pclk presetn apb_psel apb_penable apb_pwrite
  apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_out*}]
set step 1.38
lassign [planned_box $plan index2] - - gap_x0
lassign [planned_box $plan [south_bank $plan]] gap_x1
set margin [expr {$::floorplan(halo) + 10.0}]
set needed [expr {$step * ([llength $names] - 1)}]
set start [expr {($gap_x0 + $gap_x1 - $needed) / 2.0}]
if {$start < $gap_x0 + $margin} {
  set start [expr {$gap_x1 - $margin - $needed}]
}
place_side $names south met2 $start $step
puts "south pins from x = [format %.2f $start] um, gap $gap_x0 to $gap_x1 um"
