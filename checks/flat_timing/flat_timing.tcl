set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
set macros {fakeram_256x64 fakeram7_128x64}

if {![dict exists $corner_tags $corner]} {
  error "unknown corner $corner"
}
foreach variable {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF FLAT_SDC} {
  if {![file readable $::env($variable)]} {
    error "cannot read $variable $::env($variable)"
  }
}

# libraries of the corner
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
  }
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $library/$macro.lib
}

# both levels linked flat
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vjet_top

set tiles [get_cells -hierarchical -filter "ref_name == vjet_tile"]
if {[llength $tiles] != 8} {
  error "the top links [llength $tiles] vjet_tile instances, not 8"
}

# parasitics
# read_spef warns about a net it cannot find and goes on, so every driver left without
# parasitics must be one with no load (an unused port or macro output).
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "unreadable parasitic annotation report"
}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    error "unannotated driver $name not found"
  }
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "drivers without parasitics: [llength $missing] with loads, $unloaded without, $partial partly annotated"
if {[llength $missing] + $partial > 0} {
  error "drivers lack parasitics, such as [lrange $missing 0 4]"
}

# With the tree built, the SDC's port budgets count from the mean clock arrival at the registers, which
# sdc.tcl measures with propagated clocks once ::clock_tree_built is set; without it they count from the
# ideal edge, and every port path is off by the whole latency.
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)

# ideal clocks only for placed databases, which have no clock tree yet
if {$ideal} {
  puts "clocks ideal"
} else {
  set_propagated_clock [all_clocks]
}

# slack
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set endpoints [llength [sta::endpoints]]

puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps over %d endpoints" $mode $corner $setup $hold $endpoints]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  error "no slack figures"
}
if {$setup < 0 || $hold < 0} {
  puts "flat timing FAIL: negative slack in $mode at $corner"
  exit 1
}
puts "flat timing PASS: $mode $corner"
