# ECO rounds on routed databases, sourced after backend.tcl

proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# One ECO round on a routed database, timed on its extracted parasitics
# Fillers come out (where there are any), repair runs on the extracted timing, new and moved cells are legalized, the wires of every
# net whose pins were touched are destroyed and routed again, and the rows are filled again where a filler list is given. Unchanged
# cells are locked while the new ones are legalized, so that only new and resized cells move.
proc eco_round {spef corners setup_margin hold_margin fill_cells} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 90
  free_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_utilization 90
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
  global_route -end_incremental
  detailed_route -verbose 1
  if {[llength $fill_cells]} {
    filler_placement $fill_cells
  }
  global_connect
  return $changed
}

# markers in a detailed-route report, which fails when the report is missing
proc drt_markers {path} {
  set stream [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
