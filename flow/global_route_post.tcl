# ANTENNAS
# Diodes keep 30% below the allowed ratios, since detailed routing lengthens some wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source [file dirname [info script]]/stage_report.tcl
