# routes after repair
# the flow's incremental routes after repair route only the nets of moved and
# inserted cells, around the others, and in the slice some went 200 um out of
# their way: run s23 read -41.8 ps at the end of repair and -381.6 ps on the
# routes it wrote. so every net is routed again here, the timing is repaired
# once more on those routes, and every net is routed a last time, so that the
# detailed router follows routes made all at once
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

repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
rfe_report_routes "repaired again"

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_routed_last.rpt
rfe_report_routes "routed a last time"
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
