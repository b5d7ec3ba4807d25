# LIMITS
set slew_limit [expr {[info exists ::env(SRAM_SLEW_LIMIT)] ? $::env(SRAM_SLEW_LIMIT) : 0.10}]   ;# ns
set corners {ss {ss_100C_1v60 max} ff {ff_n40C_1v95 min}}

source [file join [file dirname [info script]] check_report.tcl]

# DESIGN
# One corner is loaded at a time, so that each slew is that corner's alone.
set corner $::env(CORNER)
lassign [dict get $corners $corner] suffix rc
set loaded [catch {
  define_corners $corner
  read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$suffix.lib
  foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner $corner $lib }
  read_db $::env(DB_IN)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
} message]
result [expr {!$loaded}] "design $corner" [expr {$loaded ? $message : [file tail $::env(DB_IN)]}]
if {$loaded} finish

# SRAM INPUTS
# Address, data, mask and selects of every macro; the clocks belong to the tree check.
set pins [get_pins -of_objects [get_cells -filter "is_memory || ref_name =~ sky130_sram_*" *] -filter "direction == input"]
set worst 0.0
set worst_pin none
set over {}
set count 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {[regexp {/(clk[01]|vccd1|vssd1)$} $name]} continue
  incr count
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} { lappend over $name }
}
result [expr {$count > 0 && ![llength $over]}] "sram input slew $corner" \
  [format "%.3f ns at %s, %d of %d pins over the limit of %.2f ns%s" $worst $worst_pin [llength $over] $count $slew_limit \
    [expr {[llength $over] ? ": [some $over]" : ""}]]
finish
