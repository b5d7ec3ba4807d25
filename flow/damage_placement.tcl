read_db $::env(DB_IN)
set block [ord::get_db_block]

# A macro moved onto another, and a cell's supply pins cut
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation 0 0
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "POWER"} { $term disconnect }
  }
  break
}

write_db $::env(DB_OUT)
