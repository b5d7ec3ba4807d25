# Each corner is extracted with its own rules of the kit's calibre set, as sign-off extracts it, and
# the parasitics are kept beside the database as DB.CORNER.spef.
proc extract_corners {rules} {
  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rc} $rules {
    set spef [file rootname $::env(DB_IN)].$corner.spef
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
    write_spef $spef
    read_spef -corner $corner $spef
  }
}
