set start_db $::env(TOP_BUILD)/6_cts.odb
set parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

source $flow_dir/routing.tcl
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
