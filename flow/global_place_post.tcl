source [file dirname [info script]]/floorplan_plan.tcl
source [file dirname [info script]]/scan_chains.tcl
source [file dirname [info script]]/spare_cells.tcl
global_connect
