set_wire_rc -clock -layer M6

# bank fences
# the fences hold each bank's logic beside its SRAM through placement only.
# clock gate copies, tree buffers and hold buffers join no group, so with the
# fences kept they were legalized outside them, away from their registers,
# and hold repair stopped at the buffer limit (run t28)
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {![string match bank*_group [$group getName]]} {
    continue
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  if {[string match bank*_region [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
puts "rfe: [llength [$block getRegions]] placement regions left"

# clock gates
source [file join [file dirname [info script]] .. common clock_gate_split.tcl]

# macro clock pins
# the table banks and the slices leave the clock net here, and are tapped
# once the register tree is built, the banks a little ahead of the registers
# and each slice by its own insertion delay
set ::rfe_held_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni {fakeram_256x128 rfe_slice}} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::rfe_held_clocks [$inst getName] [[$inst getMaster] getName]
  $pin disconnect
}
puts "rfe: [expr {[llength $::rfe_held_clocks] / 2}] macro clock pins held out of the tree"
