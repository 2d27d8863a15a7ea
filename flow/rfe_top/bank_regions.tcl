# bank regions
# each bank's read register, checks and address adder stay beside its table
# SRAM, on the pin side and a little past it. without a region the placer
# pulled them to the crossbar in the middle of the strip, 200 to 300 um from
# the SRAM (run t27)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + round($::env(RFE_STRIP_HEIGHT) * $dbu)}]
set west [expr {round(60 * $dbu)}]
set east [expr {round(30 * $dbu)}]

set members [dict create]
foreach inst [$block getInsts] {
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
  set box [$inst getBBox]
  set region [odb::dbRegion_create $block bank${index}_region]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {max([$core xMin], [$box xMin] - $west)}] [$core yMin] \
    [expr {min([$core xMax], [$box xMax] + $east)}] $strip_top
  set group [odb::dbGroup_create $region bank${index}_group]
  foreach member [dict get $members $index] {
    $group addInst $member
  }
  puts "bank regions: u_bank$index, [llength [dict get $members $index]] cells beside [$inst getName]"
}
