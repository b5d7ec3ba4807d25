# CLOCKS
# clk_period comes from the speed grade's clock file, which is read ahead of this one.
set pclk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they get 10% either way at every corner.
set sram_cells [get_lib_cells -quiet {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Functional mode: scan shift is off and both reset synchronizers are in circuit.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set core_share [expr {0.4 * $clk_period}]
set apb_share [expr {0.4 * $pclk_period}]

# HIT LINKS
set hit_inputs [get_ports -filter "direction == input" hit*]
set hit_outputs [get_ports -filter "direction == output" hit*]
set_input_delay {*}$core -max 5.3 $hit_inputs
set_input_delay {*}$core -min 0.0 $hit_inputs
set_output_delay {*}$core -max 5.3 $hit_outputs
set_output_delay {*}$core -min 0.0 $hit_outputs

# ROAD LINK
set road_inputs [get_ports -filter "direction == input" road*]
set road_outputs [get_ports -filter "direction == output" road*]
set_input_delay {*}$core -max 6.7 $road_inputs
set_input_delay {*}$core -min 0.0 $road_inputs
set_output_delay {*}$core -max 6.7 $road_outputs
set_output_delay {*}$core -min 0.0 $road_outputs

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 16.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 16.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# RESETS
# rst_n and presetn assert asynchronously and are released through a synchronizer of their own clock.
# Each is timed as an input of that clock, which checks recovery at its synchronizer. rst_n also
# reaches the APB side's reset synchronizer, which the crossing bound below covers.
set_input_delay {*}$core -max $core_share [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb -max $apb_share [get_ports presetn]
set_input_delay {*}$apb -min 0.0 [get_ports presetn]

# TEST PORTS
# Chains 0 to 6 hold clk flops and chain 7 the pclk flops.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_share $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $core_share $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max $apb_share [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max $apb_share [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[7]}]

# scan_en and test_mode reach the flops of both clocks.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_share $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
set_input_delay {*}$apb -max $apb_share -add_delay $test_controls
set_input_delay {*}$apb -min 0.0 -add_delay $test_controls

# APB CROSSING
# clk and pclk are asynchronous. Every path between them ends at a request or acknowledge synchronizer
# or carries a value that the handshake holds stable until it is read, so each is bounded by one core
# period without clock latency and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# CONFIGURATION REGISTERS
# The threshold, the dead mask and dead_cap are written only while the block is drained, and the
# first bank update that reads them comes at least five cycles after the write (Eland-PRF
# specification, section Enable and drain). Their paths into the banks get two cycles for setup,
# with hold at the launching edge. A checker bound into the design in simulation asserts that no
# bank update reads them within two cycles of a change. In the ECO revision's layout, dead_cap is
# the spare flop spare_flop_0, whose name the ECO keeps; in the base it drives nothing. Netlists
# without spares have no such flop, and the two-bank derivative adds its own dead_cap register in
# its own constraints.
set config_registers [concat [get_cells {u_registers.threshold* u_registers.dead_mask*}] [get_cells -quiet spare_flop_0]]
set bank_cells [get_cells g_bank*]
set_multicycle_path -setup 2 -from $config_registers -to $bank_cells
set_multicycle_path -hold 1 -from $config_registers -to $bank_cells

# SLEW
# Every pin is held to 0.5 ns here. The SRAMs' address, data, mask and select inputs are held to
# 0.10 ns in the run-time copies of their Liberty views, because the timer takes no slew limit on a
# single pin (Eland-PRF specification, section SRAM input slew).
set_max_transition 0.5 [current_design]
