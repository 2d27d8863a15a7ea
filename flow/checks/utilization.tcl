# the top's own region is the core less the footprints of its partitions.
# cells count with their taps and without fill, and memories count as the
# level's own area

proc check_area {master} {
  return [expr {[$master getWidth] * double([$master getHeight])}]
}

proc measure_utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy])}]
  if {$core_area <= 0 || ![llength [$block getRows]]} {
    error "utilization: [$block getName] has no core or no rows"
  }
  set cells 0.0
  set memories 0.0
  set partitions 0.0
  set partition_names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[string match fakeram* [$master getName]]} {
        set memories [expr {$memories + [check_area $master]}]
      } else {
        set partitions [expr {$partitions + [check_area $master]}]
        lappend partition_names [$inst getName]
      }
    } elseif {[$master isCore] && ![$master isFiller]} {
      set cells [expr {$cells + [check_area $master]}]
    }
  }
  set level [dict create \
    core_um2 [expr {$core_area / $um2}] \
    cells_um2 [expr {$cells / $um2}] \
    memories_um2 [expr {$memories / $um2}] \
    partitions_um2 [expr {$partitions / $um2}] \
    partitions $partition_names]
  dict set level level_pct [expr {100.0 * ($cells + $memories + $partitions) / $core_area}]
  dict set level region_um2 [expr {($core_area - $partitions) / $um2}]
  dict set level region_pct [expr {100.0 * ($cells + $memories) / ($core_area - $partitions)}]
  return $level
}

proc print_utilization {name level} {
  puts [format "utilization %s core %.1f um2 cells %.1f um2 memories %.1f um2 partitions %.1f um2" $name \
    [dict get $level core_um2] [dict get $level cells_um2] [dict get $level memories_um2] [dict get $level partitions_um2]]
  puts [format "utilization %s level %.2f%%" $name [dict get $level level_pct]]
  if {[llength [dict get $level partitions]]} {
    puts [format "utilization %s region %.2f%% of %.1f um2 outside %d partitions" $name \
      [dict get $level region_pct] [dict get $level region_um2] [llength [dict get $level partitions]]]
  }
}
