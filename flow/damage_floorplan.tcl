read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# LANE 0 INDEX MACRO UNMIRRORED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {lane\D{0,3}0} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# HIT PIN ON THE EAST EDGE
set die [$block getDieArea]
set east [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name hit0_valid -layer met3 -location [list $east 900.0] -force_to_die_boundary

# CHAIN 3 CUT AFTER ITS TENTH FLOP
set net [[$block findBTerm {scan_in[3]}] getNet]
for {set count 0} {$count < 10} {incr count} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
  }
  set net [[$flop findITerm Q] getNet]
}
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

# SCAN INPUT OF CHAIN 7 REMOVED
odb::dbBTerm_destroy [$block findBTerm {scan_in[7]}]

# SPARE FLOPS
# Two spare flops of the four-bank block's ECO kit are wired wrongly. The derivative plans none, so
# one is added there.
if {[$block findInst spare_flop_1] ne "NULL"} {
  # SPARE FLOP 1 SPLICED INTO CHAIN 5 AFTER ITS TENTH FLOP
  # Its D, SCE and RESET_B stay on their tie net.
  set net [[$block findBTerm {scan_in[5]}] getNet]
  for {set count 0} {$count < 10} {incr count} {
    set flop NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set flop [$iterm getInst] }
    }
    if {$flop eq "NULL"} { error "chain 5 holds no scan input on [$net getName]" }
    set net [[$flop findITerm Q] getNet]
  }
  set spare [$block findInst spare_flop_1]
  set spliced [odb::dbNet_create $block spare_flop_1_chain]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      $iterm connect $spliced
    }
  }
  [$spare findITerm SCD] disconnect
  [$spare findITerm SCD] connect $net
  [$spare findITerm Q] connect $spliced

  # SPARE FLOP 0 RESET FROM THE CONTROL REGISTER
  foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.enable\$} [$inst getName]]} { set enable $inst }
  }
  set spare [$block findInst spare_flop_0]
  [$spare findITerm RESET_B] disconnect
  [$spare findITerm RESET_B] connect [[$enable findITerm RESET_B] getNet]
} else {
  odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_1] spare_flop_0
}

write_def $::env(DEF_OUT)
