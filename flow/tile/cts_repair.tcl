source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl

# the tree with its chains restitched, then the new shift wires and the timing repaired
read_clocked_stage $vts $macros $build/6_cts_tree.odb $sdc {estimate_parasitics -placement}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
repair_design
detailed_placement
estimate_parasitics -placement
report_timing 6_cts_restitched $reports

# setup and hold at both corners
# Hold misses left on shift paths are within the restitch window; the delay cells mend them.
set setup_margin 5
set hold_margin 8
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85
free_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -max_utilization 85
detailed_placement
estimate_parasitics -placement
repair_electrical_last
check_legal
global_connect
check_supplies
check_constraints

estimate_parasitics -placement
report_timing 6_cts $reports
save_picture $reports/6_cts.png
write_stage $build/6_cts.odb
