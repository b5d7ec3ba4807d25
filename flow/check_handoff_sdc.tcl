source [file join [file dirname [info script]] check_report.tcl]

# Runs a command with its messages kept, and returns the error or the first warning, or nothing.
proc quietly {command} {
  sta::redirect_string_begin
  set error [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if {$error} { return $message }
  if {[regexp -line {^Warning.*$} $text warning]} { return $warning }
  return ""
}

set name $::env(DESIGN)
set mode $::env(MODE)
set corners $::env(CORNERS)
set sdc $::env(HANDOFF_DIR)/${name}_$mode.sdc

# CONSTRAINTS FILE
# The file must stand alone, and each corner must drive the ports with a cell of its own library.
if {![file exists $sdc]} {
  result 0 "sdc $mode file" "$sdc not found"
  finish
}
set channel [open $sdc r]
set text [read $channel]
close $channel
set sourced [regexp -all -line {^\s*source\s} $text]
set drivers [regexp -all -line {^set_driving_cell } $text]
set named [regexp -all -line {^set_driving_cell .*-library } $text]
result [expr {!$sourced && $drivers > 0 && !$named}] "sdc $mode file" \
  "[file tail $sdc], $sourced sourced files, $drivers driving cells, $named of them tied to one library"

# READ BACK
# The plain netlist, the parasitics of every corner and the constraints, as a user of the views
# reads them.
set problem ""
define_corners {*}$corners
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner $corner $lib }
}
if {[catch {
  read_verilog $::env(HANDOFF_DIR)/$name.v
  link_design $name
} message]} {
  set problem $message
}
foreach corner $corners {
  if {$problem ne ""} break
  set problem [quietly [list read_spef -corner $corner $::env(HANDOFF_DIR)/${name}_$corner.spef]]
}
if {$problem eq ""} {
  set problem [quietly [list read_sdc $sdc]]
}
if {$problem ne ""} {
  result 0 "sdc $mode read back" $problem
  finish
}

set clocks [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]
set slacks [lmap corner $corners {
  format "%s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]
}]
result [expr {[llength $clocks] > 0}] "sdc $mode read back" \
  "with the netlist and parasitics, clocks [join $clocks {, }]; [join $slacks {; }]"

finish
