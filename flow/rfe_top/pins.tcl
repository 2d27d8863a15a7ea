set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 111 "no port matches $pattern"
  }
  return $names
}

proc constrain {pattern edge from to} {
  set_io_pin_constraint -pin_names [ports_matching $pattern] -region [format "%s:%.3f-%.3f" $edge $from $to]
}

# macro extents by index
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set extent [list [um [$box xMin]] [um [$box xMax]]]
  if {[regexp {u_slice(\d)} [$inst getName] -> index] && [[$inst getMaster] getName] eq "rfe_slice"} {
    set slice($index) $extent
  } elseif {[regexp {bank(\d)} [$inst getName] -> index] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank($index) $extent
  }
}

# placement pins of each slice
foreach index {0 1 2 3} {
  set xs {}
  foreach iterm [[$block findInst u_slice$index] getITerms] {
    if {[string match plc_* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set xs [lsort -real $xs]
  set placement_mid($index) [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
}

# ingress above its slice, write port below its own logic east of the bank.
# each write port's pins stand under the middle of its slice's placement
# pins, because its rotator joins every placement byte to every host byte.
# left free in the 158 um east of the bank, the pin placer put ports 2 and
# 3 at the west end and 0 and 1 at the east end, and write port 3, spread
# over 150 um, missed setup at placement by 849 ps against 111 ps for port 1
# (run t41)
set write_pin_width 48.0
foreach index {0 1 2 3} {
  lassign $slice($index) slice_x0 slice_x1
  lassign $bank($index) bank_x0 bank_x1
  constrain "^ing${index}_" top $slice_x0 $slice_x1
  set x0 [expr {max($bank_x1 + 2.0, $placement_mid($index) - $write_pin_width / 2.0)}]
  set x1 [expr {min($slice_x1 - 6.0, $x0 + $write_pin_width)}]
  constrain "^dma${index}_" bottom $x0 $x1
}

# core clock and reset at the middle of the south edge
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2.0}]
constrain {^(clk|rst_n)$} bottom [expr {$middle - 4.0}] [expr {$middle + 4.0}]

# control, table, test and apb ports on the west edge of the strip
set strip_y0 [um [$core yMin]]
set strip_y1 [expr {$strip_y0 + $::env(RFE_STRIP_HEIGHT)}]
constrain {^(apb_|upd_|ntf_|scan_|test_mode$|pclk$|presetn$)} left $strip_y0 $strip_y1

place_pins -hor_layers M4 -ver_layers M5
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    utl::error FLW 112 "port [$bterm getName] has no place"
  }
}
