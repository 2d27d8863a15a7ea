set level $::env(CHECK_LEVEL)
set failures 0

# each failure names its item, so that a pending row can list it alone
proc fail {item message} {
  puts "fail $item: $message"
  incr ::failures
}

# targets by level
# the top is held to the utilization of its own region, outside the slices
set targets [dict create \
  rfe_slice [dict create max_layer M5 utilization 48.0 figure level_pct chains 8 \
    edges {{^ing_ north} {. south}}] \
  rfe_top [dict create max_layer M7 utilization 56.0 figure region_pct chains 8 \
    edges {{^ing[0-3]_ north} {^dma[0-3]_ south} {^(clk|rst_n)$ south} {. west}}]]

# a placed database has yet to grow by 8 to 24% through the tree, repair and
# hold buffers, so its band is the target divided by that growth. a routed one
# must lie within 2 points of the target. the cells must be legal, since the
# grid check reads their M1 pin shapes
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed routed}} {
  error "floorplan check: unknown stage $stage"
}
if {![dict exists $targets $level]} {
  error "floorplan check: no targets for level $level"
}
set target [dict get $targets $level]

# flow settings
set printer [file join [file dirname [info script]] settings.mk]
set settings [dict create]
foreach line [split [exec make -s --no-print-directory -f $::env(CHECK_CONFIG) -f $printer print-settings 2>/dev/null] "\n"] {
  if {[llength $line] < 1 || [llength $line] > 2} {
    error "floorplan check: setting line '$line' from $::env(CHECK_CONFIG) is not a name and a value"
  }
  dict set settings [lindex $line 0] [lindex $line 1]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers
set routing_levels {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer [dict get $settings $name]]
  if {$layer eq "NULL"} {
    fail layers "$name names no layer"
    lappend routing_levels 0
  } else {
    lappend routing_levels [$layer getRoutingLevel]
  }
}
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
lassign $routing_levels min_level max_level
if {$min_level < $lowest || $max_level > $highest || $min_level > $max_level} {
  fail layers "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER] lie outside M2 to [dict get $target max_layer]"
}

# utilization
source [file join [file dirname [info script]] utilization.tcl]
set measured [measure_utilization $block]
print_utilization $level $measured
set goal [dict get $target utilization]
if {$stage eq "routed"} {
  set low [expr {$goal - 2.0}]
  set high [expr {$goal + 2.0}]
} else {
  set low [expr {$goal / 1.24}]
  set high [expr {$goal / 1.08}]
}
set figure [dict get $measured [dict get $target figure]]
if {$figure < $low || $figure > $high} {
  fail utilization [format "%.2f%% outside the %s band of %.1f to %.1f%%" $figure $stage $low $high]
} else {
  puts [format "utilization %.2f%% within the %s band of %.1f to %.1f%%" $figure $stage $low $high]
}

# macros
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    lappend cells $inst
  }
}
if {![llength $macros]} {
  fail macros "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail macro/$name/placed "macro $name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail macro/$name/orientation "macro $name stands in [$inst getOrient], turned off the gate direction"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macro/$name/core "macro $name reaches outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail macro/$name/grid "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail macro/$name/overlap "macro $name overlaps [$other getName]"
    }
  }
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      fail macro/$name/rows "macro $name has row [$row getName] inside its keep-out"
      break
    }
  }
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
  if {$intruders} {
    fail macro/$name/cells "macro $name has $intruders cells inside its keep-out"
  }
}

# supplies
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {![llength $supply_nets]} {
  fail supplies "no supply net"
}
set unconnected 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        fail supply/[$inst getName]/[[$iterm getMTerm] getName] "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr unconnected
      }
    }
  }
}
if {$unconnected} {
  fail supply/cells "$unconnected cell supply pins are not on a supply net"
}
foreach net $supply_nets {
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail grid/[$net getName] "grid of [$net getName]: $message"
  }
}

# pins
set tolerance [expr {round(0.5 * $dbu)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail pin/$name "port $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set edge ""
  if {[$box yMax] >= [$die yMax] - $tolerance} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin] + $tolerance} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin] + $tolerance} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax] - $tolerance} {
    set edge east
  }
  foreach rule [dict get $target edges] {
    lassign $rule pattern wanted
    if {[regexp $pattern $name]} {
      if {$edge ne $wanted} {
        fail pin/$name "port $name is on the [expr {$edge eq "" ? "inside" : $edge}] edge, not the $wanted"
      }
      break
    }
  }
  if {$level eq "rfe_top" && [regexp {^ing([0-3])_} $name -> index]} {
    set slice [$block findInst u_slice$index]
    if {$slice eq "NULL"} {
      fail pin/$name "no u_slice$index above which $name belongs"
    } elseif {[$box xMin] < [[$slice getBBox] xMin] || [$box xMax] > [[$slice getBBox] xMax]} {
      fail pin/$name "port $name is not above u_slice$index"
    }
  }
}

# scan chains
# a chain runs from scan_in[i] through SI to QN of each scan flop until it
# reaches scan_out[i]. between two stages it may pass buffers and inverters,
# such as port buffers, hold buffers and the chain's end driver, and at the
# top the repeater strings that repair puts on hops across the die
proc chain_loads {net pin} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc chain_next {net out_net depth} {
  set flops {}
  foreach iterm [chain_loads $net SI] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 1} {
    return [list flop [[[lindex $flops 0] getInst] findITerm QN]]
  }
  if {[llength $flops] > 1} {
    return [list fork {}]
  }
  if {$net eq $out_net} {
    return [list end {}]
  }
  if {$depth >= 32} {
    return [list lost {}]
  }
  foreach iterm [chain_loads $net A] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set found [chain_next $out $out_net [expr {$depth + 1}]]
    if {[lindex $found 0] in {flop end fork}} {
      return $found
    }
  }
  return [list lost {}]
}

set chains 0
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set in [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    fail chain/$chain "chain $chain has no scan ports"
    continue
  }
  set net [$in getNet]
  set flops 0
  set verdict lost
  while {$flops < 200000} {
    lassign [chain_next $net [$out getNet] 0] verdict qn
    if {$verdict ne "flop"} {
      break
    }
    incr flops
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set verdict lost
      break
    }
  }
  if {$verdict ne "end" || !$flops} {
    fail chain/$chain "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]: $verdict after $flops flops"
  } else {
    puts "chain $chain: $flops flops"
    incr chains
  }
}
if {[dict get $settings SCAN_CHAINS] ne [dict get $target chains]} {
  fail scan_chains "the flow sets SCAN_CHAINS to '[dict get $settings SCAN_CHAINS]', not [dict get $target chains]"
}

# slice chains at the top
if {$level eq "rfe_top"} {
  foreach slice [lsort [lmap inst $macros {expr {[[$inst getMaster] getName] eq "rfe_slice" ? [$inst getName] : [continue]}}]] {
    set inst [$block findInst $slice]
    for {set bit 0} {$bit < 8} {incr bit} {
      foreach pin [list "scan_in\[$bit\]" "scan_out\[$bit\]"] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          fail slice_scan/$slice/$pin "$slice/$pin is not connected"
        }
      }
    }
  }
}

if {$failures} {
  puts "FLOORPLAN FAIL $level: $failures"
  exit 1
}
puts "FLOORPLAN PASS $level"
