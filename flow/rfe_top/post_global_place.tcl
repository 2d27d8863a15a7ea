set flow [file dirname [info script]]
set common [file join $flow .. common]
set block [ord::get_db_block]

source [file join $flow port_cells.tcl]

# design rules
# repaired ahead of the spares, so that the spare share counts the buffers
estimate_parasitics -placement
repair_design

# spares, denser beside each table bank
source [file join $flow spares.tcl]

# scan chains, spares included
# the pclk registers take chain 7, as the constraints expect
source [file join $flow scan_stitch.tcl]
global_connect

# scan enable tree
# as in the slice, the resizer leaves scan_en under case analysis unbuffered,
# so its tree is built from the placed sinks, slice pins included
estimate_parasitics -placement
source [file join $common scan_enable_tree.tcl]

# repeaters on the long branches
# the upper levels span the strip, up to 1,000 um, which no single driver
# reaches within the slew limit
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
set step [expr {round($::env(RFE_REPEATER_STEP) * [$block getDbUnitsPerMicron])}]
set repeaters 0
foreach net [$block getNets] {
  if {![string match scan_en_tree_* [$net getName]]} {
    continue
  }
  lassign [tree_centre [$net getFirstOutput]] x0 y0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  foreach sink $sinks {
    lassign [tree_centre $sink] x1 y1
    set hops [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $step}]
    set previous $net
    for {set hop 1} {$hop <= $hops} {incr hop} {
      set fraction [expr {double($hop) / ($hops + 1)}]
      set name scan_en_repeater_$repeaters
      set buffer [odb::dbInst_create $block $repeater $name]
      set out [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out
      $buffer setLocation [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]
      $buffer setPlacementStatus PLACED
      set previous $out
      incr repeaters
    }
    if {$previous ne $net} {
      $sink disconnect
      $sink connect $previous
    }
  }
}
puts "scan_en repeaters: $repeaters"

# test control nets
# both switch in shift, so the long branches are repaired with them free for
# the rest of this session only
estimate_parasitics -placement
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design

global_connect
