# the hold and slew round in the detailed router's own session, for a level
# whose router leaves the memory for a second route
source [file join [file dirname [info script]] detail_route_save.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]
