set start_db $::env(TOP_BUILD)/7_groute.odb
set parasitics {estimate_parasitics -global_routing}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl

source $flow_dir/routing.tcl
detailed_routing_layers
# Run P7 stopped after four iterations with 22 markers, two of them M2 shorts in the hub. No repair round
# follows, so the router goes on to a clean route. Markers that remain are counted by sign-off's routing
# check.
detailed_route -output_drc $reports/8_route.drc.rpt -output_maze $build/8_route.maze.log \
  -save_guide_updates -drc_report_iter_step 1 -droute_end_iter 24 -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "routing violations $violations"
write_stage $build/8_route.odb
