set out $::env(HANDOFF_DIR)
set corners $::env(CORNERS)

# DESIGN
define_corners {*}$corners
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach lib [glob $::env(VIEWS)/*.lib] { read_liberty -corner $corner $lib }
}
read_db $::env(DB_IN)
set name [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $out/${name}_$corner.spef
}

# The tree is built, so the port delays count from its mean arrival, as in the flow after the tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  puts [format "%s: setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

# VIEWS
if {[info exists ::env(SDC_OUT)]} {
  write_sdc $::env(SDC_OUT)
}
if {[info exists ::env(MODEL_OUT)]} {
  if {[llength $corners] != 1} { error "a timing model is written with one corner loaded, not [llength $corners]" }
  write_timing_model -library_name ${name}_$corners $::env(MODEL_OUT)
}
