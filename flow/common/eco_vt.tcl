# setup repair on the routed database by threshold swaps
# the resizer cannot repair a routed database in place, and the routed slice
# of run s28 missed setup by 45 ps in the CRC tracker where its global routes
# had met it. a cell of another threshold flavour has the same footprint and
# pins, so a swap keeps every wire. each round swaps the combinational cells
# and launching flops of the paths that miss one flavour faster (RVT to LVT,
# LVT to SLVT), while the share of SLVT cells stays under the limit. cells
# that also lie on a path within 10 ps of its hold limit keep their flavour
set eco_dir $::env(RESULTS_DIR)/eco_vt
file mkdir $eco_dir
file delete $eco_dir/swaps.tcl
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  [file join [file dirname [info script]] eco_vt_find.tcl] >@ stdout 2>@ stderr
source $eco_dir/swaps.tcl

set block [ord::get_db_block]
set db [ord::get_db]
foreach swap $::rfe_eco_swaps {
  lassign $swap name target
  set inst [$block findInst $name]
  set master [$db findMaster $target]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    error "eco_vt: cannot swap $name to $target"
  }
}
puts "eco_vt: [llength $::rfe_eco_swaps] cells swapped"
