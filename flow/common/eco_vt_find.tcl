# threshold swaps for eco_vt.tcl, found in a session of their own because
# the final report extracts the database again in the flow's session
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set eco_dir $::env(RESULTS_DIR)/eco_vt
file mkdir $eco_dir
set margin $::env(RFE_ECO_VT_MARGIN)
set slvt_limit $::env(RFE_ECO_VT_SLVT_LIMIT)
set hold_margin 10

# parasitics before the constraints, so that the input delays count from the
# register nearest the routed mean clock arrival, as in sign-off
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/routed.spef
}
set ::clock_tree_built 1
source $::env(RFE_ECO_SDC)
set_propagated_clock [all_clocks]
puts "eco_vt: before the swaps"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# flavour counts
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr standard
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
set slvt_room [expr {int($standard * $slvt_limit / 100.0) - $slvt}]
puts "eco_vt: $standard standard cells, $slvt SLVT, room for $slvt_room more"

set swaps 0
set swap_list {}
# s30 used all eight rounds of an earlier limit and stopped 7.1 ps short
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 4 -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }

  # cells on the failing paths
  # the paths' pins are read before any other query, which would free them.
  # a path's points begin with its launch clock's tree, which is left alone
  set pin_names {}
  foreach path $paths {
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
  set cells [dict create]
  set kept [dict create]
  foreach pin_name [lsort -unique $pin_names] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp {^(ICG|DHL|DLL)} $master]} {
      continue
    }
    # a flop is swapped for its clock to output delay, from its output pin
    if {[regexp {^(DFF|SDF)} $master] && [get_property $pin direction] ne "output"} {
      continue
    }
    # a cell that also lies on a short path keeps its flavour
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold < $hold_margin} {
      dict set kept $name 1
      continue
    }
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} {
      dict set cells $name [list $base $flavour]
    }
  }

  set round_swaps 0
  dict for {name cell} $cells {
    if {[dict exists $kept $name]} {
      continue
    }
    lassign $cell base flavour
    if {$flavour eq "R"} {
      set target ${base}_ASAP7_75t_L
    } else {
      if {$slvt_room <= 0} {
        continue
      }
      set target ${base}_ASAP7_75t_SL
    }
    if {[llength [get_lib_cells -quiet */$target]] == 0} {
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    lappend swap_list [list $name $target]
    if {$flavour eq "L"} {
      incr slvt_room -1
    }
    incr round_swaps
  }
  incr swaps $round_swaps
  puts "eco_vt: round $round, [llength $paths] paths under $margin ps, $round_swaps cells swapped"
  if {$round_swaps == 0} {
    break
  }
}

puts "eco_vt: $swaps swaps in all, room for $slvt_room more SLVT cells"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format end -group_path_count 20 -digits 1

set channel [open $eco_dir/swaps.tcl w]
puts $channel [list set ::rfe_eco_swaps $swap_list]
close $channel
