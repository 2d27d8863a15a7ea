# clock wires
# the tree is routed on M5, whose resistance is far below the platform's
# default clock estimate
set_wire_rc -clock -layer M5

source [file join [file dirname [info script]] .. common clock_gate_split.tcl]

# SRAM clock pins
# the tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. their clock pins leave the clock net here and
# are tapped onto the register tree once it is built
set ::rfe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::rfe_sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "rfe: [expr {[llength $::rfe_sram_clocks] / 2}] SRAM clock pins held out of the tree"
