set start_db $::env(TOP_BUILD)/7_groute.odb
set parasitics {estimate_parasitics -global_routing}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The first pass stops after three iterations, as the tile's does; the markers left are counted by the final
# report and by sign-off's routing check.
detailed_route -output_drc $reports/8_route.drc.rpt -output_maze $build/8_route.maze.log \
  -save_guide_updates -drc_report_iter_step 1 -droute_end_iter 3 -verbose 1

# Markers that remain are left for the final report and sign-off's routing check to count, so that the
# first pass reaches its GDS.
set violations [drt::detailed_route_num_drvs]
puts "routing violations $violations"
write_stage $build/8_route.odb
