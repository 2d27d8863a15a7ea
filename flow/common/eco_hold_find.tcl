# hold misses of the routed database, with its extracted parasitics, for
# eco_hold.tcl: each load pin that misses and the length of its chain
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set margin $::env(RFE_ECO_HOLD_MARGIN)
set buffer_delay $::env(RFE_ECO_BUFFER_DELAY)
set max_chain 12
set eco_dir $::env(RESULTS_DIR)/eco_hold
file mkdir $eco_dir

set ::clock_tree_built 1
source $::env(RFE_ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/routed.spef
}
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end

# chains
# a chain is as long as the miss needs at the fast corner, and only where the
# endpoint's setup slack at the slow corner can take about three times that
# the path ends are read before any other query, which would free them
set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set misses {}
set skipped 0
foreach end $ends {
  lassign $end pin_name slack
  set pin [get_pins $pin_name]
  set count [expr {min($max_chain, int(ceil(($margin - $slack) / $buffer_delay)))}]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < 3.0 * $count * $buffer_delay} {
    puts "eco_hold: [get_full_name $pin] left, hold $slack ps, setup $setup ps"
    incr skipped
    continue
  }
  lappend misses [list [get_full_name $pin] $count $slack]
}
puts "eco_hold: [llength $misses] load pins under $margin ps of hold slack get chains, $skipped are left for setup"

# slew
# a net whose routed wire came out far longer than global routing estimated
# misses the slew limit at its far loads (397 pins at SS, run s13), so each
# such net gets a strong buffer at its driver. the report's text is read,
# since it is the only form that covers every corner
set report $eco_dir/slew.rpt
sta::redirect_file_begin $report
report_check_types -max_slew -violators
sta::redirect_file_end
set slew_nets {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    error "eco_hold: slew report names $pin_name, which is no pin"
  }
  lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
}
close $stream
set slew_nets [lsort -unique $slew_nets]
puts "eco_hold: [llength $slew_nets] nets over the slew limit get a buffer at their driver"

set file [open $eco_dir/misses.tcl w]
puts $file [list set ::rfe_eco_misses $misses]
puts $file [list set ::rfe_eco_slew_nets $slew_nets]
close $file
