source [file join [file dirname [info script]] .. common hold_test_controls.tcl]
source [file join [file dirname [info script]] tracker_region.tcl]
