# DESIGN
# The flow's view: the source constraints of a grade read on a saved stage after extraction, so that
# the port delays take their reference pins from extracted clock arrivals, with scan_en and test_mode
# freed as the flow frees them.
define_corners slow fast
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach {corner suffix} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$suffix.lib
  foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner $corner $lib }
}
read_db $::env(DB_IN)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source [file dirname [info script]]/extract_corners.tcl
extract_corners {slow max fast min}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/test_controls.tcl

# The output loads set by the constraints count only once the parasitics are read again.
foreach corner {slow fast} { read_spef -corner $corner [file rootname $::env(DB_IN)].$corner.spef }

# SLACK
foreach corner {slow fast} {
  puts [format "setup %s: wns %.3f tns %.3f" $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
  puts [format "hold %s: wns %.3f tns %.3f" $corner [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# WORST PATHS
# One path to each endpoint, the worst first: setup at ss, hold at ff.
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 30}]
foreach {check corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $check -scene $corner -group_path_count $path_count \
      -endpoint_path_count 1 -sort_by_slack] {
    puts [format "path %s %s: %7.3f ns  %s -> %s" $check $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
# PATH CLASSES
# The worst setup path of each class at ss: the bank's reads of its own macro, the lane's stall loops,
# the hit links, the update loop's write and the reset release.
proc class_report {name args} {
  foreach path [find_timing_paths -path_delay max -scene slow {*}$args -group_path_count 1] {
    puts [format "class %-34s %7.3f ns  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set bank_read_address [get_pins g_bank*.u_bank.u_state.g_*.u_macro/addr1*]
class_report "bank read_page to read address" -from [get_pins g_bank*.u_bank.read_page*/CLK] -to $bank_read_address
class_report "bank read_close to read address" -from [get_pins g_bank*.u_bank.read_close*/CLK] -to $bank_read_address
class_report "bank queue head to read address" -from [get_pins g_bank*.u_bank.g_queue*.u_queue.read_pointer*/CLK] \
  -to $bank_read_address
class_report "bank update loop to write data" -to [get_pins g_bank*.u_bank.u_state.g_*.u_macro/din0*]
class_report "lane ready loop" -to [get_pins g_lane*.u_lane.u_link.hit_ready*/D]
class_report "lane output credit" -to [get_pins g_lane*.u_lane.u_output.credit*/D]
class_report "hit link inputs" -from [get_ports {hit*_data* hit*_valid}]
class_report "reset release from rst_n" -from [get_ports rst_n]

report_checks -path_delay max -scene slow -group_path_count 2 -fields {slew cap fanout} -digits 3
