set start_db $::env(TOP_BUILD)/6_cts.odb
set parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

source $flow_dir/routing.tcl

# The clock pins of the registers whose hold paths start in a tile and read less than `slack` at either corner,
# with each endpoint and its slack written to `report`.
proc tile_fed_clock_pins {slack report} {
  set pins {}
  set stream [open $report w]
  foreach path [find_timing_paths -from [get_cells -filter "ref_name == $::tile_master"] -path_delay min \
                  -slack_max $slack -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
    if {[llength $clock] != 1} continue
    puts $stream "[get_full_name $end] [format %.1f [get_property $path slack]]"
    lappend pins $clock
  }
  close $stream
  return [lsort -unique $pins]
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
    # extra hold margin at the registers fed by the tiles' outputs, taken off again after the repair
    set tile_fed [tile_fed_clock_pins [expr {$hold_margin + $tile_output_hold_extra}] \
                    $reports/7_groute.tile_fed.rpt]
    puts "global route: [llength $tile_fed] registers fed by a tile get $tile_output_hold_extra ps more hold margin"
    if { [llength $tile_fed] } {
      set_clock_uncertainty -hold $tile_output_hold_extra $tile_fed
    }
    repair_timing -hold -hold_margin $hold_margin -max_utilization 85
    if { [llength $tile_fed] } {
      unset_clock_uncertainty -hold $tile_fed
    }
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
