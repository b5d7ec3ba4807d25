# SETTINGS
# tools.mk passes SYNTH_RTL (package first), SYNTH_OUT, SYNTH_SDC, SYNTH_VIEWS and SYNTH_THREADS.
set top eland_prf
set out_dir $env(SYNTH_OUT)
set views $env(SYNTH_VIEWS)
set cells_dir $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform_dir $env(FLOW_HOME)/platforms/sky130hd
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The cells' library comes first, since it sets the units.
read_liberty $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros { read_liberty $views/$macro.lib }
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros { read_lef $views/$macro.lef }

# CELLS
# Probe and low-power cells are barred as in the platform. Flops without a scan twin and the scan
# flops themselves are barred, so that the flow can swap every flop for its scan twin. Enable flops
# are barred because their scan twin is slow, and latches because the design has none but its
# clock gates.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# REGISTERS
# Every register of the RTL keeps its own flop, with the stored value of the source, so that
# sign-off's checks and the equivalence check find each one by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# SYNTH_DEFINES names the macros that choose a derivative, none for the four-bank block.
set define_options {}
if {[info exists env(SYNTH_DEFINES)]} {
  foreach name $env(SYNTH_DEFINES) { lappend define_options -define $name }
}
read_rtl -top $top {*}$define_options {*}$env(SYNTH_RTL)
# The constraints source sign-off's port budget helper, which has to be read from its own folder.
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates stay as instantiated, also those that the design holds open.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# SYNTHESIS
synthesize
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $out_dir/$top.v
