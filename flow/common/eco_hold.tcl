# hold and slew repair on the routed database
# the resizer's own hold repair visits each endpoint once a pass and stops
# with scan inputs tens of picoseconds short, where a gated launch leaf and a
# late free leaf meet (runs s12b and s13). this round puts a chain of delay
# buffers in front of each load pin that still misses with the routed
# parasitics, a strong buffer at the driver of each net that is over the
# slew limit once routed, and a stronger drive for slow stages on paths that
# miss setup, legalizes only the new and resized cells and routes their nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell BUFx2_ASAP7_75t_R
set eco_dir $::env(RESULTS_DIR)/eco_hold
file delete -force $eco_dir
file mkdir $eco_dir

# misses
# they are found in sessions of their own, one corner each as sign-off times
# them, because the extracted parasitics held through the detailed route
# below took the slice past 48 GB (run s13). hold is read at the fast and
# typical corners, slew at all three, and setup at the slow one, which comes
# last and writes the list
foreach corner {fast typical slow} {
  set ::env(RFE_ECO_CORNER) $corner
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    [file join [file dirname [info script]] eco_hold_find.tcl] >@ stdout 2>@ stderr
}
source $eco_dir/misses.tcl

# chains
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if {[info exists ::env(RFE_GRT_LAYER_ADJUSTMENT)]} {
  foreach {layer adjustment} $::env(RFE_GRT_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(RFE_CLOCK_LAYERS)
global_route -start_incremental
set changed_nets {}

# strong buffers on nets over the slew limit, beside their drivers
set slew_buffer_cell BUFx12f_ASAP7_75t_L
set index 0
foreach net_name $::rfe_eco_slew_nets {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_hold: $net_name has no driving cell and is left"
    continue
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend changed_nets [$db_net getName]
  insert_buffer -buffer_cell $slew_buffer_cell -net $net -location [list $x $y] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  incr index
}
puts "eco_hold: $index slew buffers inserted"

# stronger drives on paths that miss setup
set resized [dict create]
dict for {name target} $::rfe_eco_upsizes {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $target]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_hold: cannot resize $name to $target"
  }
  dict set resized $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend changed_nets [$net getName]
    }
  }
}
puts "eco_hold: [dict size $resized] cells resized"

# hold chains
set index 0
foreach miss $::rfe_eco_misses {
  lassign $miss pin_name count
  set pin [get_pins $pin_name]
  set iterm [sta::sta_to_db_pin $pin]
  lappend changed_nets [[$iterm getNet] getName]
  # beside the load pin, or beside the driver where the load is an SRAM,
  # whose pins lie inside it
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [[[[$iterm getNet] getFirstOutput] getInst] getBBox]
  } else {
    set box [$iterm getBBox]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  for {set link 0} {$link < $count} {incr link} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }
}
puts "eco_hold: $index buffers inserted on [llength $::rfe_eco_misses] load pins"

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && ![dict exists $resized $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets on SE pins and beside the new cells
# they are routed again only where RFE_ECO_REROUTE_NEAR is 1. in run s30 they
# came to nearly a full route, which ran out of memory at 47 GB, so a round
# that only adds a few buffers may leave them and risk a stop on a pin
if {![info exists ::env(RFE_ECO_REROUTE_NEAR)] || $::env(RFE_ECO_REROUTE_NEAR)} {
  # read back from disk, the detailed router stopped on scan enable pins whose
  # old wires it found no access point for (DRT-1231 in runs s13 and s20b,
  # each time on an SE pin of an untouched net), so every net on an SE pin is
  # routed again with the changed ones
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend changed_nets [[$iterm getNet] getName]
    }
  }

  # nets beside the new cells
  # run s28 stopped the same way on a D pin of an untouched net
  # (u_ingress/ig_data[196]), so the signal nets of every cell within 2 um of
  # a new cell are routed again as well
  set near [expr {round(2.0 * $dbu)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
        [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach area $boxes {
      lassign $area ax0 ay0 ax1 ay1
      if {$x1 >= $ax0 && $x0 <= $ax1 && $y1 >= $ay0 && $y0 <= $ay1} {
        incr neighbours
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend changed_nets [$net getName]
          }
        }
        break
      }
    }
  }
  puts "eco_hold: $neighbours cells lie within 2 um of a new cell"
} else {
  puts "eco_hold: only the changed nets are routed again"
}

# nets of pins that an earlier try of the round stopped on (DRT-1231)
if {[info exists ::env(RFE_ECO_REROUTE_PINS)]} {
  # names as the router prints them, escapes kept
  foreach pin_name [regexp -all -inline {\S+} $::env(RFE_ECO_REROUTE_PINS)] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_hold: no instance for $pin_name"
    }
    lappend changed_nets [[[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet] getName]
  }
}

# route the nets that changed
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# a stop on a pin without an access point is not followed by a second route
# in the same session: in run s20b that left 3,459 violations after 64
# passes, where the round that met no stop was at 13 after 19
set route_log $eco_dir/detailed_route.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route {*}$::all_args} message]
utl::teeFileEnd
if {$failed} {
  set channel [open $route_log]
  set pin_names [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
  close $channel
  error "eco_hold: detailed routing failed ($message) at [dict values $pin_names]"
}
