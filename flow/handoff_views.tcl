read_db $::env(DB_IN)
set block [ord::get_db_block]
set name [$block getName]
set out $::env(HANDOFF_DIR)

# ABSTRACT
# Every layer under met5 is blocked over the whole die, so the level above reaches the block at its
# pins only. The layout tool's abstract blocks met5 as well, over the supply straps, so its supply
# pins and obstructions are written again from the straps, and the chip's met5 grid can join them.
source [file join [file dirname [info script]] abstract_lef.tcl]
set tool_lef $::env(WORK_DIR)/$name.bloated.lef
write_abstract_lef -bloat_occupied_layers $tool_lef
write_supply_abstract $block $tool_lef $out/$name.lef met5

# NETLISTS
# The plain netlist leaves out fill, decap and taps. It keeps the antenna diodes, which the flow's
# final netlist leaves out, because the parasitics name their pins. The netlist with supplies keeps
# every cell, for LVS.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
    set signals [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]] || ![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/$name.v
write_verilog -include_pwr_gnd $out/$name.power.v

# PARASITICS
# Each corner is extracted with its own rules of the kit's calibre set, as sign-off extracts it.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $out/${name}_$corner.spef
}
