source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl

read_clocked_stage $vts $macros $build/6_cts.odb $sdc {estimate_parasitics -placement}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# M2 and M3 carried most of the first detailed-route markers while M5 and M6 stayed under a quarter full,
# so the lower two give up more of their tracks to the global router.
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# global route, stopped on overflow with the congestion report kept
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing 7_global_route_first $reports

# repair on the routed parasitics
# Run T7 ended 4.5 ps short of setup and 1 ps over the slew limit on five pins after extraction, and run T8
# lost 6 ps of hold from here to its extracted route (+3.1 to -3.2 ps). No repair follows the route, and flat
# timing reads hold inside a tile a few ps worse than the tile alone, so each repair keeps a margin.
set setup_margin 8
set hold_margin 15
# Slew and load are repaired first, with a tenth of each limit in hand, and again after the timing repairs,
# on the rerouted nets, until no pin is within half that margin of its slew limit (at most four rounds).
# Hold is repaired in the first round only, and setup in every round, since a round's buffers can cost setup.
set slew_rounds 4
for {set round 1} {1} {incr round} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85
  if {$round == 1} {
    free_delay_cells
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -max_utilization 85
  }
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/7_congestion_repair.rpt
  estimate_parasitics -global_routing
  set worst [sta::max_slew_check_slack_limit]
  set over [electrical_violators]
  puts "slew repair round $round: worst slew slack [format %.3f $worst] of its limit, $over pins over a limit"
  if {($worst >= 0.05 && !$over) || $round == $slew_rounds} {
    break
  }
}

# antennas
if {[check_antennas -report_file $reports/7_antennas.rpt]} {
  repair_antennas -iterations 5
  check_antennas -report_file $reports/7_antennas.rpt
}

check_legal
global_connect
check_supplies
estimate_parasitics -global_routing
# no later stage inserts a buffer, so a pin over its limit here stops the flow
if {[electrical_violators]} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_global_route.electrical.rpt
  error "global route: pins over their slew or capacitance limit after [expr {min($round, $slew_rounds)}] repair rounds"
}
report_timing 7_global_route $reports
save_picture $reports/7_global_route.png
write_stage $build/7_global_route.odb
