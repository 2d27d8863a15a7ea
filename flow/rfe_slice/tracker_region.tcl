# tracker fence
# the CRC's FPDU tracker is a loop through the t_ and m_wb registers. left to
# itself the placer spread it from x = 49 to 184 um among the CRC's datapath,
# and its remainder loop crossed the north band twice (-150.8 ps routed, run
# s24). an exclusive region keeps the loop's registers, the logic that feeds
# them and the registers that feed only that logic together in global
# placement. like the top's bank fences it is removed before the tree, so
# that the tree, repair and hold buffers are legalized freely
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]

proc rfe_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"}
}

# cone of the loop registers' data inputs, back to registers. nets driven by
# a port or with more than 64 loads are reset, test and select trees, which
# stay outside
set ends {}
foreach inst [$block getInsts] {
  if {[regexp {^u_crc32c/(t_|m_wb)} [$inst getName]] && [rfe_sequential $inst]} {
    lappend ends $inst
  }
}
set cone [dict create]
set starts [dict create]
set seen [dict create]
set frontier {}
foreach inst $ends {
  set iterm [$inst findITerm D]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend frontier [$iterm getNet]
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net getITermCount] > 65} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[rfe_sequential $inst]} {
    dict set starts [$inst getName] $inst
    continue
  }
  if {[dict exists $cone [$inst getName]]} {
    continue
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}

# members: the loop registers, the cone, and each register whose every load
# lies in the cone (the tracker's tables), but not the data registers that
# also feed the CRC
set members [dict create]
foreach inst $ends {
  dict set members [$inst getName] $inst
}
dict for {name inst} $cone {
  dict set members $name $inst
}
set tables 0
dict for {name inst} $starts {
  if {[dict exists $members $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  set inside 1
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      incr loads
      if {![dict exists $members [[$load getInst] getName]]} {
        set inside 0
      }
    }
  }
  if {$inside && $loads > 0} {
    dict set members $name $inst
    incr tables
  }
}

# size and place
# the fence holds its cells at 45%, below the slice's 0.56, for the scan,
# repair and hold growth that comes before it is removed. it spans the north
# band above the staging SRAMs, centred where the unfenced placer put the
# loop's registers (median x = 73.6 um in run s24)
set area 0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set top_of_srams [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match *staging* [$inst getName]]} {
    set top_of_srams [expr {max($top_of_srams, [[$inst getBBox] yMax])}]
  }
}
set y0 [expr {$top_of_srams + round(4.32 * $dbu)}]
set y1 [expr {[$core yMax] - round(7.56 * $dbu)}]
set width [expr {$area / 0.45 / ($y1 - $y0)}]
set width [expr {$site_width * int(ceil($width / $site_width))}]
set centre [expr {round(73.6 * $dbu)}]
set x0 [expr {max([$core xMin], $centre - $width / 2)}]
set x0 [expr {[$core xMin] + $site_width * int(($x0 - [$core xMin]) / $site_width)}]
set x1 [expr {$x0 + $width}]
if {$x1 > [$core xMax] || $y1 <= $y0} {
  error "tracker region: the fence does not fit the north band"
}

set region [odb::dbRegion_create $block tracker_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region tracker_group]
dict for {name inst} $members {
  $group addInst $inst
}
puts [format "tracker region: %d cells (%d loop registers, %d in the cone, %d table registers) of %.1f um2 in %.2f x %.2f um at (%.2f, %.2f)" \
  [dict size $members] [llength $ends] [dict size $cone] $tables [expr {$area / $dbu / $dbu}] \
  [expr {$width / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
