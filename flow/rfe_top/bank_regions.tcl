# bank fences
# each bank's read register, checks and address adder stay in a column
# beside its table SRAM's pin edge. without one the placer pulled them to the
# crossbar in the middle of the strip, 200 to 300 um from the SRAM (run t27).
# the global placer honours only exclusive regions, and an inclusive region
# of 107 x 95 um left the cells where the placer had put them, so the
# detailed placer could not bring them in (run t28)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

# the fence is sized for its cells at 30% density, since scan flops and hold
# buffers still grow them, and is never narrower than 5 um
set fence_density 0.30
set fence_min_width [expr {round(5.0 * $dbu)}]

# the E2 registers and their gates stay out of the fence, because the
# crossbar's grant reaches them in the same cycle from all four slices. in
# the fence they drew the grant logic's long wire twice (-249 ps placed, run
# t28)
set members [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_bank\d\.(e2(_|\\?\[)|u_e2_gate\.|u_row_gate\.)} [$inst getName]]} {
    continue
  }
  if {[regexp {^u_bank(\d)\.} [$inst getName] -> index] && [[$inst getMaster] getType] eq "CORE"} {
    dict lappend members $index $inst
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![regexp {bank(\d)} [$inst getName] -> index]} {
    continue
  }
  if {![dict exists $members $index]} {
    error "bank regions: no cells of u_bank$index"
  }
  set area 0
  foreach member [dict get $members $index] {
    set master [$member getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  set width [expr {max($fence_min_width, $area / $fence_density / $height)}]
  set width [expr {$site_width * int(ceil($width / $site_width))}]

  # pins face west in R0 and east when mirrored
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $width}]
  } else {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $width}]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    error "bank regions: the fence of u_bank$index leaves the core"
  }

  set region [odb::dbRegion_create $block bank${index}_region]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region bank${index}_group]
  foreach member [dict get $members $index] {
    $group addInst $member
  }
  puts [format "bank regions: u_bank%d, %d cells of %.1f um2 in %.2f x %.2f um beside %s" $index \
    [llength [dict get $members $index]] [expr {$area / $dbu / $dbu}] [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}] [$inst getName]]
}
