set start_db $::env(HOLD_DB)
set round_dir $::env(HOLD_DIR)
set parasitics {
  foreach corner {slow fast} {
    read_spef -corner $corner $round_dir/vjet_top.spef
  }
}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

# hold patch on the routed database
# Every register or tile input pin short of its hold margin gets a delay cell at the pin, where setup at SS
# has room for it. The pins come from two analyses of this round's extraction: this session's, with the
# tiles' timing views as sign-off reads them, and the flat sessions' of the whole chip, which see each
# tile's earliest clock-to-output path where the views give its latest. Only the new cells are legalized,
# and the nets that they touch are routed again.
set view_margin 8
set flat_margin $::env(HOLD_FLAT_MARGIN)
set setup_floor 50
set round $::env(HOLD_ROUND)

# late paths of the flat sessions
# A tile input's setup check in the tile's view can read better than the tile's netlist (run P13 at SS:
# +16.0 ps with the views, -21.9 ps flat on a broadcast register into tile 7). The top's RVT cells on the
# flat sessions' late paths take their LVT twins, which keep the layout, ahead of the hold analysis, so
# that any hold cost is patched in this round.
set swaps 0
foreach list [glob -nocomplain $round_dir/*.speed] {
  set stream [open $list]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    set name [lindex $line 0]
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "late cell $name not found in the top's database"
    }
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_R$} $cell -> base] || [string match ICG* $cell]} continue
    set clock 0
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input" && [sta::is_clock $pin]} { set clock 1 }
    }
    if {$clock || [get_lib_cells -quiet ${base}_ASAP7_75t_L] eq ""} continue
    if {![replace_cell $inst ${base}_ASAP7_75t_L]} {
      error "replace_cell refused $name to ${base}_ASAP7_75t_L"
    }
    incr swaps
  }
  close $stream
}
puts "hold patch round $round: $swaps cells to LVT on the flat sessions' late paths"

# {pin {shortfall source}} of each pin short of its margin
# An endpoint without a hierarchy divider is a port, which gets no cell.
set short {}
proc note_short {pin shortfall source} {
  upvar short short
  if {![dict exists $short $pin] || [lindex [dict get $short $pin] 0] < $shortfall} {
    dict set short $pin [list $shortfall $source]
  }
}

# sign-off's view of the top
# A later find_timing_paths frees the path ends of an earlier one, so the pins and slacks are read first.
set view_short {}
foreach scene {fast slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $view_margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend view_short [get_full_name [get_property $path endpoint]] [get_property $path slack] $scene
  }
}
set unpatched {}
foreach {name slack scene} $view_short {
  if {[string first / $name] < 0} {
    lappend unpatched [list $name $slack "view $scene, port"]
    continue
  }
  note_short $name [expr {$view_margin - $slack}] "view $scene [format %.1f $slack]"
}

# the flat sessions
foreach list [glob -nocomplain $round_dir/*.pins] {
  set session [file rootname [file tail $list]]
  set stream [open $list]
  foreach line [split [string trim [read $stream]] \n] {
    if {$line eq ""} continue
    lassign $line target slack endpoint
    if {[string match unpatchable:* $target] || [string first / $target] < 0} {
      lappend unpatched [list $endpoint $slack "flat $session"]
      continue
    }
    note_short $target [expr {$flat_margin - $slack}] "flat $session [format %.1f $slack] at $endpoint"
  }
  close $stream
}

# the delay cell for a shortfall in ps, from the kit's hold buffers at FF
proc hold_patch_cell {shortfall} {
  foreach {limit cell} {8 HB1xp67 16 HB2xp67 24 HB3xp67} {
    if {$shortfall <= $limit} { return ${cell}_ASAP7_75t_R }
  }
  return HB4xp67_ASAP7_75t_R
}

# An input pin on the pin's shortest path at FF, nearest the pin, whose latest path at SS keeps the setup floor,
# as {name setup}, or nothing. Run P19 left the global route with hold misses of up to 5.5 ps at FF into
# u_vertex.u_peak.quarter_value, whose D pins kept 13 ps of setup, while an inner pin of the same short path
# (_36345_/A) kept 558 ps: a cell there delays the short path alone.
proc upstream_pin {pin floor} {
  set path [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
  if {$path eq ""} { return "" }
  # the points' pins are read before the next search frees the path
  set pins {}
  foreach point [get_property $path points] { lappend pins [get_property $point pin] }
  foreach candidate [lreverse [lrange $pins 0 end-1]] {
    set name [get_full_name $candidate]
    if {[get_property $candidate direction] ne "input" || [string first / $name] < 0} continue
    set iterm [sta::sta_to_db_pin $candidate]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set setup_path [lindex [find_timing_paths -through $candidate -path_delay max -scenes slow] 0]
    set setup [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
    if {$setup >= $floor} { return [list $name $setup] }
  }
  return ""
}

# setup room at each pin, read before any change
# A pin without that room is patched upstream, on its shortest path, where there is. Pins that share an upstream
# pin get one cell, for the largest shortfall.
set patches [dict create]
dict for {name item} $short {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "hold patch pin $name not found in the top's database"
  }
  set setup_path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  set setup [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
  lassign $item shortfall source
  if {$setup < $setup_floor} {
    set upstream [upstream_pin $pin $setup_floor]
    if {$upstream ne ""} {
      lassign $upstream upstream_name upstream_setup
      set source "$source, upstream of $name (setup [format %.1f $setup] ps there)"
      set name $upstream_name
      set setup $upstream_setup
    }
  }
  if {![dict exists $patches $name] || [lindex [dict get $patches $name] 0] < $shortfall} {
    dict set patches $name [list $shortfall $source $setup]
  }
}
set targets {}
dict for {name item} $patches {
  lassign $item shortfall source setup
  lappend targets [list $name [sta::find_pin $name] $shortfall $source $setup]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend placed $inst }
}
set count 0
set skipped 0
set touched {}
# The route's own markers: the detailed route of run P19 ended with 6, where nets meet tile 4's east edge
# (a short and end-of-line keep-outs on M6 between net5522 and tile 4's pin tjet_data[217], and an M2
# spacing of net8064 to the tile), and the round's route still had 6 after five of its iterations. The first
# round takes up every net that a marker of the route's report names, so that both routers route it anew.
set marker_nets {}
if {$round == 0} {
  set stream [open $reports/8_route.drc.rpt]
  foreach line [split [read $stream] \n] {
    # the names stay as the report gives them: a bus bit of the top reads tjet_data\[217\] in the database
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      lappend marker_nets $name
    }
  }
  close $stream
  set marker_nets [lsort -unique $marker_nets]
  foreach name $marker_nets {
    if {[$block findNet $name] eq "NULL"} {
      error "net $name of the route's markers not found"
    }
  }
}
lappend touched {*}$marker_nets
set stream [open $reports/9_hold_patch_$round.rpt w]
puts $stream "hold patch round $round: margins $view_margin ps (views) and $flat_margin ps (flat), setup floor $setup_floor ps at SS"
source $flow_dir/routing.tcl
global_routing_layers
global_route -start_incremental
foreach target [lsort -index 0 $targets] {
  lassign $target name pin shortfall source setup
  if {$setup < $setup_floor} {
    puts $stream "$name: short by [format %.1f $shortfall] ps ($source), setup [format %.1f $setup] ps, left"
    incr skipped
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$inst getLocation] x y
  }
  set cell [hold_patch_cell $shortfall]
  lappend touched [[$iterm getNet] getName]
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_patch_${round}_$count -net_name hold_patch_net_${round}_$count
  puts $stream "$name: short by [format %.1f $shortfall] ps ($source), setup [format %.1f $setup] ps, $cell"
  incr count
}
foreach item $unpatched {
  puts $stream "[lindex $item 0]: hold [format %.1f [lindex $item 1]] ps ([lindex $item 2]), no pin to patch"
}
puts $stream "delay cells: $count; pins left for setup: $skipped; endpoints without a pin: [llength $unpatched]; cells to LVT: $swaps"
close $stream
puts "hold patch round $round: [llength $targets] pins short, $count delay cells, $skipped left for setup, [llength $unpatched] without a pin"
puts "hold patch round $round: [llength $marker_nets] nets of the route's markers taken up"

set counter [open $round_dir/patch.count w]
puts $counter [expr {$count + $swaps + [llength $marker_nets]}]
close $counter
if {!$count && ![llength $marker_nets]} {
  global_route -end_incremental
  if {$swaps} {
    write_stage $::env(HOLD_OUT)
  }
  exit 0
}

# only the new cells move
foreach inst $placed { $inst setPlacementStatus LOCKED }
detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }

# The router stopped on run P13 with pins left without an access point (DRT-1231), so the signal nets of
# every cell beside a new one are routed again too.
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match hold_patch_${round}_* [$inst getName]]} { lappend new_cells $inst }
}
set reach [expr {round(1.0 * $dbu)}]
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
proc take_up {names} {
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
take_up $touched
puts "hold patch round $round: [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental -congestion_report_file $reports/9_hold_patch_$round.congestion.rpt

# A pin that the router names without an access point stops it. In this session a second try kept 65
# markers (P13), so the database goes to a fresh session (hold_reroute.tcl) with those pins' nets named.
write_stage $round_dir/preroute.odb
detailed_routing_layers
if {[catch {detailed_route -output_drc $reports/9_hold_patch_$round.drc.rpt -droute_end_iter 24 -verbose 1} message]} {
  set stream [open $round_dir/patch.log]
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
    error "the hold patch's route stopped: $message"
  }
  set stream [open $round_dir/no_access.txt a]
  puts $stream [join [lsort -unique $names] \n]
  close $stream
  puts "hold patch round $round: route stopped on [llength [lsort -unique $names]] nets of pins without access"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
puts "hold patch round $round: routing violations $violations"
if {$violations} {
  error "the hold patch's route left $violations markers"
}
global_connect
check_legal
write_stage $::env(HOLD_OUT)
