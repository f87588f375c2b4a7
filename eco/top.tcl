source [file join [file dirname [info script]] edit.tcl]
set build $::env(ECO_BUILD)
set start_db [eco_start_db $::env(ECO_START)]
source [file join [file dirname [info script]] .. flow top load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

set reports $build/reports
file mkdir $reports
set eco_added {}
set eco_touched {}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment

# the edits, or the route again in a fresh session from the database before it
if {[eco_resumed]} {
  set rerouted [eco_resume $reports/eco_route_drc.rpt]
} else {
  set start_cells [llength [$block getInsts]]
  global_route -start_incremental
  source eco/top_edit.tcl
  set rerouted [eco_reroute $reports/eco_route_drc.rpt $start_cells]
}
global_connect
check_legal
check_supplies

write_stage $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on the extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/final_$corner.spef
}
set_wire_rc -clock -layer $clock_rc_layer
set parasitics {foreach corner {slow fast} { read_spef -corner $corner $build/final_slow.spef }}
uplevel #0 $parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
uplevel #0 $parasitics
report_timing eco $reports
set stream [open $reports/eco_cells.rpt w]
puts $stream "start cells $start_cells, cells added [llength $eco_added], nets rerouted $rerouted"
foreach inst $eco_added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
close $stream
