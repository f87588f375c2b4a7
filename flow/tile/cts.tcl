source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/floorplan.tcl
source flow/common/backend.tcl
source flow/common/scan.tcl

read_stage $vts $macros $build/5_place.odb $sdc
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
# the platform's clock wire is an average of M2 to M7, while the tree runs on M5 and M6
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# bank clock off the tree
# The tree builder would put the bank on one tree with the clock gates, apart from the registers, so its pin is
# left out and hung on the nearest register leaf afterwards. Hold repair then buys the bank's 50 ps on its inputs.
set bank [lindex [macro_instances $block] 0]
set bank_clock [$bank findITerm clk]
$bank_clock disconnect

# gated clock nets cleared of data buffers
# remove_buffers with no names would strip every buffer, so it runs only on a list that is not empty.
set stale [clock_gate_buffers $block]
if {[llength $stale]} {
  remove_buffers {*}$stale
}

# clock tree
set clock_buffers [lmap cell {BUFx4 BUFx8 BUFx12f} {string cat $cell _ASAP7_75t_ [lindex $vts 0]}]
repair_clock_inverters
# The tree's nets keep the default rule: the builder's double spacing on every gated root crowded the write
# buffer's routing (run T6).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf [lindex $clock_buffers end] -buf_list $clock_buffers -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

lassign [$bank_clock getAvgXY] found x y
set leaf [nearest_leaf $x $y]
$bank_clock connect [[$leaf findITerm Y] getNet]
puts "bank clock on [[[$leaf findITerm Y] getNet] getName] from [$leaf getName]"

# port budgets from the tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_timing 6_cts_tree $reports

# chains restitched in the order of the clock tree
# With the window wider than the tree's spread, the subtrees at each branch follow the nearest neighbour.
# On the tile (run T5) this left 224 shift paths within 4 ps of hold at the fast corner, against 4,846 for
# chains stitched by location, for 61 mm of shift wire against 25.
# The repair that follows runs in a session of its own: in this one, repair_design crashed on the edited netlist.
set restitched [restitch_by_tree $block 1000 $reports/6_cts.scan.rpt]
puts "$restitched chains restitched in the order of the clock tree"
write_stage $build/6_cts_tree.odb
