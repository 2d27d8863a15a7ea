# hold and slew misses of the routed database at one corner, for eco_hold.tcl
# the parasitics are read before the constraints, as sign-off reads them,
# because the input delays count from the register nearest the mean clock
# arrival when the constraints are read. read before extraction and with two
# corners loaded, that register was another one, and the lookup response
# inputs that sign-off read at -9.7 ps of hold at FF passed the round's search
# (run s30)
set corner $::env(RFE_ECO_CORNER)
set results $::env(RESULTS_DIR)
set eco_dir $results/eco_hold
set margin $::env(RFE_ECO_HOLD_MARGIN)
set buffer_delay $::env(RFE_ECO_BUFFER_DELAY)
set max_chain 12

# one corner
switch $corner {
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  typical {
    set libraries $::env(TYPICAL_LIB_FILES)
  }
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  default {
    error "eco_hold_find: unknown corner $corner"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $results/5_2_route_drt.odb

# parasitics, extracted once for the three sessions
set spef $eco_dir/routed.spef
if {![file exists $spef]} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
source $::env(RFE_ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco_hold_find: $corner corner"
report_worst_slack -min
report_worst_slack -max

# slew
# a net whose routed wire came out far longer than global routing estimated
# misses the slew limit at its far loads (397 pins at SS, run s13), so each
# such net gets a strong buffer at its driver. the limits differ by corner
# (s30 had 481 pins over at SS, 341 at TT and 410 at FF), so every session
# reads its own. the report's text is read, since it names every pin over
set report $eco_dir/slew_$corner.rpt
sta::redirect_file_begin $report
report_check_types -max_slew -violators
sta::redirect_file_end
set slew_nets {}
set violated 0
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[string match *VIOLATED* $line]} {
    incr violated
  }
  if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
    continue
  }
  set port [[ord::get_db_block] findBTerm $pin_name]
  if {$port eq "NULL"} {
    error "eco_hold_find: slew report names $pin_name, which is neither pin nor port"
  }
  lappend slew_nets [[$port getNet] getName]
}
close $stream
if {$violated != [llength $slew_nets]} {
  error "eco_hold_find: $violated lines of the slew report are violations, [llength $slew_nets] were read"
}
set file [open $eco_dir/slew_$corner.tcl w]
puts $file [list set ::rfe_eco_slew_nets($corner) [lsort -unique $slew_nets]]
close $file
puts "eco_hold_find: [llength [lsort -unique $slew_nets]] nets over the slew limit at $corner"

# register clock pins near the clock slew limit at TT, which sign-off holds
# to 60 ps there, are only reported: s30 had one (a spare flop)
if {$corner eq "typical"} {
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 55.0 && [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      puts [format "eco_hold_find: clock pin %s at %.1f ps of slew" [get_full_name $pin] $slew]
    }
  }
}

# hold
# each load pin under the margin, with its slack, for the slow session
if {$corner ne "slow"} {
  report_checks -path_delay min -group_path_count 40 -endpoint_path_count 1 -format end
  # the path ends are read before any other query, which would free them
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  puts "eco_hold_find: [llength $ends] load pins under $margin ps of hold slack at $corner"
  set file [open $eco_dir/hold_$corner.tcl w]
  puts $file [list set ::rfe_eco_hold_ends($corner) $ends]
  close $file
  exit
}
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end

# upsizing
# the tracker paths that still missed after the threshold swaps of run s28
# had only SLVT cells, and their delay lay in stages driving large routed
# loads (93 ps behind 28 fF). so each combinational cell on a path under the
# setup margin whose output slew exceeds the limit below gets the next
# drive strength of its family and flavour. the pins are read before any
# other query, which would free the paths
set setup_margin $::env(RFE_ECO_SETUP_MARGIN)
set upsize_slew 45.0
set pin_names {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 4 -slack_max $setup_margin] {
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$data} {
      lappend pin_names $name
    } elseif {$name eq $start} {
      set data 1
    }
  }
}
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive fast flavour]} {
      continue
    }
    set banned 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {!$banned} {
      dict lappend families ${base}_$flavour [list $drive $fast $name]
    }
  }
}
set upsizes [dict create]
foreach pin_name [lsort -unique $pin_names] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set inst_name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[dict exists $upsizes $inst_name] || [string match spare_* $inst_name]} {
    continue
  }
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master -> base drive fast flavour]} {
    continue
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $base]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew < $upsize_slew} {
    continue
  }
  set target ""
  set best ""
  foreach candidate [dict get $families ${base}_$flavour] {
    lassign $candidate other_drive other_fast other_name
    if {$other_drive <= $drive || $other_fast ne $fast} {
      continue
    }
    if {$best eq "" || $other_drive < $best} {
      set best $other_drive
      set target $other_name
    }
  }
  if {$target ne ""} {
    dict set upsizes $inst_name $target
    puts "eco_hold_find: $inst_name $master to $target, output slew $slew ps"
  }
}
puts "eco_hold_find: [dict size $upsizes] cells on paths under $setup_margin ps of setup get a stronger drive"

# chains
# a chain is as long as the worst hold corner needs, and only where the
# endpoint's setup slack at the slow corner can take about three times that
set worst [dict create]
foreach hold_corner {fast typical} {
  source $eco_dir/hold_$hold_corner.tcl
  foreach end $::rfe_eco_hold_ends($hold_corner) {
    lassign $end pin_name slack
    if {![dict exists $worst $pin_name] || $slack < [dict get $worst $pin_name]} {
      dict set worst $pin_name $slack
    }
  }
}
set misses {}
set skipped 0
dict for {pin_name slack} $worst {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "eco_hold_find: port $pin_name left, hold $slack ps"
    incr skipped
    continue
  }
  set count [expr {min($max_chain, int(ceil(($margin - $slack) / $buffer_delay)))}]
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < 3.0 * $count * $buffer_delay} {
    puts "eco_hold_find: $pin_name left, hold $slack ps, setup $setup ps"
    incr skipped
    continue
  }
  lappend misses [list $pin_name $count $slack]
}
puts "eco_hold_find: [llength $misses] load pins under $margin ps of hold slack get chains, $skipped are left for setup"

# clock nets are left to the tree, since a buffer there would move every
# register on the net
set slew_nets {}
foreach slew_corner {fast typical slow} {
  source $eco_dir/slew_$slew_corner.tcl
  lappend slew_nets {*}$::rfe_eco_slew_nets($slew_corner)
}
set data_nets {}
foreach name [lsort -unique $slew_nets] {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" || ($driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]])} {
    puts "eco_hold_find: clock net $name is over the slew limit and left"
    continue
  }
  lappend data_nets $name
}
set slew_nets $data_nets
puts "eco_hold_find: [llength $slew_nets] nets over the slew limit get a buffer at their driver"

set file [open $eco_dir/misses.tcl w]
puts $file [list set ::rfe_eco_misses $misses]
puts $file [list set ::rfe_eco_slew_nets $slew_nets]
puts $file [list set ::rfe_eco_upsizes $upsizes]
close $file
