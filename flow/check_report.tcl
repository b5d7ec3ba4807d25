# RESULTS
set passed 0
set failed 0

proc result {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# A check that found nothing to judge fails as well.
proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} { lappend shown "and [expr {[llength $names] - 5}] more" }
  return [join $shown ", "]
}
