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

# The ECO's route can stop on a pin that it finds without an access point (DRT-1231), on a net that the
# change did not touch, and a second try in the same session kept its markers on the top's hold patch. The
# database before detailed routing is therefore kept, and the route runs again in a fresh session
# (ECO_RESUME=1) with the nets of the named pins taken up too. eco/run.sh runs the sessions.
proc eco_resumed {} {
  return [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
}

proc eco_start_db {start} {
  if {[eco_resumed]} {
    return $::env(ECO_BUILD)/eco_preroute.odb
  }
  return $start
}

proc eco_take_up {names} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# the touched nets' wires taken up and routed again, which fails on any marker
proc eco_reroute {report start_cells} {
  global eco_touched
  set build $::env(ECO_BUILD)
  eco_take_up $eco_touched
  global_route -end_incremental
  set count [llength [lsort -unique $eco_touched]]
  set stream [open $build/eco_preroute.txt w]
  puts $stream "$start_cells $count"
  close $stream
  write_stage $build/eco_preroute.odb
  eco_detailed_route $report
  return $count
}

proc eco_resume {report} {
  global eco_added start_cells
  set build $::env(ECO_BUILD)
  set stream [open $build/eco_preroute.txt]
  lassign [read $stream] start_cells count
  close $stream
  set eco_added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]]} { lappend eco_added $inst }
  }
  set stream [open $build/no_access.txt]
  set names [split [string trim [read $stream]] \n]
  close $stream
  eco_take_up $names
  puts "eco route again: [llength [lsort -unique $names]] nets of pins without access taken up"
  eco_detailed_route $report
  return $count
}

proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  if {[catch {detailed_route -output_drc $report -droute_end_iter 24 -verbose 1} message]} {
    set stream [open $::env(ECO_SESSION_LOG)]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set names {}
    foreach {-> pin} $pins {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
    }
    if {![llength $names]} {
      error "the ECO's route stopped: $message"
    }
    set stream [open $::env(ECO_BUILD)/no_access.txt a]
    puts $stream [join [lsort -unique $names] \n]
    close $stream
    puts "eco route stopped on [llength [lsort -unique $names]] nets of pins without access"
    exit 3
  }
  set markers [drt::detailed_route_num_drvs]
  if {$markers} {
    error "the ECO's route left $markers markers"
  }
}
