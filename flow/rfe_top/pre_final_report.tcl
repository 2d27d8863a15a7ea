# grid layers
# the platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# setup misses left on the routed database
source [file join [file dirname [info script]] .. common eco_vt.tcl]
