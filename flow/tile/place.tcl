source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl

read_stage $vts $macros $build/4_scan.odb $sdc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
check_constraints

global_placement -density $place_density -timing_driven -routability_driven
save_picture $reports/5_global_place.png

# port buffers, tie cells by their loads, then slew and load repair
buffer_ports -inputs -outputs
foreach tie [list TIELOx1_ASAP7_75t_[lindex $vts 0]/L TIEHIx1_ASAP7_75t_[lindex $vts 0]/H] {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
}
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -max_utilization 85
detailed_placement
estimate_parasitics -placement
repair_electrical_last
optimize_mirroring
global_connect
check_legal
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 5_place $reports
save_picture $reports/5_place.png
write_stage $build/5_place.odb
