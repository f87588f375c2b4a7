source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl

# the routed tile timed on its extracted parasitics, and repaired by one ECO round where it misses
read_timing_views $vts $macros
read_db $build/8_route.odb
keep_out_of_repair
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5
extract_corners $build/8_route.spef {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
report_timing 8_eco_before $reports

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "extracted: setup $setup ps, hold $hold ps"
# An ECO reroutes what it touches, which on a route with markers left reruns the router over all of them,
# so the round waits for a clean route.
set markers [drt_markers $reports/8_route_drc.rpt]
puts "routing markers $markers"
# Extraction drops the router's patches (its minimum-area and spacing fixes), so a database is never
# written after it: a route that passes unchanged is copied, and an ECO's database is written before
# its timing is extracted.
if {$markers > 0 && ($setup < 0 || $hold < 0)} {
  puts "eco: skipped, since the route has $markers markers"
  file copy -force $build/8_route.odb $build/8_eco.odb
} elseif {$setup < 0 || $hold < 0} {
  # filler goes in at the final stage
  eco_round $build/8_route.spef {slow fast} 3 3 {}
  check_legal
  check_supplies
  write_stage $build/8_eco.odb
  extract_corners $build/8_eco.spef {slow fast}
  report_timing 8_eco $reports
} else {
  file copy -force $build/8_route.odb $build/8_eco.odb
}
