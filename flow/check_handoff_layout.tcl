source [file join [file dirname [info script]] check_report.tcl]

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
set lef $::env(HANDOFF_DIR)/$name.lef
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

# Every pin must carry exactly the shapes of its port in the layout, signals on met1 to met4 only.
set moved {}
set off_layers {}
set layers_used {}
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} continue
  set placed [box_list [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
  set written [box_list [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
  if {$placed ne $written} { lappend moved [$bterm getName] }
  foreach box $written {
    set layer [lindex $box 0]
    dict set layers_used [$bterm getSigType] $layer 1
    if {[$bterm getSigType] ni {POWER GROUND} && $layer ni $signal_layers} { lappend off_layers [$bterm getName] }
  }
}
result [expr {![llength $moved]}] "lef pin shapes" \
  [expr {[llength $moved] ? "[llength $moved] pins differ from the layout: [some $moved]" : "every pin as placed in the layout"}]
set signal_used [lsort [concat {*}[lmap type [dict keys $layers_used] {
  expr {$type in {POWER GROUND} ? [continue] : [dict keys [dict get $layers_used $type]]} }]]]
result [expr {![llength $off_layers] && [llength $signal_used]}] "lef signal layers" \
  [expr {[llength $off_layers] ? "pins off met1 to met4: [some $off_layers]" : "signal pins on [join [lsort -unique $signal_used] {, }]"}]
set supply_used [lsort -unique [concat {*}[lmap type {POWER GROUND} {
  expr {[dict exists $layers_used $type] ? [dict keys [dict get $layers_used $type]] : [continue]} }]]]
result [expr {[llength $supply_used] > 0}] "lef supply layers" "supply pins on [join $supply_used {, }]"

# Every signal layer must be blocked over the whole die, so that nothing of the level above is
# routed through the block.
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
    dict set obstructed $layer 1
  }
}
set open_layers [lmap layer $signal_layers { expr {[dict exists $obstructed $layer] ? [continue] : $layer} }]
result [expr {![llength $open_layers]}] "lef obstructions" \
  [expr {[llength $open_layers] ? "not blocked over the die: [join $open_layers {, }]" : "the whole die on [join [lsort [dict keys $obstructed]] {, }]"}]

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
