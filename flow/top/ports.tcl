# registers at the pins and at the tiles' bus

proc is_register { inst } {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master isSequential]}
}

proc is_repeater { inst } {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc bterm_center { bterm } {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the register that drives a net, through buffers and inverters only
proc driving_register { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    }
    if { [is_register $driver] } {
      return $driver
    }
    if { ![is_repeater $driver] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# registers on the paths of the named ports, each with its ports' pin centres
proc port_registers { patterns } {
  set found [dict create]
  foreach port [get_ports $patterns] {
    set bterm [$::block findBTerm [get_full_name $port]]
    set center [bterm_center $bterm]
    if { [get_property $port direction] eq "input" } {
      set registers {}
      foreach cell [get_fanout -from $port -endpoints_only -flat -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if { [is_register $inst] } {
          lappend registers $inst
        }
      }
    } else {
      set registers [driving_register [$bterm getNet]]
    }
    foreach inst $registers {
      dict lappend found $inst $center
    }
  }
  return $found
}

# registers that drive the tiles' broadcast inputs
proc bus_registers { tiles patterns } {
  set found {}
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if { ![$iterm isInputSignal] || ![matches_any [[$iterm getMTerm] getName] $patterns] } {
        continue
      }
      set inst [driving_register [$iterm getNet]]
      if { $inst ne "" } {
        dict set found [$inst getName] $inst
      }
    }
  }
  # by name, since an object's handle holds its address, which changes from run to run
  lmap name [lsort [dict keys $found]] { dict get $found $name }
}

# slots on a coarse lattice of the rows, two rows apart, so that buffers fit between the registers
proc slot_lattice { step_x step_y } {
  global block slot
  set core [$block getCoreArea]
  set slot(x0) [$core xMin]
  set slot(y0) [$core yMin]
  set slot(dx) [expr {round($step_x * $::dbu)}]
  set slot(dy) [expr {round($step_y * $::dbu)}]
  set slot(rows) [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend slot(rows) [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set slot(taken) [dict create]
}

proc slot_orient { i j width } {
  global slot
  set x [expr {$slot(x0) + $i * $slot(dx)}]
  set y [expr {$slot(y0) + $j * $slot(dy)}]
  if { ![dict exists $slot(rows) $y] } {
    return ""
  }
  foreach span [dict get $slot(rows) $y] {
    lassign $span low high orient
    if { $x >= $low && $x + $width <= $high } {
      return $orient
    }
  }
  return ""
}

# the free slot nearest a point, searched in widening squares
proc take_slot { inst x y } {
  global slot
  set width [[$inst getMaster] getWidth]
  foreach radius {4 8 16 32 64 128} {
    set reach [expr {$radius * $::dbu}]
    set best ""
    for { set i [expr {int(floor(($x - $reach - $slot(x0)) / double($slot(dx))))}] } \
      { $slot(x0) + $i * $slot(dx) <= $x + $reach } { incr i } {
      for { set j [expr {int(floor(($y - $reach - $slot(y0)) / double($slot(dy))))}] } \
        { $slot(y0) + $j * $slot(dy) <= $y + $reach } { incr j } {
        if { [dict exists $slot(taken) $i,$j] } {
          continue
        }
        set center_x [expr {$slot(x0) + $i * $slot(dx) + $width / 2}]
        set center_y [expr {$slot(y0) + $j * $slot(dy)}]
        set distance [expr {hypot($center_x - $x, $center_y - $y)}]
        if { $distance > $reach || ($best ne "" && $distance >= [lindex $best 0]) } {
          continue
        }
        set orient [slot_orient $i $j $width]
        if { $orient ne "" } {
          set best [list $distance $i $j $orient]
        }
      }
    }
    if { $best ne "" } {
      lassign $best distance i j orient
      dict set slot(taken) $i,$j 1
      $inst setOrient $orient
      $inst setLocation [expr {$slot(x0) + $i * $slot(dx)}] [expr {$slot(y0) + $j * $slot(dy)}]
      $inst setPlacementStatus FIRM
      return $distance
    }
  }
  error "no free slot within 128 um of [$inst getName]"
}

# Registers are placed nearest their ports' mean pin centre, in the order of
# that centre along the edge, and held FIRM until global placement is done.
proc place_port_registers { registers } {
  set order {}
  dict for {inst centers} $registers {
    set x [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 0}]] / double([llength $centers])}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $centers {lindex $point 1}]] / double([llength $centers])}]
    lappend order [list $inst $x $y]
  }
  set farthest 0.0
  foreach entry [lsort -real -index 2 [lsort -real -index 1 $order]] {
    lassign $entry inst x y
    set farthest [expr {max($farthest, [take_slot $inst $x $y])}]
  }
  return [expr {$farthest / $::dbu}]
}

proc place_registers_at { registers x y } {
  set farthest 0.0
  foreach inst $registers {
    set farthest [expr {max($farthest, [take_slot $inst [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]])}]
  }
  return [expr {$farthest / $::dbu}]
}

# the point where the spine crosses the middle channel, from the tiles' places
proc spine_crossing { tiles } {
  set west {}
  set east {}
  set bottoms {}
  set tops {}
  foreach tile $tiles {
    set box [$tile getBBox]
    if { [$tile getOrient] eq "R0" } {
      lappend west [$box xMax]
    } else {
      lappend east [$box xMin]
    }
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  set x [expr {([tcl::mathfunc::max {*}$west] + [tcl::mathfunc::min {*}$east]) / 2.0 / $::dbu}]
  set bottoms [lsort -integer -unique $bottoms]
  set tops [lsort -integer -unique $tops]
  set middle [expr {[llength $bottoms] / 2}]
  set y [expr {([lindex $tops [expr {$middle - 1}]] + [lindex $bottoms $middle]) / 2.0 / $::dbu}]
  list $x $y
}
