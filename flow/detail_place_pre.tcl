source [file dirname [info script]]/tie_padding.tcl

# ROOM BANDS
# The half-density bands beside the banks steer global placement only, which has filled them to
# half. They are removed here, because the legalizer counts the taps inside them as blocked and a
# DEF cannot hold a soft blockage with a density.
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} { odb::dbBlockage_destroy $blockage }
}
