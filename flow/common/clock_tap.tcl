# macro clock taps
# a macro clock pin is driven by a buffer of its own beside it, fed from the
# tree net whose arrival, plus the buffer and its wire, comes nearest to the
# wanted time. tree nets within 60 um of the pin are candidates, and the
# root net is always one. an unbuffered clock wire of 150 um read 190 ps at
# global route in run s9, against about 15 ps estimated, so no tap wire and
# no trunk hop is longer than 60 um. a level whose clock layers are wider
# may set a longer reach before it sources this file
if {![info exists ::rfe_tap_reach]} {
  set ::rfe_tap_reach 60.0
}

# nets of the clk tree, from the root down through its buffers
proc rfe_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$cell getMaster] getName]]} {
        set out [[$cell findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc rfe_tap {block root macro wanted master} {
  set units [$block getDbUnitsPerMicron]
  set pin_box [[$macro findITerm clk] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach net [rfe_tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set arrival 0.0
      set distance 0
    } else {
      set cell [$driver getInst]
      if {![string match BUF* [[$cell getMaster] getName]]} {
        continue
      }
      set arrival [get_property [get_pins [$cell getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set box [$cell getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
      if {$net ne $root && $distance > $::rfe_tap_reach * $units} {
        continue
      }
    }
    set estimate [expr {$arrival + 25.0 + 0.1 * $distance / $units}]
    set cost [expr {abs($estimate - $wanted)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_estimate $estimate
    }
  }
  set name [$macro getName]

  # trunk from the root
  # where no tree net near the pin comes within 30 ps of the wanted time,
  # the pin is fed from the root by a chain of buffers about every 60 um,
  # and more buffers are added at its end until the estimate reaches the time
  if {$best_cost > 30.0} {
    set root_pin [[$block findBTerm clk] getBBox]
    set rx [expr {([$root_pin xMin] + [$root_pin xMax]) / 2}]
    set ry [expr {([$root_pin yMin] + [$root_pin yMax]) / 2}]
    set distance [expr {abs($px - $rx) + abs($py - $ry)}]
    set hops [expr {int(ceil($distance / ($::rfe_tap_reach * $units))) + 1}]
    set estimate [expr {20.0 + $hops * (25.0 + 0.1 * $::rfe_tap_reach)}]
    while {$estimate + 25.0 < $wanted} {
      incr hops
      set estimate [expr {$estimate + 25.0}]
    }
    set previous $root
    for {set hop 1} {$hop < $hops} {incr hop} {
      set fraction [expr {min(1.0, double($hop) / ($hops - 1))}]
      set stage [odb::dbInst_create $block $master ${name}_clock_trunk_$hop]
      set stage_net [odb::dbNet_create $block ${name}_clock_trunk_${hop}_net]
      $stage_net setSigType CLOCK
      [$stage findITerm A] connect $previous
      [$stage findITerm Y] connect $stage_net
      $stage setLocation [expr {round($rx + $fraction * ($px - $rx))}] [expr {round($ry + $fraction * ($py - $ry))}]
      $stage setPlacementStatus PLACED
      set previous $stage_net
    }
    set best $previous
    set best_estimate $estimate
  }

  set buffer [odb::dbInst_create $block $master ${name}_clock_tap]
  set tap_net [odb::dbNet_create $block ${name}_clock]
  $tap_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $tap_net
  [$macro findITerm clk] connect $tap_net
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  puts [format "rfe: %s clocked from %s, pin estimated at %.1f ps, wanted at %.1f ps" $name [$best getName] $best_estimate $wanted]
  return $best_estimate
}
