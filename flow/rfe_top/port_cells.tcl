# west port logic
# the placer drew the update, notification and APB port registers toward the
# middle of the strip, up to 480 um from their pins (run t20), and the update
# port missed its budget by 370 ps. the cells between each west pin and its
# first registers or clock gates are moved beside the pin, west of bank 0,
# and the detailed placer legalizes them later. buffers count as no level,
# since the long wires already carry repeaters here (run t21). a register is
# moved only where the port reaches it through buffers alone: a register
# that also takes the update sequencer's state stays with the sequencer,
# since moving upd_held west put the bank grant, the sequencer and the
# register 860 um apart in one cycle (-108 ps in run t23). a gate moves
# only with a register or clock gate behind it: in run t24 the input mux of
# upd_held went west while the register stayed, and missed by 806 ps

proc rfe_port_cone {net direction depth {pure 1}} {
  set cells {}
  if {$net eq "NULL" || $depth > 2} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$direction eq "in" && ![$iterm isInputSignal]} {
      continue
    }
    if {$direction eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      lappend cells $inst
      continue
    }
    if {[$master isSequential]} {
      if {$pure} {
        lappend cells $inst
      }
      continue
    }
    # a wide cone is shared logic, not port logic. a gate moves only with a
    # register or clock gate behind it that moves too
    set buffer [expr {[string match {BUF*} [$master getName]] || [string match {INV*} [$master getName]]}]
    set next [expr {$buffer ? $depth : $depth + 1}]
    set still_pure [expr {$pure && $buffer}]
    set behind {}
    if {$direction eq "in"} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getITerms]] <= 33} {
          lappend behind {*}[rfe_port_cone [$out getNet] in $next $still_pure]
        }
      }
    } else {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [llength [[$in getNet] getITerms]] <= 33} {
          lappend behind {*}[rfe_port_cone [$in getNet] out $next $still_pure]
        }
      }
    }
    if {[llength $behind] > 0} {
      lappend cells $inst {*}$behind
    }
  }
  return $cells
}

set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
set placed [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match upd_* $name] && ![string match ntf_* $name] && ![string match apb_* $name]} {
    continue
  }
  # an output register's own inputs come from its unit, and an output has
  # 566 ps to reach its pin, so output registers stay with their units: in
  # run t25 upd_ready, moved west, took its inputs from the sequencer 480 um
  # away and missed by 705 ps
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set direction in
  set column 0
  foreach inst [rfe_port_cone [$bterm getNet] $direction 0] {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    dict set placed [$inst getName] 1
    set x [expr {[$core xMin] + round((3.0 + 2.0 * $column) * $units)}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - $units))}]
    $inst setLocation $x $y
    incr column
    incr moved
  }
}
puts "rfe: $moved port cells moved beside their west pins"
if {$moved == 0} {
  error "rfe: no cell found behind the west ports"
}

