# DESIGN
set results $::env(ECO_RESULTS)
define_corners slow fast
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach {corner suffix} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$suffix.lib
  foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner $corner $lib }
}
read_db $::env(BASE_DB)
read_sdc $::env(BASE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flow_dir [file join [file dirname [info script]] .. flow]

# Each corner is extracted with its own rules of the kit's calibre set, as sign-off extracts it.
proc extract_corners {stem} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rc} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $stem.$corner.spef
    read_spef -corner $corner $stem.$corner.spef
  }
}

# TIMING BEFORE
extract_corners $results/base
puts "eco: timing before"
source $flow_dir/stage_report.tcl

# Every cell of the base layout, as it stands: the change must leave each one where it is.
proc cell_places {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc clock_sinks {} {
  set sinks {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set sinks [$net getName] [lsort [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]]
  }
  return $sinks
}
set base_places [cell_places]
set base_clock_sinks [clock_sinks]

# INCREMENTAL ROUTE
# Fill, taps and every cell stay. Only the wires of the changed nets are routed again.
source $flow_dir/global_route_pre.tcl
global_route -start_incremental

# NAMES
# Register names carry the suffix that synthesis gives a flop, and database names escape brackets.
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }

set registers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  regsub {\$.*$} [$inst getName] "" stem
  dict lappend registers $stem $inst
}

proc register {name} {
  set key [db_name $name]
  if {![dict exists $::registers $key]} { error "no register $name in the database" }
  set found [dict get $::registers $key]
  if {[llength $found] != 1} { error "register $name has [llength $found] flops" }
  return [lindex $found 0]
}

proc output_net {name} { return [[[register $name] findITerm Q] getNet] }

proc is_inverter {inst} {
  return [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  if {[is_inverter $inst]} { return 1 }
  return [regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc driven_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

proc is_bank_register {inst} { return [expr {[string first "g_bank\\\[" [$inst getName]] == 0}] }

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {inst x y} {
  lassign [location $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr xs $x
    incr ys $y
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Registers that the outputs of a gate reach through logic.
proc registers_reached {start} {
  set seen [dict create [$start getName] 1]
  set reached {}
  set pending [list $start]
  while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [loads [$iterm getNet]] {
        set sink [$load getInst]
        if {[is_register $sink]} {
          lappend reached $sink
        } elseif {![dict exists $seen [$sink getName]]} {
          dict set seen [$sink getName] 1
          lappend pending $sink
        }
      }
    }
  }
  return [lsort -unique $reached]
}

# EDITS
# Every pin that changes net marks both nets, whose wires are routed again.
set touched {}
set used {}

proc attach {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} { error "net $name exists already" }
  return [odb::dbNet_create $::block $name]
}

# SPARES
# The kit's cells are named after their role in the patch. A gate takes the kit cell of its name,
# or else the nearest free spare of its function (any size) within reach of its group. A spare
# leaves its tie net, and the tie stays.
set spare_reach [expr {250 * $dbu}]
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(kit|m[0-9]+)_} [$inst getName]] && ![string match *_tie_* [$inst getName]]} { lappend spares $inst }
}

proc to_micron {value} { return [format %.1f [expr {double($value) / $::dbu}]] }

proc function_of {master_name} {
  regsub {^sky130_fd_sc_hd__} $master_name "" kind
  regsub {_[0-9]+$} $kind "" function
  return [expr {$function in {buf clkbuf} ? "buf" : $function}]
}

proc size_of {master_name} {
  regexp {_([0-9]+)$} $master_name -> size
  return $size
}

proc is_tie_net {net} { return [regexp {^spare_.*_low_[0-9]+$} [$net getName]] }

proc is_free {inst} {
  if {[dict exists $::used [$inst getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
    if {[$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]]} { return 0 }
  }
  return 1
}

# The nearest free spare of a function to x y, at least of the given size where one stands within
# 20 um more than the nearest of any size, or with strict set, the nearest of that size at least
proc nearest_spare {function x y {size 0} {strict 0}} {
  set nearest NULL
  set sized NULL
  foreach inst $::spares {
    set master [[$inst getMaster] getName]
    if {[function_of $master] ne $function || ![is_free $inst]} continue
    lassign [location $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
    if {[size_of $master] >= $size && ($sized eq "NULL" || $distance < $sized_distance)} {
      set sized $inst
      set sized_distance $distance
    }
  }
  if {$strict} {
    if {$sized eq "NULL" || $sized_distance > $::spare_reach} { return NULL }
    return $sized
  }
  if {$nearest eq "NULL" || $nearest_distance > $::spare_reach} { return NULL }
  if {$sized ne "NULL" && $sized_distance <= $nearest_distance + 20 * $::dbu} { return $sized }
  return $nearest
}

# A spare buffer of at least the given size for a net: a kit buffer that took its input from the
# same net in release 1.0, else the nearest free one of that size, else the nearest of any size where
# it stands more than 20 um closer, since a far buffer's wire breaks the slew limit again. Above buf_4
# the size is kept where a spare of it stands in reach, because those buffers drive the long nets,
# where a buf_4 on 769 um of wire to the banks broke the limit.
set kit_buffers {}
set table [open [file join $flow_dir spare_kit.txt]]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line anchor kind dx dy role input
  if {$input ne ""} { dict lappend kit_buffers $input spare_kit_$role }
}
close $table

set buffer_reach 100.0   ;# um from the driver
set register_reach 60.0  ;# um from the place that repair chose, for a buffer on a register's output
set kit_reach 60.0
proc spare_buffer {net size x y} {
  set key [string map {\\ ""} [$net getName]]
  if {[dict exists $::kit_buffers $key]} {
    # A kit buffer of the net serves only a place near it.
    foreach name [dict get $::kit_buffers $key] {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [is_free $inst] && [size_of [[$inst getMaster] getName]] >= $size &&
          [distance $inst $x $y] < $::kit_reach * $::dbu} {
        return $inst
      }
    }
  }
  set spare [nearest_spare buf $x $y $size [expr {$size > 4}]]
  if {$spare eq "NULL"} { set spare [nearest_spare buf $x $y $size] }
  return $spare
}

set ties {}
proc release {inst role} {
  dict set ::used [$inst getName] $role
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || ![is_tie_net [$iterm getNet]]} continue
    set tie_net [$iterm getNet]
    dict set ::ties [$inst getName] [[$iterm getMTerm] getName] $tie_net
    dict set ::touched [$tie_net getName] 1
    $tie_net setDoNotTouch 0
    $iterm disconnect
    $tie_net setDoNotTouch 1
  }
  $inst setDoNotTouch 1
}

# A spare given back: off its nets, with its inputs on their ties again
proc give_back {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      dict set ::touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  dict for {pin tie_net} [dict get $::ties [$inst getName]] {
    $tie_net setDoNotTouch 0
    [$inst findITerm $pin] connect $tie_net
    $tie_net setDoNotTouch 1
  }
  $inst setDoNotTouch 1
  dict unset ::used [$inst getName]
}

proc take_spare {kind name group} {
  set function [function_of $kind]
  set inst [$::block findInst spare_kit_$name]
  if {$inst eq "NULL" || ![is_free $inst] || [function_of [[$inst getMaster] getName]] ne $function} {
    lassign [dict get $::groups $group] x y
    set inst [nearest_spare $function $x $y [size_of $kind]]
  }
  if {$inst eq "NULL"} { error "no free $function spare within reach of the $group group for $name" }
  release $inst $name
  return $inst
}

# gate KIND NAME GROUP {PIN NET ...} wires a spare as NAME and returns its output net, eco_NAME_out.
# A net given as tie_low puts the pin back on the spare's own tie, since taking a spare frees all of
# its inputs.
set groups {}
proc gate {kind name group inputs} {
  set inst [take_spare $kind $name $group]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    if {$net eq "tie_low"} {
      set net [dict get $::ties [$inst getName] $pin]
      $net setDoNotTouch 0
      [$inst findITerm $pin] connect $net
      $net setDoNotTouch 1
      continue
    }
    attach [$inst findITerm $pin] $net
  }
  set output [new_net eco_${name}_out]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { attach $iterm $output }
  }
  $inst setDoNotTouch 1
  return $output
}

# CONFIGURATION REGISTERS
set enable [register u_registers.enable]
set control_gate [$block findInst u_registers.u_control_gate.u_gate]
if {$control_gate eq "NULL"} { error "no clock gate u_registers.u_control_gate.u_gate" }
set control_clock [[$control_gate findITerm GCLK] getNet]
if {[[$enable findITerm CLK] getNet] ne $control_clock} { error "[$enable getName] is not on the control clock gate" }

set mask {}
set threshold {}
set anchors [list $enable]
foreach layer {0 1 2 3 4 5 6 7} {
  lappend mask [output_net u_registers.dead_mask\[$layer\]]
  lappend anchors [register u_registers.dead_mask\[$layer\]]
}
foreach bit {0 1 2 3} {
  lappend threshold [output_net u_registers.threshold\[$bit\]]
  lappend anchors [register u_registers.threshold\[$bit\]]
}
dict set groups registers [centre $anchors]
dict set groups control [centre [list $enable [register u_event_control.started] [register u_event_control.drained_held]]]
set response_anchors [list [register u_registers.response_read_data\[1\]] [register u_apb.request_write]]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} { lappend response_anchors [register u_apb.request_address\[$bit\]] }
dict set groups response [centre $response_anchors]

# NEW FLOP
# The kit's spare flop stands on the control register's gated clock already, and keeps its name.
set dead_cap NULL
foreach inst [$block getInsts] {
  if {[string match spare_flop_* [$inst getName]] && [[$inst findITerm CLK] getNet] eq $control_clock && [is_free $inst]} {
    set dead_cap $inst
    break
  }
}
if {$dead_cap eq "NULL"} { error "no free spare flop on [$control_clock getName]" }
release $dead_cap dead_cap
$dead_cap setDoNotTouch 0
set dead_cap_net [new_net u_registers.dead_cap]
attach [$dead_cap findITerm Q] $dead_cap_net
foreach pin {RESET_B SCE} {
  attach [$dead_cap findITerm $pin] [[$enable findITerm $pin] getNet]
}
puts "eco: [$dead_cap getName] serves as u_registers.dead_cap"

# drained = ~enable & (~started | drained_held)
set running [gate and2b_1 running control [list A_N [output_net u_event_control.drained_held] B [output_net u_event_control.started]]]
set drained [gate nor2_1 drained control [list A [output_net u_registers.enable] B $running]]
set dead_cap_next [gate mux2_1 dead_cap_next control [list A0 $dead_cap_net A1 [output_net u_apb.request_write_data\[1\]] S $drained]]
attach [$dead_cap findITerm D] $dead_cap_next

# SCAN
# The flop joins the enable flop's chain right after it. Chains run through buffers and pairs of
# inverters.
proc scan_inputs {net {inverted 0}} {
  set found {}
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD" && !$inverted} {
      lappend found $load
    } elseif {[is_repeater $inst]} {
      lappend found {*}[scan_inputs [driven_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
    }
  }
  return $found
}

# The load of a flop's output that leads to the next flop's scan input
proc scan_branch {net} {
  foreach load [loads $net] {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} { return $load }
    if {[is_repeater $inst] && [llength [scan_inputs [driven_net $inst] [is_inverter $inst]]]} { return $load }
  }
  return NULL
}

# Whether a load serves the scan path alone: a scan input, or repeaters that lead only to one
proc scan_only {load} {
  if {[[$load getMTerm] getName] eq "SCD"} { return 1 }
  set inst [$load getInst]
  if {![is_repeater $inst]} { return 0 }
  foreach next [loads [driven_net $inst]] {
    if {![scan_only $next]} { return 0 }
  }
  return 1
}

proc chain_flops {chain} {
  set bterm [$::block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { error "no port scan_in\[$chain\]" }
  set net [$bterm getNet]
  set flops {}
  while {1} {
    set next [scan_inputs $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} { error "scan chain $chain forks after [llength $flops] flops" }
    set inst [[lindex $next 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  return $flops
}

set enable_chain ""
foreach chain {0 1 2 3 4 5 6} {
  if {[lsearch -exact [chain_flops $chain] $enable] >= 0} { set enable_chain $chain }
}
if {$enable_chain eq ""} { error "[$enable getName] is in none of chains 0 to 6" }
# The branch moves to the new flop where it serves the chain alone. Where its repeaters also drive
# the enable's logic, the next flop's scan input takes the new flop's output directly.
set branch [scan_branch [[$enable findITerm Q] getNet]]
if {$branch eq "NULL"} { error "[$enable getName] ends its chain" }
if {![scan_only $branch]} {
  set branch [lindex [scan_inputs [[$enable findITerm Q] getNet]] 0]
  puts "eco: the chain's repeaters after [$enable getName] drive its logic too, so [[$branch getInst] getName] takes the new flop directly"
}
attach $branch $dead_cap_net
attach [$dead_cap findITerm SCD] [[$enable findITerm Q] getNet]
puts "eco: [$dead_cap getName] follows [$enable getName] in scan chain $enable_chain"

# DEAD-LAYER COUNT
# count_correction = dead_cap && dead_layers != 0 ? dead_layers - 1 : 0, with dead_layers the
# popcount of dead_mask. Each bit of dead_layers - 1 is found from the two nibble counts a and b
# directly, so that the correction is a few gates deep: bit 0 is set for an even count, bit 1 is
# a1 ^ b1 ^ (a0 | b0) inverted, and bit 2 is set for a count of five or more.
foreach pair {0 1 2 3} {
  set low [lindex $mask [expr {2 * $pair}]]
  set high [lindex $mask [expr {2 * $pair + 1}]]
  set one($pair) [gate xor2_2 mask_pair${pair}_one registers [list A $low B $high]]
  set both_n($pair) [gate nand2_2 mask_pair${pair}_both_n registers [list A $low B $high]]
}
foreach nibble {0 1} {
  set a [expr {2 * $nibble}]
  set b [expr {2 * $nibble + 1}]
  set nibble_count($nibble,0) [gate xor2_2 mask_nibble${nibble}_bit0 registers [list A $one($a) B $one($b)]]
  set both_once [gate xor2_2 mask_nibble${nibble}_both_once registers [list A $both_n($a) B $both_n($b)]]
  set nibble_count_n($nibble,1) [gate a21oi_2 mask_nibble${nibble}_bit1_n registers [list A1 $one($a) A2 $one($b) B1 $both_once]]
  set nibble_count($nibble,2) [gate nor2_2 mask_nibble${nibble}_bit2 registers [list A $both_n($a) B $both_n($b)]]
  set first [expr {4 * $nibble}]
  set none_low [gate nor2_2 mask_nibble${nibble}_none_low registers [list A [lindex $mask $first] B [lindex $mask [expr {$first + 1}]]]]
  set none_high [gate nor2_2 mask_nibble${nibble}_none_high registers [list A [lindex $mask [expr {$first + 2}]] B [lindex $mask [expr {$first + 3}]]]]
  set nibble_any($nibble) [gate nand2_2 mask_nibble${nibble}_any registers [list A $none_low B $none_high]]

  # at_least(nibble,k): k or more of the nibble's layers are dead
  set at_least($nibble,1) $nibble_any($nibble)
  set at_least($nibble,2) [gate o211ai_2 mask_nibble${nibble}_two registers [list A1 $none_low A2 $none_high B1 $both_n($a) C1 $both_n($b)]]
  set at_least($nibble,3) [gate o22ai_2 mask_nibble${nibble}_three registers [list A1 $both_n($a) A2 $none_high B1 $both_n($b) B2 $none_low]]
  set at_least($nibble,4) $nibble_count($nibble,2)
}
set less(0) [gate xnor2_2 dead_layers_less_bit0 registers [list A $nibble_count(0,0) B $nibble_count(1,0)]]
set odd_any [gate or2_2 dead_layers_odd_any registers [list A $nibble_count(0,0) B $nibble_count(1,0)]]
set twos [gate xor2_2 dead_layers_twos registers [list A $nibble_count_n(0,1) B $nibble_count_n(1,1)]]
set less(1) [gate xnor2_2 dead_layers_less_bit1 registers [list A $twos B $odd_any]]
set twos_both [gate nor2_2 dead_layers_twos_both registers [list A $nibble_count_n(0,1) B $nibble_count_n(1,1)]]
set four_any [gate a22o_2 dead_layers_four_any registers [list A1 $nibble_count(0,2) A2 $nibble_any(1) B1 $nibble_count(1,2) B2 $nibble_any(0)]]
set less(2) [gate a21o_2 dead_layers_less_bit2 registers [list A1 $twos_both A2 $odd_any B1 $four_any]]
set capped [gate o21a_2 capped registers [list A1 $nibble_any(0) A2 $nibble_any(1) B1 $dead_cap_net]]
foreach bit {0 1 2} {
  set correction($bit) [gate and2_2 correction_bit$bit registers [list A $less($bit) B $capped]]
}

# COUNT THRESHOLD
# count_threshold = saturate4(threshold + count_correction). Bit 3 is set by threshold[3] or by the
# carry out of the low three bits. The carries take the correction's enable into their generate
# and propagate terms, one gate earlier than the sum, and alternate in polarity down the chain.
set t0 [lindex $threshold 0]
set t1 [lindex $threshold 1]
set t2 [lindex $threshold 2]
set t3 [lindex $threshold 3]
set generate_n0 [gate nand3_2 threshold_generate0_n registers [list A $t0 B $less(0) C $capped]]
set generate_n1 [gate nand3_2 threshold_generate1_n registers [list A $t1 B $less(1) C $capped]]
set propagate_n1 [gate a21oi_2 threshold_propagate1_n registers [list A1 $less(1) A2 $capped B1 $t1]]
set carry_in2 [gate o21ai_2 threshold_carry2 registers [list A1 $propagate_n1 A2 $generate_n0 B1 $generate_n1]]
set generate2 [gate and3_2 threshold_generate2 registers [list A $t2 B $less(2) C $capped]]
set propagate2 [gate a21o_2 threshold_propagate2 registers [list A1 $less(2) A2 $capped B1 $t2]]
set carry_in3_n [gate a21oi_2 threshold_carry3_n registers [list A1 $propagate2 A2 $carry_in2 B1 $generate2]]
set t3_n [gate inv_2 threshold_bit3_n registers [list A $t3]]
set sum_n(0) [gate xnor2_2 threshold_sum_bit0_n registers [list A $t0 B $correction(0)]]
set half1 [gate xor2_2 threshold_half1 registers [list A $t1 B $correction(1)]]
set sum_n(1) [gate xor2_2 threshold_sum_bit1_n registers [list A $half1 B $generate_n0]]
set half2 [gate xor2_2 threshold_half2 registers [list A $t2 B $correction(2)]]
set sum_n(2) [gate xnor2_2 threshold_sum_bit2_n registers [list A $half2 B $carry_in2]]

# OVERFLOW
# Bits 0 to 2 are forced to 1 once threshold + count_correction reaches 15, which gives the same
# value as saturation from 16 on. That holds when threshold[3] and dead_cap are set and at least
# 8 - threshold[2:0] layers are dead, so threshold[2:0] selects a bit of the dead-layer
# thermometer, and the sum's carries stay off the path into the banks' compare of bit 0.
# fewer(k): fewer than k layers are dead
set fewer(1) [gate nor2_2 dead_layers_none registers [list A $at_least(0,1) B $at_least(1,1)]]
set fewer(2) [gate a211oi_2 dead_layers_fewer2 registers [list A1 $at_least(0,1) A2 $at_least(1,1) B1 $at_least(0,2) C1 $at_least(1,2)]]
set fewer3_pairs [gate a22oi_2 dead_layers_fewer3_pairs registers [list A1 $at_least(0,1) A2 $at_least(1,2) B1 $at_least(0,2) B2 $at_least(1,1)]]
set fewer3_single [gate nor2_2 dead_layers_fewer3_single registers [list A $at_least(0,3) B $at_least(1,3)]]
set fewer(3) [gate and2_2 dead_layers_fewer3 registers [list A $fewer3_pairs B $fewer3_single]]
set fewer4_pairs [gate a22oi_2 dead_layers_fewer4_pairs registers [list A1 $at_least(0,1) A2 $at_least(1,3) B1 $at_least(0,2) B2 $at_least(1,2)]]
set fewer4_pair [gate nand2_2 dead_layers_fewer4_pair registers [list A $at_least(0,3) B $at_least(1,1)]]
set fewer4_single [gate nor2_2 dead_layers_fewer4_single registers [list A $at_least(0,4) B $at_least(1,4)]]
set fewer(4) [gate and3_2 dead_layers_fewer4 registers [list A $fewer4_pairs B $fewer4_pair C $fewer4_single]]
set fewer5_low [gate a22oi_2 dead_layers_fewer5_low registers [list A1 $at_least(0,1) A2 $at_least(1,4) B1 $at_least(0,2) B2 $at_least(1,3)]]
set fewer5_high [gate a22oi_2 dead_layers_fewer5_high registers [list A1 $at_least(0,3) A2 $at_least(1,2) B1 $at_least(0,4) B2 $at_least(1,1)]]
set fewer(5) [gate and2_2 dead_layers_fewer5 registers [list A $fewer5_low B $fewer5_high]]
set fewer6_pairs [gate a22oi_2 dead_layers_fewer6_pairs registers [list A1 $at_least(0,2) A2 $at_least(1,4) B1 $at_least(0,3) B2 $at_least(1,3)]]
set fewer6_pair [gate nand2_2 dead_layers_fewer6_pair registers [list A $at_least(0,4) B $at_least(1,2)]]
set fewer(6) [gate and2_2 dead_layers_fewer6 registers [list A $fewer6_pairs B $fewer6_pair]]
set fewer(7) [gate a22oi_2 dead_layers_fewer7 registers [list A1 $at_least(0,3) A2 $at_least(1,4) B1 $at_least(0,4) B2 $at_least(1,3)]]
set fewer(8) [gate nand2_2 dead_layers_fewer8 registers [list A $at_least(0,4) B $at_least(1,4)]]

# The selection is a product of (unselected | fewer) terms. The select is decoded from
# configuration registers, which hold still.
set overflow_enable [gate and2_1 overflow_enable registers [list A $t3 B $dead_cap_net]]
set select_bits [list $t0 $t1 $t2]
foreach bit {0 1 2} {
  lappend select_bits [gate inv_1 overflow_select_bit${bit}_n registers [list A [lindex $select_bits $bit]]]
}
foreach value {0 1 2 3 4 5 6 7} {
  set pins [list A $overflow_enable]
  foreach bit {0 1 2} pin {B C D} {
    lappend pins $pin [lindex $select_bits [expr {($value >> $bit) & 1 ? $bit : $bit + 3}]]
  }
  set unselected($value) [gate nand4_1 overflow_unselected$value registers $pins]
}
foreach pair {0 1 2 3} {
  set low [expr {2 * $pair}]
  set high [expr {$low + 1}]
  set kept($pair) [gate o22a_2 overflow_kept$pair registers [list A1 $unselected($low) A2 $fewer([expr {8 - $low}]) \
    B1 $unselected($high) B2 $fewer([expr {8 - $high}])]]
}
set overflow_n [gate and4_2 overflow_n registers [list A $kept(0) B $kept(1) C $kept(2) D $kept(3)]]

# Each bit is made in the polarity that the re-driven pin expects.
proc count_threshold {bit inverted} {
  set key $bit,$inverted
  if {[info exists ::count_threshold_net($key)]} { return $::count_threshold_net($key) }
  set name count_threshold_bit$bit[expr {$inverted ? "_n" : ""}]
  if {$bit == 3} {
    set net [gate [expr {$inverted ? "and2_2" : "nand2_2"}] $name registers [list A $::t3_n B $::carry_in3_n]]
  } else {
    set net [gate [expr {$inverted ? "and2_2" : "nand2_2"}] $name registers [list A $::overflow_n B $::sum_n($bit)]]
  }
  # about 1 mm to the banks, from a buf_8 at this end
  set net [gate buf_8 ${name}_driver registers [list A $net]]
  set ::count_threshold_net($key) $net
  return $net
}

# BANK SINKS OF THE THRESHOLD
# Each threshold flop fans out through repeaters to the read-back multiplexer, its scan successor
# and the four banks. Every subtree whose sinks reach only bank registers is driven from the count
# threshold, in the polarity that the inverters above it give.
proc sink_class {iterm} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    set pin [[$iterm getMTerm] getName]
    return [expr {[is_bank_register $inst] && $pin ni {SCD SCE} ? "bank" : "other"}]
  }
  if {[is_repeater $inst]} {
    set classes {}
    foreach load [loads [driven_net $inst]] { lappend classes [sink_class $load] }
    set classes [lsort -unique $classes]
    if {[llength $classes] == 0} { return other }
    return [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  }
  set bank 0
  set other 0
  foreach register [registers_reached $inst] {
    if {[is_bank_register $register]} { incr bank } else { incr other }
  }
  if {$bank && $other} { error "[$inst getName] reaches bank and other registers from the threshold" }
  return [expr {$bank ? "bank" : "other"}]
}

set redriven {}
proc redrive {net bit inverted} {
  foreach load [loads $net] {
    if {[dict exists $::used [[$load getInst] getName]]} continue
    set class [sink_class $load]
    if {$class eq "bank"} {
      attach $load [count_threshold $bit $inverted]
      lappend ::redriven "[[$load getInst] getName]/[[$load getMTerm] getName][expr {$inverted ? " (inverted)" : ""}]"
    } elseif {$class eq "mixed"} {
      set inst [$load getInst]
      redrive [driven_net $inst] $bit [expr {[is_inverter $inst] ? !$inverted : $inverted}]
    }
  }
}

foreach bit {0 1 2 3} {
  set before [llength $redriven]
  redrive [lindex $threshold $bit] $bit 0
  if {[llength $redriven] == $before} { error "no bank sink found for threshold\[$bit\]" }
}
foreach pin $redriven { puts "eco: count threshold drives $pin" }

# CTRL READ
# The response takes dead_cap at bit 1 for a CTRL read that is not an index read's completion:
# request_address == 1, request_write low and not (index_pending && index_wait == 2).
set address {}
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13} { lappend address [output_net u_apb.request_address\[$bit\]] }
set index_done [gate and3b_1 index_done response [list A_N [output_net u_registers.index_wait\[0\]] \
  B [output_net u_registers.index_wait\[1\]] C [output_net u_registers.index_pending]]]
set address_low [gate nor4_1 ctrl_address_low response [list A [lindex $address 1] B [lindex $address 2] C [lindex $address 3] D [lindex $address 4]]]
set address_middle [gate nor4_1 ctrl_address_middle response [list A [lindex $address 5] B [lindex $address 6] C [lindex $address 7] D [lindex $address 8]]]
set address_high [gate nor4_1 ctrl_address_high response [list A [lindex $address 9] B [lindex $address 10] C [lindex $address 11] D [lindex $address 12]]]
set ctrl_rest [gate nor3_1 ctrl_read_rest response [list A [lindex $address 13] B [output_net u_apb.request_write] C $index_done]]
set ctrl_upper [gate and4_1 ctrl_read_upper response [list A $address_low B $address_middle C $address_high D $ctrl_rest]]
set ctrl_bit1 [gate and3_1 ctrl_read_bit1 response [list A $ctrl_upper B [lindex $address 0] C $dead_cap_net]]
set response [register u_registers.response_read_data\[1\]]
set response_next [gate or2_1 response_bit1 response [list A [[$response findITerm D] getNet] B $ctrl_bit1]]
attach [$response findITerm D] $response_next

# ROAD COUNTS
# The count field of a road queue entry lies above its local pattern, flags and slots. Each bank
# takes the correction off new_count ahead of the entries' count D pins. The correction comes from
# the register block on three nets of about 1 mm, each from a buf_8.
set count_low [expr {7 + 8 + 3 * 8}]
set bank_correction {}
foreach bit {0 1 2} {
  lappend bank_correction [gate buf_8 correction_bank_bit${bit}_driver registers [list A $correction($bit)]]
}
foreach bank {0 1 2 3} {
  set count_pins {}
  set count_flops {}
  set pattern [format {^g_bank\\\[%d\\\]\.u_bank\.g_road\\\[[01]\\\]\.u_road_queue\.g_entry\\\[[0-9]+\\\]\.stored\\\[([0-9]+)\\\]$} $bank]
  dict for {stem insts} $registers {
    if {![regexp $pattern $stem -> index]} continue
    set bit [expr {$index - $count_low}]
    if {$bit < 0 || $bit > 3} continue
    set flop [lindex $insts 0]
    dict lappend count_pins $bit [$flop findITerm D]
    lappend count_flops $flop
  }
  if {[llength $count_flops] != 32} { error "bank $bank has [llength $count_flops] road count flops, not 32" }
  dict set groups bank$bank [centre $count_flops]

  # new_count is the net that drives most of the bit's D pins.
  foreach bit {0 1 2 3} {
    set nets {}
    foreach pin [dict get $count_pins $bit] { dict incr nets [[$pin getNet] getName] }
    set name [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 [dict get $nets]]] 0]
    set count($bit) [$block findNet $name]
  }

  # count - correction. The correction is static, so its terms are formed at the bank and the late
  # count bits only select among them: t1 and t2 are the bits that count(1) and count(2) are added
  # to, low and high the borrow into bit 3 for count(2) set and clear. The fourth case of low is 0,
  # which its mux takes from the spare's own tie.
  set group bank$bank
  set prefix bank${bank}_count
  lassign $bank_correction c0 c1 c2
  set c0 [gate buf_4 ${prefix}_c0_local $group [list A $c0]]
  set c1 [gate buf_4 ${prefix}_c1_local $group [list A $c1]]
  set c2 [gate buf_4 ${prefix}_c2_local $group [list A $c2]]
  set c1_xor_c0 [gate xor2_2 ${prefix}_c1_xor_c0 $group [list A $c1 B $c0]]
  set c1_or_c0 [gate or2_2 ${prefix}_c1_or_c0 $group [list A $c1 B $c0]]
  set c1_and_c0 [gate and2_2 ${prefix}_c1_and_c0 $group [list A $c1 B $c0]]
  set index 0
  foreach term [list $c1_or_c0 $c1 $c1_and_c0] {
    set t2_case($index) [gate xor2_2 ${prefix}_t2_case$index $group [list A $c2 B $term]]
    set low_case($index) [gate and2_2 ${prefix}_low_case$index $group [list A $c2 B $term]]
    set high_case($index) [gate or2_2 ${prefix}_high_case$index $group [list A $c2 B $term]]
    incr index
  }
  set t1 [gate mux2_2 ${prefix}_t1 $group [list A0 $c1_xor_c0 A1 $c1 S $count(0)]]
  set t2 [gate mux4_2 ${prefix}_t2 $group [list A0 $t2_case(0) A1 $t2_case(1) A2 $t2_case(2) A3 $c2 S0 $count(0) S1 $count(1)]]
  set low [gate mux4_2 ${prefix}_low $group [list A0 $low_case(0) A1 $low_case(1) A2 $low_case(2) A3 tie_low \
    S0 $count(0) S1 $count(1)]]
  set high [gate mux4_2 ${prefix}_high $group [list A0 $high_case(0) A1 $high_case(1) A2 $high_case(2) A3 $c2 S0 $count(0) S1 $count(1)]]
  set borrow3 [gate mux2_2 ${prefix}_borrow3 $group [list A0 $high A1 $low S $count(2)]]
  set difference(0) [gate xor2_4 ${prefix}_bit0 $group [list A $count(0) B $c0]]
  set difference(1) [gate xor2_4 ${prefix}_bit1 $group [list A $count(1) B $t1]]
  set difference(2) [gate xor2_4 ${prefix}_bit2 $group [list A $count(2) B $t2]]
  set difference(3) [gate xor2_4 ${prefix}_bit3 $group [list A $count(3) B $borrow3]]
  foreach bit {0 1 2 3} {
    foreach pin [dict get $count_pins $bit] { attach $pin $difference($bit) }
  }
}

# REPAIR
# Repair runs with every cell and every net outside the patch held, so it can only add buffers on
# the patch's nets. Each buffer that it adds is then replaced by the nearest free spare buffer of
# at least its size, and removed, so the layout keeps its cells.
proc patch_nets {} {
  set nets {}
  foreach name [dict keys $::used] {
    set inst [$::block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      if {[is_tie_net $net]} continue
      if {$inst eq $::dead_cap && [[$iterm getMTerm] getName] ni {D Q}} continue
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# Pins of a cell on its nets, {pin net ...}, and the cell taken off them
proc unplug {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      dict set ::touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  return $pins
}

# Repair buffers the patch's nets for slew and load, with every cell and every other net held and with buffers as
# its only cells. Each buffer that it adds is then replaced by a spare buffer and removed, so the
# layout keeps its cells.
proc repair_with_spares {} {
  set held_insts {}
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_insts $inst
    }
  }
  set free_nets [patch_nets]
  set held_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  set before [dict create]
  foreach inst [$::block getInsts] { dict set before [$inst getName] 1 }
  set not_buffers [get_lib_cells {*/sky130_fd_sc_hd__inv_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__dly* */sky130_fd_sc_hd__clkdly* */sky130_fd_sc_hd__bufinv* */sky130_fd_sc_hd__bufbuf* */sky130_fd_sc_hd__buf_12 */sky130_fd_sc_hd__buf_16 */sky130_fd_sc_hd__clkbuf_16}]
  set_dont_use $not_buffers

  # Slew and load keep a tenth of their limits in hand for sign-off's own extraction.
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use $not_buffers
  foreach inst $held_insts { $inst setDoNotTouch 0 }
  foreach net $held_nets { $net setDoNotTouch 0 }

  set mapped 0
  foreach inst [$::block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[function_of $master] ne "buf"} { error "repair added [$inst getName], a $master" }
    lassign [location $inst] x y
    set net [[$inst findITerm A] getNet]
    set spare [spare_buffer $net [size_of $master] $x $y]

    # A spare far from the place that repair chose is taken by the net's driver instead, if one stands
    # closer there, so that the driver sees a short wire and the buffer drives the long one. A place
    # farther from the driver keeps its own spare, since a buffer moved back to the driver would drive
    # the whole wire (0.83 ns of slew over 860 um from the register block to the banks).
    if {$spare ne "NULL" && [distance $spare $x $y] > 40 * $::dbu && [$net getFirstOutput] ne "NULL"} {
      lassign [location [[$net getFirstOutput] getInst]] driver_x driver_y
      set by_driver [spare_buffer $net [size_of $master] $driver_x $driver_y]
      set reach [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$by_driver ne "NULL" && [distance $by_driver $driver_x $driver_y] < [distance $spare $x $y] &&
          $reach < $::buffer_reach * $::dbu} {
        set spare $by_driver
      }
    }
    if {$spare eq "NULL"} { error "no free spare buffer within reach of [$inst getName] at [to_micron $x] [to_micron $y] um" }

    # A register's output is buffered only by a spare near the place that repair chose. A farther one
    # lengthens the register's own wire, and on one base three such buffers took a register's output
    # from 0.52 to 0.71 ns of slew, each round adding another. The buffer is dropped and its loads go
    # back on the register's net, and a violation that stays stops the ECO below.
    set driver [$net getFirstOutput]
    if {[distance $spare $x $y] > $::register_reach * $::dbu && $driver ne "NULL" && [is_register [$driver getInst]]} {
      set output [[$inst findITerm X] getNet]
      set moved {}
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} { lappend moved $load }
      }
      foreach load $moved {
        set held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        attach $load $net
        [$load getInst] setDoNotTouch $held
      }
      dict set ::touched [$net getName] 1
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      puts [format "eco: repair buffer on %s left out, the nearest spare %s stands %.0f um from %.0f %.0f um" \
        [$net getName] [$spare getName] [expr {[distance $spare $x $y] / double($::dbu)}] [to_micron $x] [to_micron $y]]
      continue
    }
    set pins [unplug $inst]
    lassign [location $spare] spare_x spare_y
    puts [format "eco: repair_%d on %s, %s at %.0f %.0f um for %.0f %.0f um" [expr {$::repair_count + 1}] \
      [join [lmap {pin net} $pins { expr {"$pin [$net getName]"} }] {, }] [$spare getName] \
      [to_micron $spare_x] [to_micron $spare_y] [to_micron $x] [to_micron $y]]
    odb::dbInst_destroy $inst
    release $spare repair_[incr ::repair_count]
    $spare setDoNotTouch 0
    foreach {pin net} $pins { attach [$spare findITerm $pin] $net }
    $spare setDoNotTouch 1
    incr mapped
  }
  puts "eco: repair took $mapped spare buffers"
}
set repair_count 0

# ROUTING
# The wires of every net that lost or gained a pin are routed anew, on met1 to met4. Antenna
# violations are cured by bridges alone, so the router adds no diode.
proc route_patch {} {
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  puts "eco: $rerouted nets to route"
  global_route -end_incremental
  detailed_route -output_drc $::results/eco_route_drc.rpt -bridge_antennas \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set rounds 0
  while {[set antennas [check_antennas]] > 0 && $rounds < 3} {
    puts "eco: $antennas antenna violations after routing"
    repair_antennas -jumper_only
    detailed_route -output_drc $::results/eco_route_drc.rpt -bridge_antennas \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    incr rounds
  }
  set report [open $::results/eco_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "eco: route violations $violations, antenna violations $antennas after $rounds antenna repairs"
}

# PATH GROUPS
# The configuration paths run from the threshold, dead-mask and dead_cap registers to the banks,
# and the update loop from a bank's cells to its own.
proc bank_cells {} { return [get_cells -quiet {g_bank*}] }
proc worst_path_slack {from to corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -scene $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { error "no timed path found" }
  return [expr {[[lindex $paths 0] slack] * 1e9}]   ;# seconds to ns
}
proc report_path_groups {} {
  set configuration [get_cells [list u_registers.threshold* u_registers.dead_mask* [$::dead_cap getName]]]
  set banks [get_cells -quiet -hierarchical g_bank*]
  set ::configuration_slack [worst_path_slack $configuration $banks slow]
  set ::update_slack [worst_path_slack $banks $banks slow]
  puts [format "eco: configuration paths to the banks, setup slack at ss %.3f ns" $::configuration_slack]
  puts [format "eco: update loop, setup slack at ss %.3f ns" $::update_slack]
}

proc report_misses {} {
  report_checks -path_delay max -scene slow -fields {slew cap fanout} -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# BYPASS
# The count threshold re-drives the roots of the base's repeater trees to the banks, and some of
# their branches are chains of small inverters. Where the worst configuration path runs through
# three or more of them, the last repeater whose input has the polarity of a count threshold net
# takes its input from that net through a string of spare buffers. A bypass that leaves the
# configuration paths worse, or breaks a slew or load limit, is taken back.
proc path_pins {from to} {
  set path_end [lindex [find_timing_paths -from $from -to $to -path_delay max -scene slow -sort_by_slack] 0]
  return [lreverse [lmap pin [[$path_end path] pins] { get_full_name $pin }]]
}

proc bypass_worst {} {
  set configuration [get_cells [list u_registers.threshold* u_registers.dead_mask* [$::dead_cap getName]]]
  set chain {}
  set driver_role ""
  foreach pin [path_pins $configuration [get_cells -quiet -hierarchical g_bank*]] {
    set inst [$::block findInst [file dirname [string map {[ \\[ ] \\]} $pin]]]
    if {$inst eq "NULL" || [file tail $pin] ni {A X Y}} continue
    set role [expr {[dict exists $::used [$inst getName]] ? [dict get $::used [$inst getName]] : ""}]
    if {[regexp {^count_threshold_bit[0-3](_n)?_driver$} $role]} {
      set driver_role $role
      set chain {}
    } elseif {$driver_role ne "" && $role eq "" && [is_repeater $inst]} {
      if {[lindex $chain end] ne $inst} { lappend chain $inst }
    } elseif {$driver_role ne "" && [llength $chain]} {
      break
    }
  }
  if {[llength $chain] < 3} { return {} }
  regexp {^count_threshold_bit([0-3])(_n)?_driver$} $driver_role -> bit inverted
  set polarity [expr {$inverted ne ""}]
  set target ""
  foreach inst [lrange $chain 0 end] {
    if {$inst ne [lindex $chain 0] && [info exists ::count_threshold_net($bit,$polarity)]} {
      set target $inst
      set feed $::count_threshold_net($bit,$polarity)
    }
    if {[is_inverter $inst]} { set polarity [expr {!$polarity}] }
  }
  if {$target eq "" || $target eq [lindex $chain 1]} { return {} }

  # one spare buffer every 450 um or less on the way, and the last beside the target
  lassign [location $target] x y
  lassign [location [[$feed getFirstOutput] getInst]] source_x source_y
  set segments [expr {max(2, int(ceil((abs($x - $source_x) + abs($y - $source_y)) / (450.0 * $::dbu))))}]
  set buffers {}
  for {set step 1} {$step <= $segments} {incr step} {
    set fraction [expr {$step == $segments ? 1.0 : double($step) / $segments}]
    set spare [spare_buffer $feed 4 [expr {round($source_x + ($x - $source_x) * $fraction)}] \
      [expr {round($source_y + ($y - $source_y) * $fraction)}]]
    if {$spare eq "NULL" || $spare in $buffers} {
      foreach buffer $buffers { dict unset ::used [$buffer getName] }
      return {}
    }
    lappend buffers $spare
    dict set ::used [$spare getName] pending
  }
  set old_net [[$target findITerm A] getNet]
  set name bypass_[$target getName]
  set previous $feed
  set step 0
  foreach spare $buffers {
    dict unset ::used [$spare getName]
    release $spare ${name}_[incr step]
    set output [new_net eco_${name}_$step]
    $spare setDoNotTouch 0
    attach [$spare findITerm A] $previous
    attach [$spare findITerm X] $output
    $spare setDoNotTouch 1
    set previous $output
  }
  attach [$target findITerm A] $previous
  puts "eco: [join [lmap spare $buffers { $spare getName }] {, }] drive [$target getName] from the count threshold"
  return [list $target $old_net $buffers]
}

proc take_back {bypass} {
  lassign $bypass target old_net buffers
  set nets [lmap spare $buffers { [$spare findITerm X] getNet }]
  attach [$target findITerm A] $old_net
  foreach spare $buffers { give_back $spare }
  foreach net $nets { odb::dbNet_destroy $net }
  puts "eco: bypass of [$target getName] taken back"
}

# ROUNDS
# Slew and load are mended first on placement estimates, then on extracted wires, each round
# routed again. The bypasses follow while the configuration paths keep less than the margin.
set setup_margin 0.3   ;# ns
proc limit_violations {} { return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] }
proc round_end {name} {
  report_path_groups
  if {[limit_violations]} { report_check_types -max_slew -max_capacitance -violators }
  puts [format "eco: %s ends at setup %.3f, hold %.3f, %d slew and load violations" $name \
    [worst_slack -max -scene slow] [worst_slack -min -scene fast] [limit_violations]]
}
estimate_parasitics -placement
repair_with_spares
route_patch
extract_corners $results/eco
round_end "repair 1"
for {set round 2} {[limit_violations] && $round <= 3} {incr round} {
  global_route -start_incremental
  repair_with_spares
  route_patch
  extract_corners $results/eco
  round_end "repair $round"
}
for {set bypass 1} {$configuration_slack < $setup_margin && $bypass <= 8} {incr bypass} {
  set before $configuration_slack
  global_route -start_incremental
  set edit [bypass_worst]
  if {![llength $edit]} {
    global_route -end_incremental
    break
  }
  route_patch
  extract_corners $results/eco
  round_end "bypass $bypass"
  for {set round 1} {[limit_violations] && $round <= 2} {incr round} {
    global_route -start_incremental
    repair_with_spares
    route_patch
    extract_corners $results/eco
    round_end "bypass $bypass, repair $round"
  }
  if {$configuration_slack <= $before || [limit_violations]} {
    global_route -start_incremental
    take_back $edit
    route_patch
    extract_corners $results/eco
    round_end "bypass $bypass taken back"
    break
  }
}
for {set round 1} {[limit_violations] && $round <= 4} {incr round} {
  global_route -start_incremental
  repair_with_spares
  route_patch
  extract_corners $results/eco
  round_end "final repair $round"
}

# TIMING AFTER
puts "eco: timing after"
source $flow_dir/stage_report.tcl
report_path_groups

# RESULTS
set by_kind {}
dict for {name role} $used {
  set master [[[$block findInst $name] getMaster] getName]
  puts "eco: spare $name ([regsub {^sky130_fd_sc_hd__} $master ""]) as $role"
  dict incr by_kind [regsub {^sky130_fd_sc_hd__} $master ""]
}
puts "eco: [dict size $used] spares used, [join [lmap {kind number} [lsort -stride 2 -index 0 $by_kind] { expr {"$number $kind"} }] {, }]"
foreach chain {0 1 2 3 4 5 6 7} { puts "scan: chain $chain holds [llength [chain_flops $chain]] flops" }

# CHECKS
# The change is metal only: every cell of the base stands as it was, of the same kind and place,
# and every clock net keeps its sinks. Slew, load, hold and setup misses stop the stage.
set after [cell_places]
set added [llength [lmap name [dict keys $after] { expr {[dict exists $base_places $name] ? [continue] : $name} }]]
set removed 0
set resized 0
set moved 0
dict for {name place} $base_places {
  if {![dict exists $after $name]} { incr removed; continue }
  set now [dict get $after $name]
  if {[lindex $now 0] ne [lindex $place 0]} { incr resized }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} { incr moved }
}
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved"
set clock_changes [llength [lmap {net sinks} [clock_sinks] { expr {[dict exists $base_clock_sinks $net] && [dict get $base_clock_sinks $net] eq $sinks ? [continue] : $net} }]]
incr clock_changes [expr {[dict size $base_clock_sinks] - [dict size [clock_sinks]]}]
puts "eco: clock nets changed $clock_changes of [dict size $base_clock_sinks]"
if {[dict size $base_clock_sinks] == 0} { error "no clock net found in the base layout" }
set misses {}
if {$added || $removed || $resized || $moved} { lappend misses "cells changed" }
if {$clock_changes} { lappend misses "clock nets changed" }
if {[limit_violations]} { lappend misses "[limit_violations] slew and load violations" }
if {[worst_slack -min -scene fast] < 0 || [worst_slack -min -scene slow] < 0} { lappend misses "hold missed" }
if {[worst_slack -max -scene slow] < 0} { lappend misses "setup missed" }
# The margin is the base layout's acceptance target, not a miss of this stage.
if {$configuration_slack < $setup_margin} {
  puts [format "eco: configuration paths keep %.3f ns, under the base's %.1f ns margin" $configuration_slack $setup_margin]
}
if {[llength $misses]} {
  report_misses
  write_db $results/eco_stopped.odb
  error "the ECO stops: [join $misses {, }]; the database is in $results/eco_stopped.odb"
}

write_db $results/6_1_fill.odb
write_sdc $results/6_1_fill.sdc
file copy -force $results/6_1_fill.sdc $results/5_route.sdc
write_def $results/6_1_fill.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} $results/6_1_fill.v
