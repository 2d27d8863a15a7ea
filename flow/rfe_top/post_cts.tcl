set block [ord::get_db_block]

# clock pin buffer
# the slice trunks and bank taps join the clock after the balance has set
# their target. hung on the port's own net they loaded it to 32 fF and 262 ps
# of slew, which made the top's registers about 165 ps later than the slice
# pins (run t30), so the port drives one strong buffer and the tree and the
# taps hang on its output
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] clk_pin_buffer]
set buffered_net [odb::dbNet_create $block clk_pin_buffered]
$buffered_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered_net
}
[$pin_buffer findITerm A] connect $port_net
[$pin_buffer findITerm Y] connect $buffered_net
set pin_box [$clock_port getBBox]
$pin_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$pin_buffer setPlacementStatus PLACED
detailed_placement

source [file join [file dirname [info script]] .. common clock_leaf_merge.tcl]
source [file join [file dirname [info script]] .. common clock_leaf_balance.tcl]
detailed_placement

set units [$block getDbUnitsPerMicron]

# slice insertion delay
# the mean of the shortest and longest clock path of the slow view
set view [open $::env(RFE_SLICE_LIB_SLOW)]
set text [read $view]
close $view
set paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    error "rfe: no $type in $::env(RFE_SLICE_LIB_SLOW)"
  }
  lappend paths $value
}
set insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
if {$insertion < 50 || $insertion > 1000} {
  error "rfe: slice insertion delay of $insertion ps from its view is not plausible"
}

# mean register arrival at the top
proc rfe_register_mean {block} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$arrival ne "" && [string is double $arrival]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "rfe: no top register has a clock arrival"
  }
  return [expr {$sum / $count}]
}
set_propagated_clock [get_clocks clk]
set mean [rfe_register_mean $block]
puts [format "rfe: top registers at %.1f ps, slice insertion %.1f ps" $mean $insertion]

# clock taps
# the top's clock nets route on M5 to M7, so its trunk hops may be 100 um
# long. with 60 um hops the trunks to slices 0 and 3 came 64 ps later than
# wanted (run t23)
set ::rfe_tap_reach 100.0
set root $buffered_net
source [file join [file dirname [info script]] .. common clock_tap.tcl]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# the banks about 40 ps ahead of the top's registers, so that their input
# hold is met by arrival, and each slice by its own insertion delay
proc rfe_tap_wanted {master mean insertion} {
  if {$master eq "rfe_slice"} {
    return [expr {$mean - $insertion}]
  }
  return [expr {$mean - 40.0}]
}

# the taps load the nets that they hang on, and a tap's pin came 40 to 69 ps
# after its estimate (run t32), so each tap aims 60 ps early and is then
# trimmed by delay buffers in front of it
foreach {name master} $::rfe_held_clocks {
  set wanted [rfe_tap_wanted $master $mean $insertion]
  rfe_tap $block $root [$block findInst $name] [expr {$wanted - 60.0}] $tap_master
}
global_connect
detailed_placement

# tap trim
set mean [rfe_register_mean $block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach {name master} $::rfe_held_clocks {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival >= [rfe_tap_wanted $master $mean $insertion] - 10.0} {
      continue
    }
    set tap [$block findInst ${name}_clock_tap]
    set input [$tap findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master ${name}_clock_trim_$round]
    set delay_net [odb::dbNet_create $block ${name}_clock_trim_${round}_net]
    $delay_net setSigType CLOCK
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    set box [$tap getBBox]
    $delay setLocation [$box xMin] [$box yMin]
    $delay setPlacementStatus PLACED
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
global_connect
detailed_placement

set mean [rfe_register_mean $block]
puts [format "rfe: top registers at %.1f ps with the taps in place" $mean]
foreach {name master} $::rfe_held_clocks {
  puts [format "rfe: %s clock pin at %.1f ps, wanted at %.1f ps" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] [rfe_tap_wanted $master $mean $insertion]]
}

# timing repair
# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(RFE_TOP_SDC)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
global_connect
