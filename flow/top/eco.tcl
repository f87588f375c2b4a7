# The routed top is extracted once, and later loads in this session read the same SPEF.
set start_db $::env(TOP_BUILD)/8_route.odb
set parasitics {
  if {[info exists ::route_extracted]} {
    foreach corner {slow fast} {
      read_spef -corner $corner $build/8_route.spef
    }
  } else {
    extract_corners $build/8_route.spef {slow fast}
    set ::route_extracted 1
  }
}
source [file join [file dirname [info script]] .. common backend.tcl]
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/eco.tcl
source $flow_dir/../common/recover.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
report_timing 8_eco_before $reports
puts [format "extracted: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# leakage recovery
# The ECO changes masters only, to twins of the same layout, so the routing stands. A repair round with new
# buffers and an incremental route rerouted the whole tile on run T8, so setup, hold and slew are repaired
# with margins before routing instead. The swaps are applied to the routed database in a session of their
# own, since extraction drops the router's patches.
# Recovery keeps the tile's setup margin: on a clean build a margin of 5 ps took setup at SS from +12.9 to
# +5.2 ps for 0.009 mW of leakage.
set eco_setup_margin 15
set eco_hold_margin 8
set masters [inst_masters]

# paths short of the setup margin and pins over their slew limit first, by LVT swaps that keep the layout
# The tile of run T9 reached its route 1.4 ps short of setup with one pin at 332 ps against 320, and 12
# swaps on a copy of it gave +0.9 ps and no violation.
set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
puts "[speed_up_paths $eco_setup_margin [expr {min($hold, $eco_hold_margin)}] $reports/8_eco_speed.rpt] cells to LVT on late paths"
recover_leakage $eco_setup_margin $eco_hold_margin $reports/8_eco_recovery.rpt [list $::env(TOP_TILE_LIB_TYPICAL)]
write_swaps $build/8_eco_swaps.txt $masters
report_timing 8_eco $reports
