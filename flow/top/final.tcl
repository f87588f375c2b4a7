set start_db $::env(TOP_BUILD)/8_eco.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

# hold patch on the routed database
# Global route's hold repair works on estimated wires, and stopped short of its margin (RSZ-0064); the
# tile-to-merger paths then lost more on the extracted route (run P11: worst hold at FF +4.1 ps at the end
# of global route, -5.1 ps on the route's extraction, with the tiles' arcs at an early derate of 0.90, as
# global_route.tcl sets and explains; flat timing of the whole chip read -2.0 ps). Endpoints short of the
# margin at FF on the route's extraction get a delay cell at their pin, in rounds, where setup at SS has
# room for it; only the new cells are legalized, and the nets they touch are routed again.
set hold_patch_margin 8
set hold_patch_setup_floor 50
set hold_patch_rounds 3
set hold_patch_spef $build/8_route.spef
if {![file readable $hold_patch_spef]} {
  error "the route's extraction $hold_patch_spef is missing"
}
set_wire_rc -clock -layer $clock_rc_layer
set hold_patch_parasitics {foreach corner {slow fast} { read_spef -corner $corner $hold_patch_spef }}
uplevel #0 $hold_patch_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
uplevel #0 $hold_patch_parasitics
set tile_cells [get_cells -filter "ref_name == $tile_master" *]
if {[llength $tile_cells] != 8} {
  error "[llength $tile_cells] instances of $tile_master, not 8"
}
set_timing_derate -early 0.90 -cell_delay $tile_cells

# {pin slack setup} of each register pin short of the hold margin at FF
proc hold_patch_endpoints {margin} {
  # A later find_timing_paths frees the path ends of an earlier one, so the pins and slacks are read first.
  set short {}
  foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend short [get_property $path endpoint] [get_property $path slack]
  }
  set found {}
  foreach {pin slack} $short {
    if {[get_property $pin is_port]} continue
    set setup_path [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
    set setup [expr {$setup_path eq "" ? 1e6 : [get_property $setup_path slack]}]
    lappend found [list $pin $slack $setup]
  }
  return $found
}

# the delay cell for a shortfall in ps, from the kit's hold buffers at FF
proc hold_patch_cell {shortfall} {
  foreach {limit cell} {8 HB1xp67 16 HB2xp67 24 HB3xp67} {
    if {$shortfall <= $limit} { return ${cell}_ASAP7_75t_R }
  }
  return HB4xp67_ASAP7_75t_R
}

set hold_patch_before [sta::time_sta_ui [sta::worst_slack_scene fast min]]
set hold_patch_placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { lappend hold_patch_placed $inst }
}
set hold_patch_count 0
set hold_patch_skipped 0
set hold_patch_nets {}
set stream [open $reports/9_hold_patch.rpt w]
puts $stream "hold patch: margin $hold_patch_margin ps at FF, setup floor $hold_patch_setup_floor ps at SS"
puts $stream "worst hold at FF before: [format %.1f $hold_patch_before] ps"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -start_incremental
for {set round 1} {$round <= $hold_patch_rounds} {incr round} {
  set endpoints [hold_patch_endpoints $hold_patch_margin]
  set inserted 0
  foreach item $endpoints {
    lassign $item pin slack setup
    set name [get_full_name $pin]
    if {$setup < $hold_patch_setup_floor} {
      puts $stream "round $round: $name hold [format %.1f $slack] ps left, setup [format %.1f $setup] ps"
      incr hold_patch_skipped
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set cell [hold_patch_cell [expr {$hold_patch_margin - $slack}]]
    lappend hold_patch_nets [[$iterm getNet] getName]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_patch_$hold_patch_count -net_name hold_patch_net_$hold_patch_count
    puts $stream "round $round: $name hold [format %.1f $slack] ps, setup [format %.1f $setup] ps, $cell"
    incr hold_patch_count
    incr inserted
  }
  puts "hold patch round $round: [llength $endpoints] endpoints short of $hold_patch_margin ps, $inserted delay cells"
  if {!$inserted} break
}
set hold_patch_after [sta::time_sta_ui [sta::worst_slack_scene fast min]]
puts $stream "delay cells: $hold_patch_count; endpoints left for setup: $hold_patch_skipped"
puts $stream "worst hold at FF after, new nets without wires: [format %.1f $hold_patch_after] ps"
close $stream
puts "hold patch: $hold_patch_count delay cells, worst hold at FF [format %.1f $hold_patch_before] to [format %.1f $hold_patch_after] ps"

if {$hold_patch_count} {
  # only the new cells move
  foreach inst $hold_patch_placed { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $hold_patch_placed { $inst setPlacementStatus PLACED }
  foreach name [lsort -unique $hold_patch_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -congestion_report_file $reports/9_hold_patch.congestion.rpt
  detailed_route -output_drc $reports/9_hold_patch.drc.rpt -droute_end_iter 24 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "hold patch routing violations $violations"
  if {$violations} {
    error "the hold patch's route left $violations markers"
  }
} else {
  global_route -end_incremental
}

# fill
# Only filler: decap cells added after routing can break spacing to the wires, so the settings' decap is left out.
# Each Vt's filler goes on the rows of its implant.
filler_placement [concat {*}[lmap vt $vts {lmap cell [lsearch -all -inline -not $fill_cells DECAP*] {format %s_ASAP7_75t_%s $cell $vt}}]]
global_connect
check_legal
check_supplies

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics
# ASAP7 has one set of extraction rules, so each corner's SPEF is the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/final_$corner.spef
}
set_wire_rc -clock -layer $clock_rc_layer
set parasitics {foreach corner {slow fast} { read_spef -corner $corner $build/final_$corner.spef }}
uplevel #0 $parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
uplevel #0 $parasitics

report_timing final $reports
save_picture $reports/final.png
