set start_db $::env(HOLD_DIR)/preroute.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/checks.tcl

# the hold patch's route again, in a session of its own, with the nets of the pins that stopped the router
# taken up (their guides stay)
source $flow_dir/routing.tcl
detailed_routing_layers
set stream [open $::env(HOLD_DIR)/no_access.txt]
set names [lsort -unique [split [string trim [read $stream]] \n]]
close $stream
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "hold reroute: [llength $names] nets taken up"
detailed_route -output_drc $reports/9_hold_reroute.drc.rpt -droute_end_iter 24 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "hold reroute: routing violations $violations"
if {$violations} {
  error "the hold patch's route left $violations markers"
}
global_connect
check_legal
write_stage $::env(HOLD_OUT)
