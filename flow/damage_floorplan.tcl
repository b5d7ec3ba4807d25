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

write_def $::env(DEF_OUT)
