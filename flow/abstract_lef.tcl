# Database units as microns, with no more digits than the units need.
proc microns {value dbu} {
  set digits [string length [expr {$dbu - 1}]]
  regsub {\.?0+$} [format "%.${digits}f" [expr {$value / double($dbu)}]] "" text
  return $text
}

proc rect_text {box dbu} {
  join [lmap value $box { microns $value $dbu }] " "
}

# SUPPLY STRAPS
# Each supply port with its use and the boxes of its net's special wires on one layer, vias left out.
proc supply_straps {block layer} {
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set boxes [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $boxes]]]
    dict set straps [$bterm getName] [list [$bterm getSigType] $boxes]
  }
  return $straps
}

# OTHER METAL
# Every shape on the layer that no strap covers, as rectangles: the vias of special and routed
# wires, routed wires, other special wires, port pins, cell shapes, obstructions and fill.
proc via_boxes {via x y layer} {
  set origin [$via getBBox]
  set dx [expr {$x - [$origin xMin]}]
  set dy [expr {$y - [$origin yMin]}]
  lmap box [$via getBoxes] {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
    list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
  }
}

proc shapes_off_straps {block layer straps} {
  set boxes {}
  set supply_nets [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getNet] : [continue]} }]

  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend boxes {*}[via_boxes $via [$box xMin] [$box yMin] $layer]
        } elseif {[[$box getTechLayer] getName] eq $layer && $net ni $supply_nets} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lappend boxes {*}[via_boxes [$shape getTechVia] [$shape xMin] [$shape yMin] $layer]
      } elseif {[[$shape getTechLayer] getName] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set master_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_boxes $master]} {
      set geometry [concat {*}[lmap mterm [$master getMTerms] {
        concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }] }] [$master getObstructions]]
      dict set master_boxes $master [lmap box $geometry {
        expr {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer ?
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]} }]
    }
    foreach box [dict get $master_boxes $master] {
      set rect [odb::Rect]
      $rect init {*}$box
      [$inst getTransform] apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach fill [$block getFills] {
    if {[[$fill getTechLayer] getName] eq $layer} {
      set rect [$fill getRect]
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }

  # Each shape loses the straps that overlap it. Most, such as the pads of the strap vias, lie
  # inside one strap and are dropped at once. What is left can overlap, which an obstruction may.
  set outside {}
  foreach box [lsort -unique $boxes] {
    lassign $box xmin ymin xmax ymax
    if {$xmin >= $xmax || $ymin >= $ymax} continue
    set overlapping {}
    set inside 0
    foreach strap $straps {
      lassign $strap left bottom right top
      if {$xmin >= $left && $ymin >= $bottom && $xmax <= $right && $ymax <= $top} {
        set inside 1
        break
      }
      if {$left < $xmax && $xmin < $right && $bottom < $ymax && $ymin < $top} { lappend overlapping $strap }
    }
    if {$inside} continue
    set rest [odb::newSetFromRect {*}$box]
    foreach strap $overlapping {
      set rest [odb::subtractSet $rest [odb::newSetFromRect {*}$strap]]
    }
    foreach rect [odb::getRectangles $rest] {
      lappend outside [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $outside
}

# ABSTRACT
# The layout tool's abstract is kept for its header and signal pins. Its supply pins and
# obstructions are written again: each supply pin with every strap of its net on the supply layer,
# every layer that the tool blocked and every routing layer under the supply layer over the whole
# die, and the supply layer only over what is not a strap.
proc write_supply_abstract {block tool_lef lef layer} {
  set name [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set straps [supply_straps $block $layer]
  dict for {pin supply} $straps {
    if {![llength [lindex $supply 1]]} { error "supply port $pin has no special wire on $layer" }
  }
  set all_straps [concat {*}[lmap {pin supply} $straps { lindex $supply 1 }]]
  set uncovered [shapes_off_straps $block $layer $all_straps]

  set channel [open $tool_lef r]
  set lines [split [read $channel] "\n"]
  close $channel

  set kept {}
  set blocked {}
  set state keep
  set closed 0
  foreach line $lines {
    regexp {^\s*(\S*)\s*(\S*)} $line -> key value
    switch $state {
      keep {
        if {$key eq "PIN" && [dict exists $straps $value]} {
          set state [list pin $value]
        } elseif {$key eq "OBS"} {
          set state obstructions
        } elseif {$key eq "END" && $value eq $name} {
          lappend kept {*}[supply_text $straps $layer $dbu]
          lappend kept {*}[obstruction_text $block $tech $blocked $layer $uncovered]
          lappend kept $line
          set closed 1
        } else {
          lappend kept $line
        }
      }
      obstructions {
        if {$key eq "LAYER"} {
          lappend blocked $value
        } elseif {$key eq "END"} {
          set state keep
        }
      }
      default {
        if {$key eq "END" && $value eq [lindex $state 1]} { set state keep }
      }
    }
  }
  if {!$closed} { error "$tool_lef: no end of macro $name" }

  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  dict for {pin supply} $straps {
    puts "$pin: [llength [lindex $supply 1]] shapes on $layer"
  }
  puts "$layer obstructions: [llength $uncovered]"
}

proc supply_text {straps layer dbu} {
  set text {}
  dict for {pin supply} $straps {
    lassign $supply use boxes
    lappend text "  PIN $pin" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $layer ;"
    foreach box $boxes { lappend text "        RECT  [rect_text $box $dbu] ;" }
    lappend text "    END" "  END $pin"
  }
  return $text
}

proc obstruction_text {block tech blocked layer uncovered} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_text [rect_text [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $dbu]
  set level [[$tech findLayer $layer] getRoutingLevel]
  set text [list "  OBS"]
  foreach tech_layer [$tech getLayers] {
    set layer_name [$tech_layer getName]
    if {$layer_name eq $layer} {
      if {[llength $uncovered]} {
        lappend text "    LAYER $layer ;"
        foreach box $uncovered { lappend text "     RECT  [rect_text $box $dbu] ;" }
      }
    } elseif {$layer_name in $blocked ||
        ([$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] < $level)} {
      lappend text "    LAYER $layer_name ;" "     RECT  $die_text ;"
    }
  }
  lappend text "  END"
  return $text
}
