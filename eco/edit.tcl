# netlist edits for a functional ECO on a routed database

# The one instance of a register, by its RTL name and synthesis's suffix. The database keeps the escapes
# of bus brackets, so a name is given as stored, with a backslash before each bracket.
proc eco_instance {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set full [$inst getName]
    if {$full eq $name || [string first "$name\$" $full] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances named $name, not one"
  }
  return [lindex $found 0]
}

# the net on an instance's pin
proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# A new cell with its pins on the named nets, placed at a point for the legalizer to move; the nets are
# kept for rerouting, and the cell for the record.
proc eco_cell {master name point pins} {
  global eco_added eco_touched
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    $iterm connect $net
    lappend eco_touched [$net getName]
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend eco_added $inst
  return $inst
}

# A net's name ends in _net, since a SPEF reader takes a net node named like a cell for that cell's pin.
proc eco_new_net {name} {
  global eco_touched
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  lappend eco_touched ${name}_net
  return $net
}

# the mean location of some instances, in um
proc eco_centre {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  set count [llength $insts]
  return [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
}

# Only the new cells move: fill is taken out, the start cells are locked while the new ones are legalized,
# and the rows are filled again.
proc eco_legalize {fillers} {
  global eco_added
  set block [ord::get_db_block]
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco_added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  filler_placement $fillers
}

# the touched nets' wires taken up and routed again, which fails on any marker
proc eco_reroute {report} {
  global eco_touched
  set block [ord::get_db_block]
  foreach name [lsort -unique $eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -droute_end_iter 24 -verbose 1
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    error "the ECO's route left $markers markers"
  }
  return [llength [lsort -unique $eco_touched]]
}
