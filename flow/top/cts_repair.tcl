set start_db $::env(TOP_BUILD)/6_cts_tree.odb
set parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
repair_design
detailed_placement
estimate_parasitics -placement
report_timing 6_cts_restitched $reports

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85
free_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 85
detailed_placement
estimate_parasitics -placement
repair_electrical_last
global_connect
check_legal
check_supplies
check_constraints

estimate_parasitics -placement
report_timing 6_cts $reports
save_picture $reports/6_cts.png
write_stage $build/6_cts.odb
