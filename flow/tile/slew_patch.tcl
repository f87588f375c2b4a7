source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl

# Slew repair on the routed tile, the tile's slew stage (flow/tile/slew.sh runs its steps).
# The global route repairs slew last on its estimated parasitics, but extraction of the routed tile can still
# read a long net over the limit: on run T20 the ECO stage read 7 pins over it before its swaps (the worst
# 359.8 ps, against no pin within 10% of the limit at global route). The ECO stage only swaps Vt, so each net
# with a pin within the margin of the limit gets a strong buffer at its driver here. Extraction drops the
# router's patches, so the nets are found in one session (SLEW_STEP=find) and patched on the routed database
# in a second (apply). If the router stops on a pin without access, the second exits with status 3 and a third
# (reroute, with SLEW_LOG naming the second's log) takes up those nets too. It reads TILE_BUILD/8_eco.odb and
# writes TILE_BUILD/8_slew.odb.
set slew_limit 320
set slew_margin 20
set patch_cell BUFx6f_ASAP7_75t_L
set nets_file $build/8_slew_nets.txt

if {$::env(SLEW_STEP) eq "find"} {
  read_timing_views $vts $macros
  read_db $build/8_eco.odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  extract_corners $build/8_slew.spef {slow fast}
  set ::clock_tree_built 1
  read_sdc $sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $build/8_slew.spef
  }
  report_check_types -max_slew -violators -digits 1 > $reports/8_slew_before.electrical.rpt

  # pins within the margin, read from the timer's own report against the tighter limit
  set_max_transition [expr {$slew_limit - $slew_margin}] [current_design]
  set report $reports/8_slew_pins.rpt
  report_check_types -max_slew -violators -digits 1 > $report
  set block [ord::get_db_block]
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew patch: pin $name not found"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      error "slew patch: $name is on [$net getSigType] net [$net getName]"
    }
    lappend nets [$net getName]
  }
  close $stream
  set nets [lsort -unique $nets]
  set stream [open $nets_file w]
  puts -nonewline $stream [join $nets \n]
  close $stream
  puts "slew patch: [llength $nets] nets with a pin over [expr {$slew_limit - $slew_margin}] ps"
  exit 0
}

# A pin that the router names without an access point (DRT-1231) stops it, on nets that were not touched.
# The third session takes up those nets too, on the database written before the route.
if {$::env(SLEW_STEP) eq "reroute"} {
  read_timing_views $vts $macros
  read_db $build/8_slew_preroute.odb
  source $platform/setRC.tcl
  set block [ord::get_db_block]
  set stream [open $::env(SLEW_LOG)]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set names {}
  foreach {-> pin} $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "slew patch: instance of $pin not found"
    }
    lappend names [[[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet] getName]
  }
  if {![llength $names]} {
    error "slew patch: no pin without access in $::env(SLEW_LOG)"
  }
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "slew patch: [llength [lsort -unique $names]] nets of pins without access taken up"
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  detailed_route -output_drc $reports/8_slew_drc.rpt -droute_end_iter 24 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "slew patch: routing violations $violations"
  if {$violations} {
    error "the slew patch's route left $violations markers"
  }
  global_connect
  check_legal
  write_stage $build/8_slew.odb
  exit 0
}

# second session, on the routed database
read_timing_views $vts $macros
read_db $build/8_eco.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set stream [open $nets_file]
set nets [split [string trim [read $stream]] \n]
close $stream

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
set count 0
set touched {}
foreach name $nets {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "slew patch: net $name not found"
  }
  insert_buffer -buffer_cell $patch_cell -net $name -buffer_name slew_patch_$count -net_name slew_patch_net_$count
  lappend touched $name slew_patch_net_$count
  incr count
}
puts "slew patch: $count buffers"

# only the new cells move
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }

# the nets of every cell beside a new one are routed again too, so that no pin is left without access
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match slew_patch_* [$inst getName]]} { lappend new_cells $inst }
}
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach cell $new_cells {
    set near [$cell getBBox]
    if {[$box xMax] + $reach < [$near xMin] || [$box xMin] - $reach > [$near xMax] ||
        [$box yMax] + $reach < [$near yMin] || [$box yMin] - $reach > [$near yMax]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
    }
    break
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "slew patch: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental -congestion_report_file $reports/8_slew.congestion.rpt
write_stage $build/8_slew_preroute.odb
if {[catch {detailed_route -output_drc $reports/8_slew_drc.rpt -droute_end_iter 24 -verbose 1} message]} {
  puts "slew patch: route stopped: $message"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
puts "slew patch: routing violations $violations"
if {$violations} {
  error "the slew patch's route left $violations markers"
}
global_connect
check_legal
write_stage $build/8_slew.odb
