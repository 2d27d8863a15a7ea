read_db $::env(ECO_DB)
set block [ord::get_db_block]

# routed database
# global routes are kept up to date from here on, so that only the rewired
# nets are routed again
set routed [expr {[info exists ::env(ECO_LAYERS)] && $::env(ECO_LAYERS) ne ""}]
if {$routed} {
  set_global_routing_layer_adjustment $::env(ECO_LAYERS) 0.25
  set_routing_layers -signal $::env(ECO_LAYERS)
  global_route -start_incremental
}

proc eco_snapshot {block} {
  set cells {}
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins "$name/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return [list $cells $pins]
}

lassign [eco_snapshot $block] cells_before pins_before
source $::env(ECO_SCRIPT)
lassign [eco_snapshot $block] cells_after pins_after

# cells
set failures {}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    lappend failures "removed $name"
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  lassign [dict get $cells_after $name] new_master new_x new_y new_orient
  if {$master ne $new_master} {
    lappend failures "resized $name $master -> $new_master"
  }
  if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
    lappend failures "moved $name ($x $y $orient) -> ($new_x $new_y $new_orient)"
  }
}
foreach name [dict keys $cells_after] {
  if {![dict exists $cells_before $name]} {
    lappend failures "added $name [lindex [dict get $cells_after $name] 0]"
  }
}

# connections
# a spare counts as a gate of the change when its output was open before and
# is connected after
set touched {}
set clock_pins {}
dict for {pin net} $pins_after {
  set old [dict get $pins_before $pin]
  if {$old eq $net} {
    continue
  }
  set inst_name [join [lrange [split $pin /] 0 end-1] /]
  dict lappend touched $inst_name "[lindex [split $pin /] end]: '$old' -> '$net'"
  set inst [$block findInst $inst_name]
  set mterm [[$inst getMaster] findMTerm [lindex [split $pin /] end]]
  if {[$mterm getSigType] eq "CLOCK"} {
    lappend clock_pins $pin
  }
}
set gates {}
dict for {inst_name changes} $touched {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set pin "$inst_name/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] && [dict get $pins_before $pin] eq "" && [dict get $pins_after $pin] ne ""} {
      lappend gates $inst_name
    }
  }
}
foreach pin $clock_pins {
  lappend failures "clock pin rewired $pin"
}

# report
set report [open $::env(ECO_REPORT) w]
puts $report "database $::env(ECO_DB)"
puts $report "script $::env(ECO_SCRIPT)"
puts $report "cells before [dict size $cells_before], after [dict size $cells_after]"
puts $report "gates [llength $gates]"
foreach name $gates {
  puts $report "  gate $name [lindex [dict get $cells_after $name] 0]"
}
puts $report "instances touched [dict size $touched]"
dict for {name changes} $touched {
  puts $report "  $name [lindex [dict get $cells_after $name] 0]"
  foreach change $changes {
    puts $report "    $change"
  }
}
puts $report "added, removed, moved or resized [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
puts [exec cat $::env(ECO_REPORT)]

if {[llength $failures] > 0 || [llength $gates] == 0 || [llength $gates] > 30} {
  error "eco: [llength $failures] cell changes, [llength $gates] gates"
}

# routing
# the rewired nets lose their wires and are routed again
if {$routed} {
  set rewired {}
  dict for {pin net} $pins_after {
    set old [dict get $pins_before $pin]
    if {$old ne $net} {
      lappend rewired {*}[lsearch -all -inline -not [list $old $net] ""]
    }
  }
  # every net on an SE pin is routed again too, since the detailed router
  # stopped on scan enable pins of untouched nets read back from disk
  # (DRT-1231 in runs s13 and s20b)
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend rewired [[$iterm getNet] getName]
    }
  }
  foreach name [lsort -unique $rewired] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion

  # a stop is not followed by a second route in the same session, which
  # left 3,459 violations in run s20b's hold round
  set route_log [file rootname $::env(ECO_OUT)]_route.log
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $::env(ECO_DRC) -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set channel [open $route_log]
    set pin_names [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    error "eco: detailed routing failed ($message) at [dict values $pin_names]"
  }
}

write_db $::env(ECO_OUT)
