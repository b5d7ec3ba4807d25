source [file dirname [info script]]/test_controls.tcl
