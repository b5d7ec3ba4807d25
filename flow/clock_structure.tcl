# CLOCK STRUCTURE
# Writes the clock network of a saved stage as two tables, for the power record and for the design
# of the tree's upper levels:
#   $OUT/clock_cells.tsv  each cell of the network: kind, master, place, level, fanout, and its
#                         output net's wire length (routed, else the half perimeter of its pins)
#   $OUT/clock_sinks.tsv  each sink: flop, clock gate or SRAM clock pin, place, driving cell
# and prints a summary by kind. The kinds are those of the power record:
#   upper   cells of the free tree whose net drives only other cells of the tree
#   leaf    cells of the free tree whose net reaches sinks (flops, gates, SRAM clock pins)
#   gate    clock gates
#   gated   cells below a clock gate
# Run with DB_IN and OUT set.
read_db $::env(DB_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(OUT)
file mkdir $out

proc um {value} { expr {double($value) / $::dbu} }

# Wire length of a net: the routed length, or the half perimeter of its pins before routing.
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} { return [um [$wire getLength]] }
  set box ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$box eq ""} { set box [list $x $y $x $y] }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set b [$bpin getBBox]
      set x [$b xMin]; set y [$b yMin]
      if {$box eq ""} { set box [list $x $y $x $y] }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  if {$box eq ""} { return 0.0 }
  lassign $box x0 y0 x1 y1
  return [um [expr {$x1 - $x0 + $y1 - $y0}]]
}

proc dget {d key default} { expr {[dict exists $d $key] ? [dict get $d $key] : $default} }
proc is_gate {master} { expr {[$master findMTerm GCLK] ne "NULL"} }
proc is_repeater {master} {
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# WALK
# From the clock port forward, level by level, through repeaters and clock gates. A clock gate is
# entered by its CLK pin, and a flop or an SRAM by its clock pin.
set port [$block findBTerm clk]
set frontier [list [list [$port getNet] 0 free]]
set cells {}
set sinks {}
set seen {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net level domain
    set driver [expr {$level == 0 ? "port" : ""}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      lassign [$inst getLocation] x y
      if {[$master isBlock]} {
        lappend sinks [list [$inst getName]/$pin sram [um $x] [um $y] $driver $domain [expr {$level + 1}]]
      } elseif {[$master isSequential] && ![is_gate $master]} {
        lappend sinks [list [$inst getName]/$pin flop [um $x] [um $y] $driver $domain [expr {$level + 1}]]
      } elseif {[is_gate $master] && $pin eq "CLK"} {
        lappend sinks [list [$inst getName]/$pin gate [um $x] [um $y] $driver $domain [expr {$level + 1}]]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set out_net [[$inst findITerm GCLK] getNet]
        dict set cells [$inst getName] [list gate [$master getName] [um $x] [um $y] [expr {$level + 1}] $out_net $domain]
        if {$out_net ne "NULL"} { lappend next [list $out_net [expr {$level + 1}] gated] }
      } elseif {[is_repeater $master]} {
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set out_net ""
        foreach o [$inst getITerms] { if {[$o isOutputSignal]} { set out_net [$o getNet] } }
        dict set cells [$inst getName] [list repeater [$master getName] [um $x] [um $y] [expr {$level + 1}] $out_net $domain]
        if {$out_net ne "" && $out_net ne "NULL"} { lappend next [list $out_net [expr {$level + 1}] $domain] }
      } else {
        puts "clock structure: [$inst getName]/$pin of [$master getName] is neither sink nor repeater"
      }
    }
  }
  set frontier $next
}

# KINDS
# A repeater is a leaf driver when its net reaches a sink, else an upper cell of its domain.
set drives_sink {}
foreach sink $sinks { dict set drives_sink [lindex $sink 4] 1 }
set cells_file [open $out/clock_cells.tsv w]
puts $cells_file "cell\tkind\tmaster\tx_um\ty_um\tlevel\tfanout\tnet\tnet_um"
set summary {}
dict for {name cell} $cells {
  lassign $cell type master x y level net domain
  if {$type eq "gate"} {
    set kind gate
  } elseif {$domain eq "gated"} {
    set kind gated
  } elseif {[dict exists $drives_sink $name]} {
    set kind leaf
  } else {
    set kind upper
  }
  set fanout 0
  set length 0.0
  set net_name ""
  if {$net ne "NULL" && $net ne ""} {
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr fanout } }
    set length [net_length $net]
    set net_name [$net getName]
  }
  puts $cells_file [format "%s\t%s\t%s\t%.2f\t%.2f\t%d\t%d\t%s\t%.1f" $name $kind $master $x $y $level $fanout $net_name $length]
  dict incr summary "$kind cells"
  dict set summary "$kind um" [expr {[dget $summary "$kind um" 0.0] + $length}]
  dict set summary "$kind max_level" [expr {max([dget $summary "$kind max_level" 0], $level)}]
}
close $cells_file

set sinks_file [open $out/clock_sinks.tsv w]
puts $sinks_file "pin\tkind\tx_um\ty_um\tdriver\tdomain\tlevel"
foreach sink $sinks {
  puts $sinks_file [join [lmap field $sink { expr {[string is double -strict $field] ? [format %.2f $field] : $field} }] "\t"]
  dict incr summary "[lindex $sink 1] sinks"
  dict incr summary "[lindex $sink 5] sinks"
}
close $sinks_file

# The port's net counts as an upper net.
set port_length [net_length [$port getNet]]
puts [format "clock structure: port net %.1f um" $port_length]
foreach kind {upper leaf gate gated} {
  puts [format "clock structure: %-5s %5d cells, %9.1f um of wire, deepest level %d" $kind \
    [dget $summary "$kind cells" 0] [dget $summary "$kind um" 0.0] [dget $summary "$kind max_level" 0]]
}
foreach kind {flop gate sram free gated} {
  puts [format "clock structure: %-5s sinks %d" $kind [dget $summary "$kind sinks" 0]]
}
