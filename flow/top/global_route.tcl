set start_db $::env(TOP_BUILD)/6_cts.odb
set parasitics {estimate_parasitics -placement}
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

# Signals stay on M7 and below, and M8 and M9 carry only the supply mesh.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -congestion_report_file $reports/7_groute.congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing 7_groute_first $reports
# a tenth in hand on slew and load: on run P6 one long repaired wire reached 0.352 ns against 0.32
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 85
free_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_utilization 85

# the nets that repair changed, rerouted after legalization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_groute.congestion_repaired.rpt
optimize_mirroring
global_connect
check_legal
check_supplies

estimate_parasitics -global_routing
report_timing 7_groute $reports
write_stage $build/7_groute.odb
