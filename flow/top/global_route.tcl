set start_db $::env(TOP_BUILD)/6_cts.odb
set parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

source $flow_dir/routing.tcl

# Delay cells at the registers whose hold paths start in a tile, placed beside the register so that the tile's
# own driver keeps the long wire. Run P22's first global route gave these registers the same margin through hold
# uncertainty at their clock pins, and repair_timing put its HB4xp67 cells at the tile's pins, where they drove
# the wire to the merger: 74 pins read over the slew limit, up to 8.8 times it, and 2 were still over after
# four rounds. Each register whose hold path from a tile reads under `target` gets up to three cells at its
# input, each sized by the shortfall and timed again, while its setup slack at SS keeps four times the
# shortfall over `setup_floor`. The pins, slacks and cells go to `report`; returns the number of cells.
proc tile_hold_cell {shortfall} {
  foreach {limit cell} {8 HB1xp67 16 HB2xp67 24 HB3xp67} {
    if {$shortfall <= $limit} { return ${cell}_ASAP7_75t_R }
  }
  return HB4xp67_ASAP7_75t_R
}
proc patch_tile_fed_hold {target setup_floor report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # the pins and slacks are read before the next search frees the paths
  set ends {}
  foreach path [find_timing_paths -from [get_cells -filter "ref_name == $::tile_master"] -path_delay min \
                  -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    lappend ends $end [get_property $path slack]
  }
  set stream [open $report w]
  puts $stream "registers fed by a tile under [format %.1f $target] ps of hold: [expr {[llength $ends] / 2}]"
  set count 0
  set left 0
  foreach {pin slack} $ends {
    set name [get_full_name $pin]
    set before $slack
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      puts $stream "$name: hold [format %.1f $slack] ps, a block's pin, left"
      incr left
      continue
    }
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set cells {}
    set setup 1e6
    while {$slack < $target && [llength $cells] < 3} {
      set shortfall [expr {$target - $slack}]
      set setup_path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
      set setup [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
      if {$setup - 4 * min($shortfall, 32.0) < $setup_floor} break
      set cell [tile_hold_cell $shortfall]
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name tile_hold_$count -net_name tile_hold_net_$count
      incr count
      lappend cells [string map {_ASAP7_75t_R ""} $cell]
      set slack [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    }
    if {$slack < $target} { incr left }
    puts $stream "$name: hold [format %.1f $before] -> [format %.1f $slack] ps, setup [format %.1f $setup] ps,\
      [expr {[llength $cells] ? [join $cells " "] : "no cell"}]"
  }
  puts $stream "delay cells: $count; registers still under [format %.1f $target] ps: $left"
  close $stream
  return $count
}
global_routing_layers
global_route -congestion_report_file $reports/7_groute.congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing 7_groute_first $reports
# A tenth in hand on slew and load: on run P6 one long repaired wire reached 0.352 ns against 0.32.
# The global routes put some long repeater nets on M2 and M3, where placement's estimate saw no slew miss:
# on run P8 nine pins read up to 0.490 ns here, and one of them (wire7764/A) still read 0.459 ns after the
# repair and the reroute of its nets, and 0.389 ns at sign-off. So repair and reroute again, on the new
# routes, until no pin is within half the margin of its slew limit and none is over a limit, for at most
# four rounds. Setup is repaired again in every round: on run P20 the second round's wire buffers on the
# merger's tile-data select took setup from +5.4 to -188.6 ps (u_merger.remaining[3] to picked_data[15]).
# Slew and load are repaired again after the timing repairs, so that a round ends on them.
set slew_rounds 4
for { set round 1 } { 1 } { incr round } {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85
  if { $round == 1 } {
    free_delay_cells
    # more hold margin at the registers fed by the tiles' outputs, by delay cells beside them
    set cells [patch_tile_fed_hold [expr {$hold_margin + $tile_output_hold_extra}] $setup_margin \
                 $reports/7_groute.tile_fed.rpt]
    puts "global route: $cells delay cells at registers fed by a tile, for $tile_output_hold_extra ps more hold margin"
    repair_timing -hold -hold_margin $hold_margin -max_utilization 85
  }
  repair_design -slew_margin 10 -cap_margin 10
  # the nets that repair changed, rerouted after legalization
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_groute.congestion_repaired.rpt
  estimate_parasitics -global_routing
  set worst [sta::max_slew_check_slack_limit]
  set over [electrical_violators]
  puts "slew repair round $round: worst slew slack [format %.3f $worst] of its limit, $over pins over a limit"
  if { ($worst >= 0.05 && !$over) || $round == $slew_rounds } {
    break
  }
}
global_connect
check_legal
check_supplies

estimate_parasitics -global_routing
# no later stage inserts a buffer except the hold patch's delay cells, so a pin over its limit here stops the flow
if { [electrical_violators] } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_groute.electrical.rpt
  error "global route: pins over their slew or capacitance limit after $round repair rounds"
}
report_timing 7_groute $reports
write_stage $build/7_groute.odb
