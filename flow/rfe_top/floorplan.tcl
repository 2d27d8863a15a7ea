set flow [file dirname [info script]]

# macros first, so that every pin region follows its slice and bank
source [file join $flow macros.tcl]
source [file join $flow bank_regions.tcl]
source [file join $flow pins.tcl]
