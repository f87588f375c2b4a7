set start_db $::env(TOP_BUILD)/4_scan.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/checks.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
check_constraints

# Pictures need Qt's offscreen platform, and Qt aborts without one.
if { ![info exists ::env(QT_QPA_PLATFORM)] } {
  set ::env(QT_QPA_PLATFORM) offscreen
}

global_placement -density $place_density -timing_driven -routability_driven
save_picture $reports/5_global_place.png

# The port and bus registers were held where the scan stage put them, and now
# join the legalization.
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# port buffers, tie cells by their loads, then slew and load repair
buffer_ports -inputs -outputs
foreach tie [list TIELOx1_ASAP7_75t_[lindex $vts 0]/L TIEHIx1_ASAP7_75t_[lindex $vts 0]/H] {
  repair_tie_fanout -separation 2 [lindex [get_lib_pins */$tie] 0]
}
# Long nets, such as the broadcast to the tiles along the spine, are cut by
# buffers, since the placement estimate undercounts their routed resistance.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement

estimate_parasitics -placement
repair_timing -setup -max_utilization 85
detailed_placement
estimate_parasitics -placement
repair_electrical_last -max_wire_length $max_wire_length
# No mirroring at the top: after repair in the same session, optimize_mirroring gave two runs on one
# database, identical up to that command, different layouts (HPWL 296,425.1 and 296,424.8 um).
global_connect
check_legal
check_supplies
check_constraints

estimate_parasitics -placement
report_stage 5_place $reports
save_picture $reports/5_place.png
write_stage $build/5_place.odb
