source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
source flow/common/recover.tcl
source eco/edit.tcl

set build $::env(ECO_BUILD)
set reports $build/reports
file mkdir $reports
read_timing_views $vts $macros
read_db [eco_start_db $::env(ECO_START)]
source $platform/setRC.tcl
set block [ord::get_db_block]
set eco_added {}
set eco_touched {}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# the edits, or the route again in a fresh session from the database before it
if {[eco_resumed]} {
  set rerouted [eco_resume $reports/eco_route_drc.rpt]
} else {
  set start_cells [llength [$block getInsts]]
  source eco/tile_edit.tcl
  set rerouted [eco_reroute $reports/eco_route_drc.rpt $start_cells]
}
global_connect
check_legal
check_supplies

write_stage $build/eco_routed.odb

# timing on the extracted parasitics
# The new OR sits on seed_found's late path, and the group registers drive one more load each (on a copy of
# the first clean build's tile: setup at SS -58.6 ps after the ECO, +12.4 ps before). The late paths take
# LVT twins of their cells, as the flow's ECO stage does, which keeps the layout.
extract_corners $build/eco_routed.spef {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_routed.spef
}
report_timing eco_routed $reports
set eco_setup_margin 15
set eco_hold_margin 8
set masters [inst_masters]
set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
puts "[speed_up_paths $eco_setup_margin [expr {min($hold, $eco_hold_margin)}] $reports/eco_speed.rpt] cells to LVT on late paths"
write_swaps $build/eco_swaps.txt $masters
report_timing eco $reports
set stream [open $reports/eco_cells.rpt w]
puts $stream "start cells $start_cells, cells added [llength $eco_added], nets rerouted $rerouted"
foreach inst $eco_added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
close $stream
