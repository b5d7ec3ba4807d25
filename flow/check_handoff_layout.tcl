source [file join [file dirname [info script]] check_report.tcl]
source [file join [file dirname [info script]] abstract_lef.tcl]

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Differences between two lists of names, or an empty string where they hold the same names.
proc compare_names {expected found} {
  set missing [lmap name $expected { expr {$name in $found ? [continue] : $name} }]
  set extra [lmap name $found { expr {$name in $expected ? [continue] : $name} }]
  set text {}
  if {[llength $missing]} { lappend text "missing [some $missing]" }
  if {[llength $extra]} { lappend text "not in the layout [some $extra]" }
  return [join $text "; "]
}

# {layer xmin ymin xmax ymax} for each box, sorted, in database units.
proc box_list {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

proc shape_text {shape} {
  lassign $shape layer xmin ymin xmax ymax
  format "%s (%g %g) (%g %g)" $layer {*}[lmap value [list $xmin $ymin $xmax $ymax] { expr {$value / double($::dbu)} }]
}

# DESIGN
read_db $::env(DB_IN)
set block [ord::get_db_block]
set name [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set signal_layers {met1 met2 met3 met4}

set signal_ports {}
set supply_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_ports [$bterm getName]
  } else {
    lappend signal_ports [$bterm getName]
  }
}
set signal_ports [lsort $signal_ports]
set supply_ports [lsort $supply_ports]
puts "$name: [llength $signal_ports] signal ports, [llength $supply_ports] supply ports ([join $supply_ports {, }])"

# ABSTRACT
set lef [expr {[info exists ::env(LEF)] ? $::env(LEF) : "$::env(HANDOFF_DIR)/$name.lef"}]
set master NULL
if {[file exists $lef] && ![catch { read_lef -library $lef } message]} {
  set master [[ord::get_db] findMaster $name]
} else {
  set message [expr {[file exists $lef] ? $message : "$lef not found"}]
}
if {$master eq "NULL"} {
  result 0 "lef read" $message
  finish
}
result [expr {[$master getType] eq "BLOCK"}] "lef read" "[file tail $lef], macro $name of class [$master getType]"

set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
  "lef size" [format "%.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    lappend lef_signals [$mterm getName]
  }
}
set differences [compare_names $signal_ports [lsort $lef_signals]]
result [expr {$differences eq ""}] "lef signal pins" \
  [expr {$differences eq "" ? "[llength $lef_signals] pins, one for each of the [llength $signal_ports] signal ports" : $differences}]
set differences [compare_names $supply_ports [lsort $lef_supplies]]
result [expr {$differences eq "" && [llength $supply_ports] > 0}] "lef supply pins" \
  [expr {$differences eq "" ? "[join $lef_supplies {, }] ([llength $supply_ports] supply ports)" : $differences}]

# SIGNAL PINS
# Every signal pin must carry exactly the shapes of its port in the layout, on met1 to met4 only.
set moved {}
set off_layers {}
set signal_used {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND} || $mterm eq "NULL"} continue
  set placed [box_list [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
  set written [box_list [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
  if {$placed ne $written} { lappend moved [$bterm getName] }
  foreach box $written {
    dict set signal_used [lindex $box 0] 1
    if {[lindex $box 0] ni $signal_layers} { lappend off_layers [$bterm getName] }
  }
}
result [expr {![llength $moved]}] "lef signal pin shapes" \
  [expr {[llength $moved] ? "[llength $moved] pins differ from the layout: [some $moved]" : "every signal pin as placed in the layout"}]
result [expr {![llength $off_layers] && [dict size $signal_used]}] "lef signal layers" \
  [expr {[llength $off_layers] ? "pins off met1 to met4: [some [lsort -unique $off_layers]]" :
    "signal pins on [join [lsort [dict keys $signal_used]] {, }]"}]

# SUPPLY PINS
# Each supply pin must have the use of its port and exactly the met5 straps of its net: the boxes of
# the net's special wires on met5, vias left out.
set supply_layer met5
set supply_shapes {}
set straps {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} continue
  set net [[$bterm getNet] getName]
  set net_straps {}
  foreach swire [[$bterm getNet] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        lappend net_straps [list $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set net_straps [lsort -unique $net_straps]
  lappend straps {*}$net_straps
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    result 0 "lef supply $port" "no pin for the [llength $net_straps] $supply_layer straps of net $net"
    continue
  }
  set written [lsort -unique [box_list [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]]
  lappend supply_shapes {*}$written
  set missing [lmap box $net_straps { expr {$box in $written ? [continue] : [shape_text $box]} }]
  set extra [lmap box $written { expr {$box in $net_straps ? [continue] : [shape_text $box]} }]
  set problems {}
  if {[$mterm getSigType] ne $use} { lappend problems "use [$mterm getSigType] where the port is $use" }
  if {![llength $net_straps]} { lappend problems "net $net has no strap on $supply_layer" }
  if {![llength [lsearch -all -index 0 $written $supply_layer]]} { lappend problems "no shape on $supply_layer" }
  if {[llength $missing]} { lappend problems "[llength $missing] of [llength $net_straps] straps missing: [some $missing]" }
  if {[llength $extra]} { lappend problems "[llength $extra] shapes that are not straps of net $net: [some $extra]" }
  result [expr {![llength $problems]}] "lef supply $port" [expr {[llength $problems] ? [join $problems "; "] :
    "$use, [llength $written] shapes, each a $supply_layer strap of net $net and no strap left out"}]
}

# OBSTRUCTIONS
# Every layer of met1 to met4 must be blocked over the whole die, so that nothing of the level above
# is routed through the block. No obstruction may overlap a supply pin on its layer, so that the
# chip's grid can join the straps.
set obstructed {}
set supply_layer_obstructions {}
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    dict set obstructed $layer 1
  }
  if {$layer eq $supply_layer} { lappend supply_layer_obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  foreach shape $supply_shapes {
    lassign $shape shape_layer xmin ymin xmax ymax
    if {$shape_layer eq $layer && [$box xMin] < $xmax && $xmin < [$box xMax] && [$box yMin] < $ymax && $ymin < [$box yMax]} {
      lappend covered [shape_text $shape]
    }
  }
}
set open_layers [lmap layer $signal_layers { expr {[dict exists $obstructed $layer] ? [continue] : $layer} }]
result [expr {![llength $open_layers]}] "lef obstructions" \
  [expr {[llength $open_layers] ? "not blocked over the die: [join $open_layers {, }]" : "the whole die on [join [lsort [dict keys $obstructed]] {, }]"}]
set covered [lsort -unique $covered]
result [expr {[llength $supply_shapes] && ![llength $covered]}] "lef supply clearance" \
  [expr {[llength $covered] ? "[llength $covered] supply shapes under an obstruction: [some $covered]" :
    "no obstruction over the [llength $supply_shapes] supply shapes"}]

# Met5 of the layout that no strap covers, such as a via pad wider than its strap, must be blocked.
set outside [shapes_off_straps $block $supply_layer [lmap strap $straps { lrange $strap 1 end }]]
set unblocked {}
foreach box $outside {
  set rest [odb::newSetFromRect {*}$box]
  foreach obstruction $supply_layer_obstructions {
    set rest [odb::subtractSet $rest [odb::newSetFromRect {*}$obstruction]]
  }
  if {[llength [odb::getRectangles $rest]]} { lappend unblocked [shape_text [list $supply_layer {*}$box]] }
}
result [expr {![llength $unblocked]}] "lef $supply_layer obstructions" [expr {[llength $unblocked] ?
  "[llength $unblocked] of [llength $outside] shapes off the straps not blocked: [some $unblocked]" :
  "[llength $outside] shapes off the straps in the layout, [llength $supply_layer_obstructions] obstructions"}]

# NETLISTS
# Ports from the declarations, a bus counted bit by bit; cells from the instance lines.
proc netlist_ports {text} {
  set ports {}
  foreach {- msb lsb port} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $text] {
    if {$msb eq ""} {
      lappend ports $port
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { lappend ports "$port\[$bit\]" }
    }
  }
  return [lsort $ports]
}

set physical_only 0
foreach inst [$block getInsts] {
  set master_of [$inst getMaster]
  set types [lmap mterm [$master_of getMTerms] { $mterm getSigType }]
  if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master_of getType]] || ![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
    incr physical_only
  }
}
set cell_count [llength [$block getInsts]]

foreach {file ports cells label} [list $name.v $signal_ports [expr {$cell_count - $physical_only}] "without fill, decap and taps" \
    $name.power.v [lsort [concat $signal_ports $supply_ports]] $cell_count "every cell, with supplies"] {
  set path $::env(HANDOFF_DIR)/$file
  if {![file exists $path]} {
    result 0 "netlist $file" "not found"
    continue
  }
  set text [read_text $path]
  set differences [compare_names $ports [netlist_ports $text]]
  set found [llength [regexp -all -inline -line {^ sky130_\S+ \S+ +\(} $text]]
  result [expr {$differences eq "" && $found == $cells}] "netlist $file" \
    [expr {$differences ne "" ? $differences : "[llength $ports] ports, $found of $cells cells ($label)"}]
}

finish
