# Places that the ECO kit is laid out from: the control register's clock gate, the threshold and
# dead-mask registers, each bank's road-queue count flops and bit 1 of the read response. Each
# place is the mean centre of its cells, in database units.
proc register_stem {inst} {
  regsub {\$.*$} [$inst getName] "" stem
  return [string map {\\ ""} $stem]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The control register's clock gate is the cell that drives the enable flop's clock.
proc control_clock_gate {enable} {
  set driver [[[$enable findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *dlclkp* [[[$driver getInst] getMaster] getName]]} {
    error "the clock of [$enable getName] does not come from a clock gate"
  }
  return [$driver getInst]
}

proc spare_anchors {} {
  set block [ord::get_db_block]
  set members {}
  set count_low [expr {7 + 8 + 3 * 8}]  ;# count field of a road queue entry
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set stem [register_stem $inst]
    if {[regexp {^u_registers\.(threshold\[[0-3]\]|dead_mask\[[0-7]\])$} $stem]} {
      dict lappend members registers $inst
    } elseif {$stem eq "u_registers.response_read_data\[1\]"} {
      dict lappend members response $inst
    } elseif {$stem eq "u_registers.enable"} {
      set enable $inst
    } elseif {[regexp {^g_bank\[([0-3])\]\.u_bank\.g_road\[[01]\]\.u_road_queue\.g_entry\[[0-9]+\]\.stored\[([0-9]+)\]$} $stem -> bank index]} {
      if {$index >= $count_low && $index < $count_low + 4} { dict lappend members bank$bank $inst }
    }
  }

  if {![info exists enable]} { error "no register u_registers.enable" }
  dict set members control [list [control_clock_gate $enable]]

  set expected {control 1 registers 12 response 1 bank0 32 bank1 32 bank2 32 bank3 32}
  set anchors {}
  dict for {anchor count} $expected {
    set insts [expr {[dict exists $members $anchor] ? [dict get $members $anchor] : {}}]
    if {[llength $insts] != $count} { error "anchor $anchor has [llength $insts] cells, not $count" }
    set xs 0
    set ys 0
    foreach inst $insts {
      lassign [cell_centre $inst] x y
      incr xs $x
      incr ys $y
    }
    dict set anchors $anchor [list [expr {$xs / $count}] [expr {$ys / $count}]]
  }
  return $anchors
}
