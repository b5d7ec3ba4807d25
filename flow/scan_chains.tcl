set block [ord::get_db_block]
set core_chains {0 1 2 3 4 5 6}
set apb_chain 7
set band_height 27.2

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc input_pins {iterms} {
  set inputs {}
  foreach iterm $iterms {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  return $inputs
}

# The instance that drives a net, looked through buffers and inverters; empty for a port.
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set inputs [input_pins [$inst getITerms]]
    if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
      set net [[lindex $inputs 0] getNet]
      continue
    }
    return $inst
  }
  return ""
}

# FLOPS BY CLOCK
set domain {}
foreach clock {clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[dict exists $domain [$inst getName]]} { error "[$inst getName] is clocked by both clocks" }
    dict set domain [$inst getName] $clock
  }
}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]] && ![dict exists $domain [$inst getName]]} {
    error "scan flop [$inst getName] has no clock"
  }
}

# SYNCHRONIZERS
# A first stage takes its data from a flop of the other clock, or holds a constant behind a reset
# straight from a port. It is kept just ahead of its second stage, so that its output reaches only
# that flop and no chain ends on it.
proc is_tie {inst} { return [expr {$inst ne "" && [string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]}] }

set first_stage {}
set second_stage {}
set later {}
dict for {name clock} $domain {
  set inst [$block findInst $name]
  set source [source_of [[$inst findITerm D] getNet]]
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} { set reset [$inst findITerm SET_B] }
  if {$source ne "" && [dict exists $domain [$source getName]] && [dict get $domain [$source getName]] ne $clock} {
    dict set first_stage $name 1
  } elseif {[is_tie $source] && $reset ne "NULL" && [$reset getNet] ne "NULL" && [source_of [$reset getNet]] eq ""} {
    dict set first_stage $name 1
  } else {
    continue
  }
  set loads [input_pins [[output_net $inst] getITerms]]
  set load [lindex $loads 0]
  if {[llength $loads] == 1 && [[$load getMTerm] getName] eq "D" && [dict exists $domain [[$load getInst] getName]]} {
    dict set second_stage $name [$load getInst]
    dict set later [[$load getInst] getName] 1
  }
}
puts "scan: [dict size $second_stage] synchronizers kept in step, [expr {[dict size $first_stage] - [dict size $second_stage]}] other flops that take data from the other clock"

# Units to order: a flop, or a first stage with its second stage.
proc units_of {clock} {
  upvar domain domain second_stage second_stage later later
  set block [ord::get_db_block]
  set units {}
  dict for {name flop_clock} $domain {
    if {$flop_clock ne $clock || [dict exists $later $name]} continue
    set inst [$block findInst $name]
    set members [list $inst]
    if {[dict exists $second_stage $name]} { lappend members [dict get $second_stage $name] }
    lappend units [list {*}[location_of $inst] $members]
  }
  return $units
}

# North in the west half, south in the east half, in bands of rows.
proc chain_order {units band} {
  if {![llength $units]} { return {} }
  set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex $unit 0] < $middle} { lappend west $unit } else { lappend east $unit }
  }
  set ordered {}
  foreach {half rising} [list $west 1 $east 0] {
    set bands {}
    foreach unit $half { dict lappend bands [expr {int([lindex $unit 1] / $band)}] $unit }
    set keys [lsort -integer [dict keys $bands]]
    if {!$rising} { set keys [lreverse $keys] }
    set eastward 1
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if {!$eastward} { set row [lreverse $row] }
      lappend ordered {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

proc flop_count {units} {
  set count 0
  foreach unit $units { incr count [llength [lindex $unit 2]] }
  return $count
}

# CHAINS
# Chains 0 to 6 take the clk flops in seven slices from the west, and chain 7 the pclk flops. Each
# runs north in the west half of its slice and back south in the east half. The slices differ by
# one flop at most, and the chain that holds the control register is one of the short ones,
# because the ECO revision adds a flop to it.
set band [to_dbu $band_height]
set core_units [lsort -integer -index 0 [units_of clk]]
set total [flop_count $core_units]
set short_length [expr {$total / [llength $core_chains]}]
set long_chains [expr {$total % [llength $core_chains]}]

# $units sorted from the west, and the target length of each chain: a list of slices
proc slice_units {units lengths} {
  set slices {}
  foreach target $lengths {
    set slice {}
    set count 0
    while {$count < $target && [llength $units]} {
      # A synchronizer pair that would overrun the target waits for the next slice, and the next
      # single flop to the east takes its place.
      set index 0
      while {$index < [llength $units] && $count + [llength [lindex $units $index 2]] > $target} { incr index }
      if {$index == [llength $units]} break
      lappend slice [lindex $units $index]
      incr count [llength [lindex $units $index 2]]
      set units [lreplace $units $index $index]
    }
    lappend slices $slice
  }
  if {[llength $units]} { error "[flop_count $units] clk flops left over after the slices" }
  return $slices
}

proc chain_of {slices inst} {
  set index 0
  foreach slice $slices {
    foreach unit $slice {
      if {[lsearch -exact [lindex $unit 2] $inst] >= 0} { return $index }
    }
    incr index
  }
  error "[$inst getName] is in no slice"
}

set control_register ""
foreach unit $core_units {
  foreach inst [lindex $unit 2] {
    if {[regexp {^u_registers\.enable\$} [$inst getName]]} { set control_register $inst }
  }
}
if {$control_register eq ""} { error "no control register u_registers.enable among the clk flops" }

# A first cut with the long chains in the west finds the control register's chain, which then
# stays short. Moving a flop or two between slices does not move that register to another chain.
set lengths {}
foreach chain $core_chains { lappend lengths [expr {$short_length + ($chain < $long_chains)}] }
set control_chain [chain_of [slice_units $core_units $lengths] $control_register]
set lengths {}
set long_left $long_chains
foreach chain $core_chains {
  set long [expr {$chain != $control_chain && $long_left > 0}]
  if {$long} { incr long_left -1 }
  lappend lengths [expr {$short_length + $long}]
}
set slices [slice_units $core_units $lengths]
if {[chain_of $slices $control_register] != $control_chain} {
  error "the control register moved from chain $control_chain"
}
set chains {}
foreach chain $core_chains slice $slices { dict set chains $chain [chain_order $slice $band] }
puts "scan: control register [$control_register getName] in chain $control_chain, of $short_length flops"
dict set chains $apb_chain [chain_order [units_of pclk] $band]

# A chain that would end on a first stage ends on the unit before it instead.
dict for {chain units} $chains {
  set last [lindex $units end 2 end]
  if {[dict exists $first_stage [$last getName]] && [llength $units] > 1} {
    dict set chains $chain [list {*}[lrange $units 0 end-2] [lindex $units end] [lindex $units end-1]]
  }
}

# Port nets: the net behind a port's buffer, where the flow put one.
proc port_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set out [$inst getFirstOutput]
      if {[$out getNet] ne "NULL"} { return [$out getNet] }
    }
  }
  return $net
}

# The output port is driven through its buffer, if any, from the chain's last flop. The tie that
# held it low goes.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set sink $bterm
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match sky130_fd_sc_hd__buf_* [[[$driver getInst] getMaster] getName]]} {
    set sink [[$driver getInst] findITerm A]
    set port_net [$sink getNet]
    set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
      error "$name is driven by [$tie getName], not by a tie"
    }
  }
  $sink disconnect
  $sink connect $net
  if {$driver ne "NULL" && [llength [$port_net getITerms]] + [llength [$port_net getBTerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $port_net
  }
}

set scan_enable [port_input_net scan_en]
dict for {chain units} $chains {
  set previous [port_input_net "scan_in\[$chain\]"]
  set length 0
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
      incr length
    }
  }
  if {!$length} { error "scan chain $chain is empty" }
  drive_port "scan_out\[$chain\]" $previous
  puts "scan: chain $chain holds $length flops"
}
