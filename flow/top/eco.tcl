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

# Tile outputs at the fast corner, for hold repair
# A tile's timing view gives each output one clock-to-output arc, which write_timing_model builds from the
# latest arrival at the pin, while flat timing of the whole chip takes the earliest: the tile of run T12
# alone at FF, without derates or load, sends tjet_data[40] 265.7 ps after its clock on the earliest path
# and 278.4 ps on the latest (the fall of QN against its rise, and clock buffers 2 to 3% apart between
# the early and the late analysis), and the view's arc reads 278.8 ps (rise) and 279.6 ps (fall) at its
# smallest load. Flat timing read hold on that tile output 10.7 ps worse than the top alone (run P10, -5.4
# against +5.3 ps). The flow times the tiles' arcs
# with an early derate of 0.90 in place of the SDC's 0.95 (the ratio of the two arrivals, 0.954, with a
# little more), so that hold repair and recovery see about what flat timing sees. Sign-off's constraints
# don't carry it.
set tile_cells [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tile_cells] != 8} {
  error "[llength $tile_cells] instances of $tile_master, not 8"
}
set_timing_derate -early 0.90 -cell_delay $tile_cells

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
report_timing 8_eco_before $reports
puts [format "extracted: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# leakage recovery
# The ECO changes masters only, to twins of the same layout, so the routing stands. A repair round with new
# buffers and an incremental route rerouted the whole tile on run T8, so setup, hold and slew are repaired
# with margins before routing instead. The swaps are applied to the routed database in a session of their
# own, since extraction drops the router's patches.
set eco_setup_margin 5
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
