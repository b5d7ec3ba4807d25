read_db $::env(DB_IN)
set block [ord::get_db_block]
set met5 [[[ord::get_db] getTech] findLayer met5]

# MET5 OBSTRUCTION BETWEEN THE TWO LOWEST STRAPS
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $met5} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
lassign [lsort -integer -index 1 $straps] lower upper
set xmin [expr {[lindex $lower 0] + 100 * [$block getDbUnitsPerMicron]}]
set xmax [expr {$xmin + 20 * [$block getDbUnitsPerMicron]}]
odb::dbObstruction_create $block $met5 $xmin [lindex $lower 3] $xmax [lindex $upper 1]
puts "met5 obstruction from ($xmin [lindex $lower 3]) to ($xmax [lindex $upper 1])"

write_db $::env(DB_OUT)
