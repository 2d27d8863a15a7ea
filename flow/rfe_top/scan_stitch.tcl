set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)

# clock root of a register, through clock gates and buffers
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# flops by clock
set by_clock {}
set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan_stitch: [$inst getName] has no clock"
  }
  if {![dict exists $roots [$clock_net getName]]} {
    dict set roots [$clock_net getName] [scan_clock_root [$inst findITerm CLK]]
  }
  set root [dict get $roots [$clock_net getName]]
  if {$root eq ""} {
    error "scan_stitch: [$inst getName] has no clock port behind it"
  }
  set box [$inst getBBox]
  dict lappend by_clock $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains per clock port, as pairs in SCAN_CLOCKS, which a single clock may
# leave out
if {[info exists ::env(SCAN_CLOCKS)] && $::env(SCAN_CLOCKS) ne ""} {
  set shares $::env(SCAN_CLOCKS)
} elseif {[dict size $by_clock] == 1} {
  set shares [list [lindex [dict keys $by_clock] 0] $chains]
} else {
  error "scan_stitch: flops on clocks [dict keys $by_clock] need SCAN_CLOCKS"
}
set total 0
foreach {clock count} $shares {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no flops on $clock"
  }
  incr total $count
}
if {$total != $chains || [dict size $by_clock] != [llength $shares] / 2} {
  error "scan_stitch: SCAN_CLOCKS '$shares' does not cover the clocks [dict keys $by_clock] with $chains chains"
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc scan_pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order of a half strip
# the flops are taken in bands of distance from the scan_in pin, across the
# band in alternate directions. Each SI hop loads its flop's functional QN
# net, so the band height is set for the shortest hops, the square root of
# three times the area per flop.
proc scan_snake {entries pin_y climb} {
  set count [llength $entries]
  if {$count < 2} {
    return $entries
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ds [lmap entry $entries {expr {abs([lindex $entry 2] - $pin_y)}}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set depth [expr {max(1, [tcl::mathfunc::max {*}$ds] - [tcl::mathfunc::min {*}$ds])}]
  set height [expr {sqrt(3.0 * $width * $depth / $count)}]
  set keyed {}
  foreach entry $entries {
    set band [expr {int(abs([lindex $entry 2] - $pin_y) / $height)}]
    if {!$climb} {
      set band [expr {-$band}]
    }
    set x [lindex $entry 1]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $entry]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $keyed {lindex $item 2}]
}

# scan ports of each clock, in order along x
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tqn_inverted"
set flavour [lindex [split [[[lindex [lindex [dict values $by_clock] 0] 0 0] getMaster] getName] _] end]
set first_chain 0
foreach {clock count} $shares {
  set ports {}
  for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
    set bterm [scan_port_net $block "scan_in\[$chain\]"]
    lappend ports [list $chain [lindex [scan_pin_centre $bterm] 0]]
  }
  set ports [lsort -integer -index 1 $ports]
  incr first_chain $count

  # each chain ends on the last flop of its strip. The hop to the scan_out
  # pin is timed only in shift, because func leaves the scan ports without a
  # setup check, and a flop taken from the west end would add a hop across
  # the strip that func times on SI
  set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
  set size [llength $flops]
  set index 0
  foreach port $ports {
    set chain [lindex $port 0]
    set start [expr {$index * $size / $count}]
    set end [expr {($index + 1) * $size / $count}]
    incr index
    set strip [lrange $flops $start [expr {$end - 1}]]
    if {![llength $strip]} {
      error "scan_stitch: chain $chain gets no flop"
    }

    # each chain takes a strip of equal count along x, in the order of the
    # scan_in pins, climbs its west half and returns down its east half
    set in_bterm [scan_port_net $block "scan_in\[$chain\]"]
    set out_bterm [scan_port_net $block "scan_out\[$chain\]"]
    set pin_y [lindex [scan_pin_centre $in_bterm] 1]
    set half [expr {[llength $strip] / 2}]
    set west [scan_snake [lrange $strip 0 [expr {$half - 1}]] $pin_y 1]
    set east [scan_snake [lrange $strip $half end] $pin_y 0]
    set order [concat $west $east]

    set previous [$in_bterm getNet]
    set position 0
    foreach entry $order {
      set inst [lindex $entry 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
      puts $report "$chain\t$position\t[$inst getName]\t[expr {($position + 1) % 2}]"
      incr position
    }

    # chain end
    # the port's net loses the tie that held it low before scan
    set out_net [$out_bterm getNet]
    set ties {}
    set shared 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        set shared 1
      }
    }
    if {$shared} {
      set out_net [odb::dbNet_create $block "scan_out_${chain}_port"]
      $out_bterm connect $out_net
    } else {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
    }
    # SDFH has only QN, so each stage inverts, and an odd chain ends on an
    # inverter to pass its input through unchanged
    if {$position % 2} {
      set end_master [$db findMaster INVx2_ASAP7_75t_$flavour]
    } else {
      set end_master [$db findMaster BUFx2_ASAP7_75t_$flavour]
    }
    set end_cell [odb::dbInst_create $block $end_master "scan_out_${chain}_driver"]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $out_net
    set box [[lindex [$out_bterm getBPins] 0] getBBox]
    $end_cell setLocation [$box xMin] [expr {max([[$block getCoreArea] yMin], min([$box yMin], [[$block getCoreArea] yMax] - [$end_master getHeight]))}]
    $end_cell setPlacementStatus PLACED
    puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
  }
}
close $report
