set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
}

# SCAN SWAP
# Each flop is rebuilt as its scan twin under its own name, since the twin has more pins than the
# database can swap. Scan input and enable stay open until the chains are stitched by placement.
set swapped 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_(\d+)$} [$master getName] -> family size]} continue
  if {![dict exists $twins $family]} {
    if {[$master isSequential] && $family ne "sky130_fd_sc_hd__sdlclkp"} { lappend other_flops [$inst getName] }
    continue
  }
  set scan_master [$db findMaster [dict get $twins $family]_$size]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

if {[llength $other_flops]} {
  error "flops without a scan twin: [lrange $other_flops 0 9]"
}
puts "scan: $swapped flops swapped for scan flops"
