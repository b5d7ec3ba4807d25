source [file join [file dirname [info script]] check_report.tcl]

# CROSSINGS
# Each reset port with its own clock domain, the domain that it must reach only through the listed
# pins, and those pins as patterns of instance and pin name.
set crossings {
  rst_n {
    home clk
    domain pclk
    allowed {
      {u_apb.u_core_reset_view.* *}
      {u_apb.core_running* D}
      {u_apb.u_acknowledge_sync.stage* D}
    }
  }
  presetn {
    home pclk
    domain clk
    allowed {
      {u_registers.u_request_sync.stage* D}
    }
  }
}

# The walk crosses combinational cells and the arcs from a flop's asynchronous set or clear to its
# outputs, and stops at every pin that a clock checks.
set passing_roles {combinational {tristate enable} {tristate disable} {Reg Set/Clr} {Latch D to Q}}
set check_roles {setup recovery}
set clocked_roles {{Reg Clk to Q} {Latch En to Q}}
set known_roles [concat $passing_roles $check_roles $clocked_roles hold removal width period skew nochange]

# DESIGN
set netlist $::env(NETLIST)
set loaded [catch {
  if {![file readable $netlist]} { error "$netlist not found" }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  set macro_libs [glob -nocomplain $::env(VIEWS)/*.lib]
  if {![llength $macro_libs]} { error "no SRAM views in $::env(VIEWS)" }
  foreach lib $macro_libs { read_liberty $lib }
  read_verilog $netlist
  link_design eland_prf
  create_clock -name clk -period 10 [get_ports clk]
  create_clock -name pclk -period 40 [get_ports pclk]
} message]
result [expr {!$loaded}] "design" [expr {$loaded ? $message : "[file tail $netlist], [llength [get_cells *]] cells"}]
if {$loaded} finish

# CELL ARCS
# Every cell must have a library view, and every arc a role that the walk knows. Cells without pins
# (taps in a placed netlist) need none.
set unlinked {}
set unknown_roles {}
foreach inst [get_cells *] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    set iterator [$inst pin_iterator]
    if {[$iterator has_next]} { lappend unlinked [get_full_name $inst] }
    $iterator finish
    continue
  }
  set name [$cell name]
  if {[info exists passes($name)]} continue
  set passes($name) {}
  set checks($name) {}
  set clocked($name) {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    set from [[$arc_set from] name]
    set to [[$arc_set to] name]
    if {$role in $passing_roles} {
      dict lappend passes($name) $from $to
    } elseif {$role in $check_roles} {
      dict set checks($name) $to $from
    } elseif {$role in $clocked_roles} {
      dict set clocked($name) $from 1
    } elseif {$role ni $known_roles} {
      lappend unknown_roles "$name $from -> $to ($role)"
    }
  }
}
result [expr {![llength $unlinked]}] "library views" \
  [expr {[llength $unlinked] ? "[llength $unlinked] cells without one: [some $unlinked]" : "found for every cell"}]
result [expr {![llength $unknown_roles]}] "arc roles" \
  [expr {[llength $unknown_roles] ? "not known: [some [lsort -unique $unknown_roles]]" : "all known"}]
if {[llength $unlinked] || [llength $unknown_roles]} finish

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  return [lsort -unique $names]
}

proc allowed {instance_name pin_name rules} {
  foreach rule $rules {
    lassign $rule instance_pattern pin_pattern
    if {[string match $instance_pattern $instance_name] && [string match $pin_pattern $pin_name]} { return 1 }
  }
  return 0
}

# WALK
# Breadth first from the port. Each pin keeps the last set or clear pin passed on the way, which
# names the flop that carried the reset.
foreach {port rule} $crossings {
  set home [dict get $rule home]
  set domain [dict get $rule domain]
  set rules [dict get $rule allowed]
  set label "$port into $domain"
  array unset seen
  set queue {}
  set head 0
  set start [sta::get_port_pin [get_ports $port]]
  set iterator [$start connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_leaf] && [$pin is_load] && ![info exists seen($pin)]} {
      set seen($pin) $port
      lappend queue $pin
    }
  }
  $iterator finish

  set listed {}
  set own_domain 0
  set unclocked {}
  while {$head < [llength $queue]} {
    set pin [lindex $queue $head]
    incr head
    set inst [$pin instance]
    set cell [[$inst liberty_cell] name]
    set pin_name [$pin port_name]
    set via $seen($pin)

    # Endpoints: a checked pin takes the domain of the clock pin that checks it, a clock pin its own.
    set clock_pin {}
    if {[dict exists $checks($cell) $pin_name]} {
      set clock_pin [$inst find_pin [dict get $checks($cell) $pin_name]]
    } elseif {[dict exists $clocked($cell) $pin_name]} {
      set clock_pin $pin
    }
    if {$clock_pin ne ""} {
      set clocks [clock_names $clock_pin]
      set endpoint "[get_full_name $inst]/$pin_name"
      if {$domain in $clocks} {
        set verdict [expr {[allowed [get_full_name $inst] $pin_name $rules] ? "allowed" : "forbidden"}]
        lappend listed [list $verdict $endpoint $via]
      } elseif {$home in $clocks} {
        incr own_domain
      } else {
        lappend unclocked $endpoint
      }
    }

    # On through the cell to the loads of each output that the pin reaches.
    if {![dict exists $passes($cell) $pin_name]} continue
    if {[dict exists $checks($cell) $pin_name]} { set via "[get_full_name $inst]/$pin_name" }
    foreach to_name [lsort -unique [dict get $passes($cell) $pin_name]] {
      set driver [$inst find_pin $to_name]
      if {$driver eq "NULL"} continue
      set iterator [$driver connected_pin_iterator]
      while {[$iterator has_next]} {
        set load [$iterator next]
        if {[$load is_leaf] && [$load is_load] && ![info exists seen($load)]} {
          set seen($load) $via
          lappend queue $load
        }
      }
      $iterator finish
    }
  }

  # REPORT
  set forbidden 0
  foreach item [lsort -index 1 $listed] {
    lassign $item verdict endpoint via
    if {$verdict eq "forbidden"} { incr forbidden }
    puts "$label: $verdict $endpoint (from $via)"
  }
  foreach endpoint [lsort $unclocked] { puts "$label: unclocked $endpoint" }
  puts "$label: $own_domain endpoints in $home not listed, of [llength $queue] pins reached"
  set count [llength $listed]
  if {!$count} {
    result 0 $label "no endpoint in $domain reached, so the walk did not work"
  } else {
    result [expr {!$forbidden && ![llength $unclocked]}] $label \
      "$count reached in $domain, $forbidden forbidden, [llength $unclocked] without either clock"
  }
}
finish
