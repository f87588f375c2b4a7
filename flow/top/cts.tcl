set start_db $::env(TOP_BUILD)/5_place.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

# buffers that placement repair put into gated clock nets
# They are taken out one by one in the database, because remove_buffers
# removes every buffer of the design when its list matches nothing.
set gate_buffers [clock_gate_buffers $block]
foreach name $gate_buffers {
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
puts "[llength $gate_buffers] buffers removed from gated clock nets"

# The banks' clock pins leave the tree while it is built, since the builder
# balances a macro as a tree of its own. They join a register leaf afterwards.
set banks [instances_of $bank_master]
foreach bank $banks {
  set pin [$bank findITerm $bank_clock_pin]
  set bank_net([$bank getName]) [$pin getNet]
  $pin disconnect
}

# The tiles' pins are balanced with the internal latency of their views. The
# two pins of a tile row, facing each other across the spine, share a leaf.
# Wider clusters leave long unbuffered wires between tiles, which the
# placement estimate undercounts.
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_cluster_diameter

foreach bank $banks {
  set pin [$bank findITerm $bank_clock_pin]
  set box [$pin getBBox]
  set leaf [nearest_leaf [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if { $leaf eq "" } {
    $pin connect $bank_net([$bank getName])
    puts "[$bank getName] stays on the root net, no register leaf found"
  } else {
    $pin connect [[$leaf findITerm Y] getNet]
    puts "[$bank getName] on the leaf [$leaf getName]"
  }
}

set_propagated_clock [all_clocks]
detailed_placement

# port budgets from the built tree
# The SDC is read again once the tree is in place, and the parasitics after it.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_timing 6_cts_tree $reports

# The hub's chains restitched in the order of the clock tree, each domain's flops cut into its chains
# with their lengths kept; the subtrees at each branch follow the nearest neighbour. The repair runs in a session of its own: in this one, repair_design crashed on the
# edited netlist.
set restitched [restitch_by_tree $block 1000 $reports/6_cts.scan.rpt]
puts "$restitched chains restitched in the order of the clock tree"
write_stage $build/6_cts_tree.odb
