# overflow passed on
# the flow's incremental global routes, after repair and power recovery, stop
# on the overflow that its first route was allowed to hand to the detailed
# router, so every completing call in this stage allows it too
rename ::global_route ::rfe_global_route
proc ::global_route {args} {
  if {"-allow_congestion" ni $args && "-start_incremental" ni $args} {
    lappend args -allow_congestion
  }
  ::rfe_global_route {*}$args
}

# clock layers
# the tree is built and repaired with M5 wire estimates, and clock nets left
# on M2 and M3 came out several times slower at global route (run s9), so
# they are kept on the level's upper layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(RFE_CLOCK_LAYERS)

# layer adjustment
# the platform keeps back a quarter of every layer. in the slice the CRC's
# rows ran out of horizontal tracks, and the routes after repair went up to
# 200 um round them (run s23). keeping back a tenth of M4 and M5 instead
# took the same repaired netlist from -163.4 ps to -40.9 ps on fresh routes,
# with no overflow and M4 at 28% (trial on run s23's database)
if {[info exists ::env(RFE_GRT_LAYER_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(RFE_GRT_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# repair margins
# the margins serve placement and the tree. the repair after global routing
# works on routed estimates and keeps none: with 20% it buffered 561 nets,
# most in the CRC, and took the slice from +21 ps after the tree to -566 ps
# before timing repair (run s12b)
unset -nocomplain ::env(SLEW_MARGIN) ::env(CAP_MARGIN)

# timing for the router
# layers by resistance go to the nets that timing finds critical. with the
# written constraints and clocks not yet propagated the routes of s17's tree
# read -729 ps (run s19, and a session outside the flow that routed the same
# way); with the constraints of the built tree read again, propagated clocks
# and placement parasitics they read -54 ps, and -83 ps without the
# parasitics, so the router gets them here
set ::clock_tree_built 1
source $::env(RFE_ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# design rule repair
# left out when RFE_GRT_REPAIR_DESIGN is 0. after a route by resistance its
# incremental reroutes stop the router with GRT-0183 (runs s20, s21b and
# s22, the last with the option cleared for the repair), and on placement
# parasitics it finds only 6 of the nets that routing lengthens (run s21)
if {[info exists ::env(RFE_GRT_REPAIR_DESIGN)] && !$::env(RFE_GRT_REPAIR_DESIGN)} {
  proc ::repair_design_helper {} {
    puts "repair_design left out (RFE_GRT_REPAIR_DESIGN = 0)"
  }
}

# long wires
# the extracted slew of a long net grows with its resistance as well as its
# capacitance, so nets that met the limit on these estimates missed it once
# routed: one BUFx24 on 75 split gate test enables over 290 um of wire read
# 510 ps (run s24). the design rule repair therefore also splits every wire
# longer than RFE_GRT_MAX_WIRE_LENGTH
if {[info exists ::env(RFE_GRT_MAX_WIRE_LENGTH)] &&
    !([info exists ::env(RFE_GRT_REPAIR_DESIGN)] && !$::env(RFE_GRT_REPAIR_DESIGN))} {
  proc ::repair_design_helper {} {
    log_cmd repair_design -verbose -max_wire_length $::env(RFE_GRT_MAX_WIRE_LENGTH)
  }
}
