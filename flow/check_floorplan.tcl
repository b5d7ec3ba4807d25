# TARGETS
set aspect_target 1.5
set aspect_tolerance 0.01          ;# share of the target
set utilization_target 46.0        ;# percent, synthesized cells and macros over the core
set utilization_tolerance 1.0      ;# percentage points
set end_channel 20.0
set like_gap 60.0
set channel_tolerance 1.0          ;# macro edges snap to the 0.46 um site grid
set outer_channel 60.0
set outer_tolerance 6.9            ;# macro top edges snap to the 6.9 um grid
set halo 2.0
set signal_layers {met1 met4}
set supply_layer met5
set pin_counts {west 136 east 66 south 107}
set core_chains {0 1 2 3 4 5 6}
set apb_chain 7

# Each variant's rows from the west with their orientation, and whether it has the ECO kit with its
# spare flops and the placement room beside the banks.
set plans {
  four_banks {
    rows {north {MX index0 index1 bank1 bank0} south {R0 index3 index2 bank2 bank3}}
    eco_kit 1
  }
  two_banks {
    rows {north {MX index0 index1 bank0} south {R0 index3 index2 bank1}}
    eco_kit 0
  }
}

source [file join [file dirname [info script]] check_report.tcl]

# Runs a check body that returns {ok detail}. An error or a missing object counts as a failure.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    set result [list 0 "could not be checked: $result"]
  }
  lassign $result ok detail
  result $ok $name [string map {\\ {}} $detail]
}

proc um {value} { return [expr {double($value) / $::dbu}] }

proc within {value low high} { return [expr {$value >= $low - 1e-6 && $value <= $high + 1e-6}] }

# INPUTS
set variant [expr {[info exists ::env(ELAND_VARIANT)] ? $::env(ELAND_VARIANT) : "four_banks"}]
check "variant" {
  list [dict exists $plans $variant] "$variant, planned [dict keys $plans]"
}
if {![dict exists $plans $variant]} finish
set rows [dict get $plans $variant rows]
set eco_kit [dict get $plans $variant eco_kit]
set planned [concat {*}[lmap {row plan} $rows { lrange $plan 1 end }]]
set expected_macros [concat [lsort [lsearch -all -inline $planned index*]] [lsort [lsearch -all -inline $planned bank*]]]

set required {DEF_IN TECH_LEF SC_LEF ADDITIONAL_LEFS SYNTH_NETLIST_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER
  MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V}
set missing {}
foreach name $required {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { lappend missing $name }
}
check "settings" {
  list [expr {![llength $missing]}] [expr {[llength $missing] ? "not given: $missing" : "all given"}]
}
if {[llength $missing]} finish

set files [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) $::env(DEF_IN) {*}$::env(SYNTH_NETLIST_FILES)]
set absent [lmap file $files { expr {[file readable $file] ? [continue] : $file} }]
check "input files" {
  list [expr {![llength $absent]}] [expr {[llength $absent] ? "missing: $absent" : "[llength $files] files"}]
}
if {[llength $absent]} finish

set loaded [catch {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  read_def $::env(DEF_IN)
} message]
check "placed design" {
  list [expr {!$loaded && [ord::get_db_block] ne "NULL"}] [expr {$loaded ? $message : [file tail $::env(DEF_IN)]}]
}
if {$loaded} finish

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1

check "outline rectangle" {
  set ok [expr {[[$block getDieAreaPolygon] isRect] && [[$block getCoreAreaPolygon] isRect] && [$core dx] > 0}]
  list $ok [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
}

check "aspect ratio" {
  set ratio [expr {double([$core dx]) / [$core dy]}]
  list [expr {abs($ratio / $aspect_target - 1.0) <= $aspect_tolerance}] [format "core %.4f, target %.2f" $ratio $aspect_target]
}

# The synthesized netlist gives the cell area that the outline was sized from.
check "starting utilization" {
  set text ""
  foreach netlist $::env(SYNTH_NETLIST_FILES) {
    set handle [open $netlist]
    append text [read $handle]
    close $handle
  }
  set cell_area 0.0
  set macro_area 0.0
  set macro_count 0
  set unknown {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell_name]} continue
    if {$cell_name in {module input output inout wire reg assign supply0 supply1}} continue
    set master [$db findMaster $cell_name]
    if {$master eq "NULL"} {
      lappend unknown $cell_name
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set ok [expr {![llength $unknown] && $macro_count == [llength $expected_macros] && $cell_area > 0
    && abs($utilization - $utilization_target) <= $utilization_tolerance}]
  set detail [format "%.2f%%, target %.0f%% (cells %.0f um2, %d macros %.0f um2, core %.0f um2)" \
    $utilization $utilization_target $cell_area $macro_count $macro_area $core_area]
  if {[llength $unknown]} { append detail ", cells without a view: [lsort -unique $unknown]" }
  list $ok $detail
}

# MACROS
# Index macros by lane and state macros by bank, from the unit in the instance name.
set macros {}
set strays {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {bank\D{0,3}(\d)} $name -> bank]} {
    dict lappend macros bank$bank $inst
  } elseif {[regexp {lane\D{0,3}(\d)} $name -> lane]} {
    dict lappend macros index$lane $inst
  } else {
    lappend strays $name
  }
}
check "macros" {
  set problems $strays
  foreach key $expected_macros {
    if {![dict exists $macros $key]} {
      lappend problems "no $key"
    } elseif {[llength [dict get $macros $key]] != 1} {
      lappend problems "[llength [dict get $macros $key]] macros for $key"
    }
  }
  foreach key [dict keys $macros] {
    if {$key ni $expected_macros} { lappend problems "unplanned $key" }
  }
  set banks [llength [lsearch -all $expected_macros bank*]]
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "four index and $banks state macros"}]
}

proc macro_box {key} {
  set box [[lindex [dict get $::macros $key] 0] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set core_middle_y [expr {($core_y0 + $core_y1) / 2.0}]
dict for {row plan} $rows {
  set keys [lrange $plan 1 end]

  check "row order $row" {
    set placed [lsort -real -index 1 [lmap key $keys { list $key [lindex [macro_box $key] 0] }]]
    set order [lmap item $placed { lindex $item 0 }]
    set sides [lmap key $keys {
      lassign [macro_box $key] - y0 - y1
      expr {$row eq "north" ? $y0 > $core_middle_y : $y1 < $core_middle_y}
    }]
    list [expr {$order eq $keys && 0 ni $sides}] "from the west $order, planned $keys along the $row edge"
  }

  foreach key $keys {
    check "orientation $key" {
      set orient [[lindex [dict get $macros $key] 0] getOrient]
      list [expr {$orient eq [lindex $plan 0]}] "$orient, the $row row is [lindex $plan 0]"
    }
  }

  # Like gaps stand between two index macros and between two banks.
  set gaps [list "end channel $row west" [expr {[lindex [macro_box [lindex $keys 0]] 0] - $core_x0}] $end_channel]
  foreach west [lrange $keys 0 end-1] east [lrange $keys 1 end] {
    if {[regsub {\d+$} $west ""] eq [regsub {\d+$} $east ""]} {
      lappend gaps "like gap $row $west $east" [expr {[lindex [macro_box $east] 0] - [lindex [macro_box $west] 2]}] $like_gap
    }
  }
  lappend gaps "end channel $row east" [expr {$core_x1 - [lindex [macro_box [lindex $keys end]] 2]}] $end_channel
  foreach {name width target} $gaps {
    check $name {
      list [within $width $target [expr {$target + $channel_tolerance}]] [format "%.2f um, target %.0f um" $width $target]
    }
  }

  set last_index [lindex [lsearch -all -inline $keys index*] end]
  set first_bank [lindex [lsearch -all -inline $keys bank*] 0]
  check "index to bank gap $row" {
    set width [expr {[lindex [macro_box $first_bank] 0] - [lindex [macro_box $last_index] 2]}]
    list [expr {$width >= $like_gap}] [format "%.2f um, at least %.0f um" $width $like_gap]
  }

  foreach key $keys {
    check "outer channel $key" {
      lassign [macro_box $key] - y0 - y1
      set width [expr {$row eq "north" ? $core_y1 - $y1 : $y0 - $core_y0}]
      list [within $width $outer_channel [expr {$outer_channel + $outer_tolerance}]] [format "%.2f um, target %.0f um" $width $outer_channel]
    }
  }
}

# KEEP-OUTS
# Global placement leaves cells unlegalized, so the keep-out is held at the rows, which must stop
# short of every halo for the legalizer to keep cells out.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set reach [expr {round($halo * $dbu)}]
foreach key $expected_macros {
  set box [[lindex [dict get $macros $key] 0] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]

  check "halo $key" {
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
      if {[$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} { set covered 1 }
    }
    list $covered [expr {$covered ? "hard blockage $halo um round the macro" : "no hard blockage $halo um round the macro"}]
  }

  check "keep-out $key" {
    set inside {}
    foreach item $row_boxes {
      lassign $item name rx0 ry0 rx1 ry1
      if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} { lappend inside $name }
    }
    list [expr {[llength $row_boxes] && ![llength $inside]}] \
      [expr {[llength $inside] ? "[llength $inside] rows within the halo, such as [lindex $inside 0]" : "no row within the halo"}]
  }
}

# The room for the later revision lies against each bank's read-port edge, facing the middle channel,
# where the ECO kit is laid out.
foreach key [expr {$eco_kit ? [lsearch -all -inline $expected_macros bank*] : {}}] {
  check "placement room $key" {
    set inst [lindex [dict get $macros $key] 0]
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMax]}]
    set found {}
    foreach blockage [$block getBlockages] {
      set density [$blockage getMaxDensity]
      if {$density <= 0 || $density >= 100} continue
      set area [$blockage getBBox]
      if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax]} continue
      if {[$area yMin] == $edge || [$area yMax] == $edge} {
        set found [format "%.0f um deep at %.0f%% density" [um [$area dy]] $density]
      }
    }
    list [expr {$found ne ""}] [expr {$found ne "" ? $found : "no partial blockage at the read-port edge"}]
  }
}

# PINS
set pins {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set side ""
  if {[$shape xMin] <= [$die xMin]} { set side west }
  if {[$shape xMax] >= [$die xMax]} { set side east }
  if {[$shape yMin] <= [$die yMin]} { set side south }
  if {[$shape yMax] >= [$die yMax]} { set side north }
  dict set pins $name [list $side [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
    [um [expr {([$shape yMin] + [$shape yMax]) / 2}]] [[$shape getTechLayer] getName]]
}

check "pins placed" {
  list [expr {![llength $unplaced] && [dict size $pins] > 0}] \
    [expr {[llength $unplaced] ? "[llength $unplaced] without one placed pin, such as [lindex $unplaced 0]" : "[dict size $pins] signal pins"}]
}

set groups {
  "hit links west" west {^hit[0-3]_(valid|ready|data\[\d+\])$}
  "road link east" east {^road_(valid|ready|data\[\d+\])$}
  "APB south" south {^apb_}
  "scan and test south" south {^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}
  "clocks and resets south" south {^(clk|pclk|rst_n|presetn)$}
}
set grouped {}
foreach {name side pattern} $groups {
  check $name {
    set members [lsort -dictionary [lmap port [dict keys $pins] { expr {[regexp $pattern $port] ? $port : [continue]} }]]
    set astray [lmap port $members { expr {[lindex [dict get $pins $port] 0] eq $side ? [continue] : "$port ([lindex [dict get $pins $port] 0])"} }]
    lappend grouped {*}$members
    list [expr {[llength $members] && ![llength $astray]}] \
      [expr {[llength $astray] ? "[llength $astray] of [llength $members] elsewhere: [lrange $astray 0 4]" : "[llength $members] pins"}]
  }
}

check "ports in the pin plan" {
  set others [lmap port [dict keys $pins] { expr {$port in $grouped ? [continue] : $port} }]
  set counts {}
  dict for {side count} $pin_counts {
    set found [llength [lmap port [dict keys $pins] { expr {[lindex [dict get $pins $port] 0] eq $side ? 1 : [continue]} }]]
    if {$found != $count} { lappend counts "$found on the $side side, planned $count" }
  }
  set problems [concat [lmap port $others { string cat "$port has no side" }] $counts]
  list [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : $pin_counts}]
}

set middle_y0 [tcl::mathfunc::max {*}[lmap key [lrange [dict get $rows south] 1 end] { lindex [macro_box $key] 3 }]]
set middle_y1 [tcl::mathfunc::min {*}[lmap key [lrange [dict get $rows north] 1 end] { lindex [macro_box $key] 1 }]]

check "hit lane order" {
  set spans {}
  foreach lane {0 1 2 3} {
    set ys [lmap port [dict keys $pins] { expr {[string match hit${lane}_* $port] ? [lindex [dict get $pins $port] 2] : [continue]} }]
    if {![llength $ys]} { error "no pins of lane $lane" }
    lappend spans [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  set ok 1
  foreach lane {0 1 2} {
    if {[lindex $spans $lane 0] <= [lindex $spans [expr {$lane + 1}] 1]} { set ok 0 }
  }
  list $ok "lane 0 to 3 from the north: [lmap span $spans { format {%.0f-%.0f} {*}[lreverse $span] }] um"
}

foreach {name pattern} {"hit pins in the middle channel" {^hit} "road pins in the middle channel" {^road_}} {
  check $name {
    set ys [lmap port [dict keys $pins] { expr {[regexp $pattern $port] ? [lindex [dict get $pins $port] 2] : [continue]} }]
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    list [expr {$low >= $middle_y0 && $high <= $middle_y1}] [format "%.1f to %.1f um, channel %.1f to %.1f um" $low $high $middle_y0 $middle_y1]
  }
}

# The south pins stand in the gap between lane 2's index macro and the bank east of it, or under
# that index macro.
set south_bank [lindex [lsearch -all -inline [dict get $rows south] bank*] 0]
check "south pins in the gap" {
  set x0 [lindex [macro_box index2] 0]
  set x1 [lindex [macro_box $south_bank] 0]
  set xs [lmap port [dict keys $pins] { expr {[lindex [dict get $pins $port] 0] eq "south" ? [lindex [dict get $pins $port] 1] : [continue]} }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  list [expr {$low >= $x0 && $high <= $x1}] [format "%.1f to %.1f um, allowed %.1f to %.1f um" $low $high $x0 $x1]
}

# ROUTING LAYERS
proc level {name} {
  set layer [[ord::get_db] getTech]
  set layer [$layer findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} { error "$name is no routing layer" }
  return [$layer getRoutingLevel]
}
lassign [lmap name $signal_layers { level $name }] lowest highest
set max_clock_layer [expr {[info exists ::env(MAX_CLK_ROUTING_LAYER)] && $::env(MAX_CLK_ROUTING_LAYER) ne "" ?
  $::env(MAX_CLK_ROUTING_LAYER) : $::env(MAX_ROUTING_LAYER)}]

check "signal layers" {
  set given "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  list [expr {[level $::env(MIN_ROUTING_LAYER)] == $lowest && [level $::env(MAX_ROUTING_LAYER)] == $highest}] \
    "$given, planned [join $signal_layers { to }]"
}

check "clock layers" {
  set low [level $::env(MIN_CLK_ROUTING_LAYER)]
  set high [level $max_clock_layer]
  list [expr {$low >= $lowest && $high <= $highest && $low <= $high}] "$::env(MIN_CLK_ROUTING_LAYER) to $max_clock_layer"
}

check "pin layers" {
  set layers [lsort -unique [concat $::env(IO_PLACER_H) $::env(IO_PLACER_V) [lmap port [dict keys $pins] { lindex [dict get $pins $port] 3 }]]]
  set outside [lmap name $layers { expr {[within [level $name] $lowest $highest] ? [continue] : $name} }]
  list [expr {![llength $outside]}] "pins on $layers"
}

check "supply grid on $supply_layer" {
  set missing {}
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr nets
    set shapes 0
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_layer} { incr shapes }
      }
    }
    if {!$shapes} { lappend missing [$net getName] }
  }
  list [expr {$nets >= 2 && ![llength $missing]}] [expr {[llength $missing] ? "no straps on $missing" : "$nets supply nets with straps"}]
}

check "$supply_layer carries the supply alone" {
  set signals {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]]} { lappend signals [$net getName] }
  }
  set on_supply_layer [lmap port [dict keys $pins] { expr {[lindex [dict get $pins $port] 3] eq $supply_layer ? $port : [continue]} }]
  set problems [concat $signals $on_supply_layer]
  list [expr {![llength $problems]}] [expr {[llength $problems] ? "signal shapes on [lrange $problems 0 4]" : "no signal net or pin"}]
}

# SCAN
# Buffers and inverters: combinational cells with one signal input and one output.
proc is_buffer {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $::buffer_masters $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { incr outputs 2 }
      }
    }
    dict set ::buffer_masters $name [expr {![$master isSequential] && ![$master isBlock] && $inputs == 1 && $outputs == 1}]
  }
  return [dict get $::buffer_masters $name]
}
set buffer_masters {}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# What drives a net, looked through buffers and inverters, and for clocks through clock gates:
# {port name}, {inst instance} or {none}.
proc source_of {net {through_gates 0}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[signal_input $inst] getNet]
    } elseif {$through_gates && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst $inst]
    }
  }
  return none
}

# Pins that a net reaches, looked through buffers and inverters: {iterms ports}.
proc loads_of {net} {
  set iterms {}
  set ports {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend pending [[$inst getFirstOutput] getNet]
      } else {
        lappend iterms $iterm
      }
    }
  }
  return [list $iterms $ports]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# Spare flops of the ECO kit stand apart while D, SCD, SCE and RESET_B are all on tie cells. One
# with none of them tied is in use and checked as a scan flop, and one tied in part is wrong.
set spare_pins {D SCD SCE RESET_B}
set spare_flops {}
set unused_spares {}
set partly_tied {}
set scan_flops {}
set clock_gates {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {[regexp {^spare_flop_\d+$} [$inst getName]] && [$master getName] eq "sky130_fd_sc_hd__sdfrtp_1"} {
    lappend spare_flops $inst
    set tied [lmap pin $spare_pins {
      lassign [source_of [net_of $inst $pin]] kind source
      expr {$kind eq "inst" && [string match sky130_fd_sc_hd__conb_* [[$source getMaster] getName]] ? $pin : [continue]}
    }]
    if {[llength $tied] == [llength $spare_pins]} {
      lappend unused_spares $inst
      continue
    } elseif {[llength $tied]} {
      dict set partly_tied $inst $tied
      continue
    }
  }
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    lappend clock_gates $inst
  } else {
    lappend plain_flops [$inst getName]
  }
}

check "scan flops" {
  list [expr {[llength $scan_flops] && ![llength $plain_flops]}] \
    [expr {[llength $plain_flops] ? "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" : "[llength $scan_flops] flops, all with scan"}]
}

set clock_of {}
foreach inst [concat $scan_flops $unused_spares [dict keys $partly_tied]] {
  set source [source_of [net_of $inst CLK] 1]
  dict set clock_of $inst [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : "?"}]
}

check "scan enable" {
  set astray {}
  foreach inst [concat $scan_flops $clock_gates] {
    if {[source_of [net_of $inst SCE]] ne {port scan_en}} { lappend astray [$inst getName] }
  }
  list [expr {![llength $astray]}] [expr {[llength $astray] ? "[llength $astray] scan flops or clock gates not on scan_en, such as [lindex $astray 0]" : "[llength $scan_flops] flops and [llength $clock_gates] clock gates on scan_en"}]
}

# A first stage takes its data from a flop of the other clock, or a constant behind a clear or
# preset straight from a port, and feeds exactly one flop of its own clock.
set first_stages {}
foreach inst $scan_flops {
  set clock [dict get $clock_of $inst]
  lassign [source_of [net_of $inst D]] kind source
  set crossing 0
  if {$kind eq "inst" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
    set crossing 1
  } elseif {$kind eq "inst" && [signal_input $source] eq "NULL"} {
    foreach pin {RESET_B SET_B} {
      if {[lindex [source_of [net_of $inst $pin]] 0] eq "port"} { set crossing 1 }
    }
  }
  if {!$crossing} continue
  lassign [loads_of [net_of $inst Q]] iterms
  set functional [lmap iterm $iterms { expr {[[$iterm getMTerm] getName] eq "SCD" ? [continue] : $iterm} }]
  if {[llength $functional] != 1} continue
  set next [[lindex $functional 0] getInst]
  if {[[[lindex $functional 0] getMTerm] getName] eq "D" && [dict exists $clock_of $next]
      && [dict get $clock_of $next] eq $clock} {
    dict set first_stages $inst 1
  }
}

check "synchronizers found" {
  set names [lsort [lmap inst [dict keys $first_stages] { $inst getName }]]
  list [expr {[llength $names] > 0}] "[llength $names] first stages: [join [lrange $names 0 7] {, }]"
}

# CHAINS
set chained {}
set lengths {}
foreach chain [concat $core_chains $apb_chain] {
  set clock [expr {$chain == $apb_chain ? "pclk" : "clk"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set flops {}
  set end ""
  set problem ""
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    set problem "no net at scan_in\[$chain\]"
  } else {
    set net [$input getNet]
    while 1 {
      lassign [loads_of $net] iterms ports
      set next [lmap iterm $iterms { expr {[[$iterm getMTerm] getName] eq "SCD" ? [$iterm getInst] : [continue]} }]
      set outputs [lmap port $ports { expr {[string match scan_out* $port] ? $port : [continue]} }]
      if {[llength $next] == 1 && ![llength $outputs]} {
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
          set problem "[$inst getName] is already in chain [dict get $chained $inst]"
          break
        }
        dict set chained $inst $chain
        lappend flops $inst
        set net [net_of $inst Q]
      } elseif {![llength $next] && [llength $outputs] == 1} {
        set end [lindex $outputs 0]
        break
      } else {
        set from [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
        set problem "after $from the chain reaches [llength $next] scan inputs and the outputs {$outputs}"
        break
      }
    }
  }
  dict set lengths $chain [llength $flops]

  check "chain $chain ends" {
    set ok [expr {$problem eq "" && [llength $flops] && $end eq "scan_out\[$chain\]"}]
    set detail [expr {$problem ne "" ? $problem : "scan_in\[$chain\] to $end through [llength $flops] flops"}]
    list $ok $detail
  }

  check "chain $chain clock" {
    set others [lmap inst $flops { expr {[dict get $clock_of $inst] eq $clock ? [continue] : [$inst getName]} }]
    list [expr {[llength $flops] && ![llength $others]}] \
      [expr {[llength $others] ? "[llength $others] flops not on $clock, such as [lindex $others 0]" : "[llength $flops] flops on $clock"}]
  }

  check "chain $chain last flop" {
    set last [lindex $flops end]
    set ok [expr {$last ne "" && ![dict exists $first_stages $last]}]
    list $ok [expr {$last eq "" ? "empty chain" : "[$last getName][expr {$ok ? {} : {, a synchronizer's first stage}}]"}]
  }
}

check "core chains balanced" {
  set core_lengths [lmap chain $core_chains { dict get $lengths $chain }]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  list [expr {$spread <= 1}] "lengths $core_lengths"
}

check "every scan flop in one chain" {
  set loose [lmap inst $scan_flops { expr {[dict exists $chained $inst] ? [continue] : [$inst getName]} }]
  list [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] of [llength $scan_flops] in no chain, such as [lindex $loose 0]" : "[llength $scan_flops] of [llength $scan_flops]"}]
}

check "spare flops" {
  set wrong {}
  foreach name [lsort -dictionary [lmap inst $spare_flops { $inst getName }]] {
    set inst [$block findInst $name]
    if {$inst in $scan_flops} continue
    set fault ""
    if {[dict exists $partly_tied $inst]} {
      set untied [lmap pin $spare_pins { expr {$pin in [dict get $partly_tied $inst] ? [continue] : $pin} }]
      set fault "$name has [join $untied {, }] untied"
    }
    if {[dict exists $chained $inst]} {
      append fault [expr {$fault eq "" ? "$name is unused but" : " and is"}] " in chain [dict get $chained $inst]"
    }
    if {$fault ne ""} { lappend wrong $fault }
  }
  set used [expr {[llength $spare_flops] - [llength $unused_spares] - [dict size $partly_tied]}]
  if {!$eco_kit} {
    list [expr {![llength $spare_flops]}] "[llength $spare_flops] spare flops, none planned without the ECO kit"
  } elseif {![llength $spare_flops]} {
    list 0 "no spare flop named spare_flop_N"
  } elseif {[llength $wrong]} {
    list 0 "[llength $wrong] of [llength $spare_flops] wrong: [join $wrong {; }]"
  } elseif {$used} {
    list 1 "[llength $spare_flops] spare flops, $used in use, [llength $unused_spares] tied and in no chain"
  } else {
    list 1 "[llength $spare_flops] spare flops, all tied and in no chain"
  }
}

finish
