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

# port budgets
# With the tree built, the budgets count from the register nearest the mean clock arrival at the top's
# registers, as sign-off times the top with the tiles' views (reference.tcl names it). Flat, the tiles'
# registers would join that mean and move the reference (run P13, func at FF: 357.9 ps over the whole chip,
# at a register inside a tile, against 376.4 ps over the top's registers). The SDC is read with each
# at_mean_arrival call replaced by that register, and the files it sources inlined, so that every call is
# seen. Without the tree, the budgets count from the ideal edge.
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
if {$ideal} {
  read_sdc $::env(FLAT_SDC)
} else {
  set references {}
  set stream [open $::env(FLAT_REFERENCE)]
  foreach line [split [string trim [read $stream]] \n] {
    lassign $line clock pin mean
    set object [sta::find_pin $pin]
    if {$object eq "NULL" || $object eq ""} {
      error "reference register pin $pin not found in the flat netlist"
    }
    dict set references $clock $object
    puts "reference $clock: $pin, mean clock arrival at the top's registers $mean ps"
  }
  close $stream

  proc flat_reference {clock} {
    if {![dict exists $::references $clock]} {
      error "no reference register for clock $clock"
    }
    return [list -clock $clock -reference_pin [dict get $::references $clock]]
  }

  proc flat_sdc_text {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set lines {}
    foreach line [split $text \n] {
      if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && [file exists $sourced] &&
          [file normalize $sourced] ne "/opt/signoff/sdc.tcl"} {
        lappend lines [flat_sdc_text $sourced]
      } else {
        lappend lines $line
      }
    }
    return [join $lines \n]
  }

  set text [flat_sdc_text $::env(FLAT_SDC)]
  set calls [regsub -all {\[at_mean_arrival\s+(\w+)\]} $text {[flat_reference \1]} text]
  if {!$calls || [regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    error "the SDC's port budgets do not all take their reference from at_mean_arrival calls"
  }
  set stream [open $report.sdc w]
  puts $stream $text
  close $stream
  set ::clock_tree_built 1
  read_sdc $report.sdc
}

# ideal clocks only for placed databases, which have no clock tree yet
if {$ideal} {
  puts "clocks ideal"
} else {
  set_propagated_clock [all_clocks]
}

# slack
report_checks -path_delay max -group_path_count 10 -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set endpoints [llength [sta::endpoints]]

puts [format "flat timing %s %s: setup %.1f ps, hold %.1f ps over %d endpoints" $mode $corner $setup $hold $endpoints]

# hold patch list for the top's final stage
# Each top-level endpoint short of the margin is listed with its own pin. An endpoint inside a tile is
# listed with the tile's input pin on its path, where a delay cell at the top delays it, and an output
# port as itself.
if {[info exists ::env(FLAT_PATCH_LIST)]} {
  set margin $::env(FLAT_PATCH_MARGIN)
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend short [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins
  }
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  set listed {}
  foreach {endpoint slack pins} $short {
    set tile ""
    foreach name $tile_names {
      if {[string first "$name/" $endpoint] == 0} { set tile $name }
    }
    if {$tile eq ""} {
      set target $endpoint
    } else {
      set target ""
      foreach pin $pins {
        if {[string first "$tile/" $pin] == 0} {
          set net [get_full_name [get_nets -of_objects [sta::find_pin $pin]]]
          set port [string range $net [string length "$tile/"] end]
          if {[sta::find_pin "$tile/$port"] ne "NULL" && [sta::find_pin "$tile/$port"] ne ""} {
            set target "$tile/$port"
          }
          break
        }
      }
      if {$target eq ""} {
        set target "unpatchable:$endpoint"
      }
    }
    if {![dict exists $listed $target] || [lindex [dict get $listed $target] 0] > $slack} {
      dict set listed $target [list $slack $endpoint]
    }
  }
  set stream [open $::env(FLAT_PATCH_LIST).partial w]
  dict for {target item} $listed {
    puts $stream [list $target [format %.2f [lindex $item 0]] [lindex $item 1]]
  }
  close $stream
  file rename -force $::env(FLAT_PATCH_LIST).partial $::env(FLAT_PATCH_LIST)
  puts "flat timing $mode $corner: [dict size $listed] patch pins short of $margin ps of hold"
}

# Cells of the top on paths short of the setup margin, for the final stage to speed up. A cell inside a
# tile has the tile's instance name and a hierarchy divider in its own.
if {[info exists ::env(FLAT_SPEED_LIST)]} {
  set margin $::env(FLAT_SPEED_MARGIN)
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    foreach point [get_property $path points] {
      set name [get_full_name [[get_property $point pin] instance]]
      if {[string first / $name] >= 0 || $name eq ""} continue
      if {![dict exists $cells $name] || [dict get $cells $name] > $slack} {
        dict set cells $name $slack
      }
    }
  }
  set stream [open $::env(FLAT_SPEED_LIST).partial w]
  dict for {name slack} $cells {
    puts $stream [list $name [format %.2f $slack]]
  }
  close $stream
  file rename -force $::env(FLAT_SPEED_LIST).partial $::env(FLAT_SPEED_LIST)
  puts "flat timing $mode $corner: [dict size $cells] top cells on paths short of $margin ps of setup"
}
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  error "no slack figures"
}
if {$setup < 0 || $hold < 0} {
  puts "flat timing FAIL: negative slack in $mode at $corner"
  exit 1
}
puts "flat timing PASS: $mode $corner"
