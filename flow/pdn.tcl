# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
# met1 rails on the rows and met4 straps over the cells; met5 straps at the chip grid's pitch cross
# the whole block and are its supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMS
# The met5 straps run on over each macro and drop onto its met4 supply ring.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} { lappend sram_masters [$master getName] }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -grid_over_boundary -halo 2.0 -cells $sram_masters
add_pdn_connect -grid sram_grid -layers {met4 met5}
