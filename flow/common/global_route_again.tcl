# routes after repair
# the flow's incremental routes after repair route only the nets of moved and
# inserted cells, around the others, and in the slice some went 200 um out of
# their way: run s23 read -41.8 ps at the end of repair and -381.6 ps on the
# routes it wrote. so every net is routed again here and the design rules
# and timing are repaired once more on those routes. the few nets that this
# repair touches are routed incrementally and the result is timed on the
# routes themselves.
# a further full route is not made, because in run s26 it read -110.4 ps
# where the repaired routes read +15.3 ps
proc rfe_report_routes {label} {
  estimate_parasitics -global_routing
  puts "global routes $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
}

rfe_report_routes "as repaired"

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_routed_again.rpt
rfe_report_routes "routed again"
puts "global routes routed again: [sta::max_slew_violation_count] pins over the slew limit"

# design rules on these routes
# the first design rule repair worked on the routes before this one, and
# s30 came out of detailed routing with 481 pins over the slew limit at SS
repair_design_helper
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
rfe_report_routes "repaired again"
puts "global routes repaired again: [sta::max_slew_violation_count] pins over the slew limit"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
