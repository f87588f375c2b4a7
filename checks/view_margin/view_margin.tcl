set build $::env(MARGIN_TILE_BUILD)
set corner $::env(MARGIN_CORNER)
set side $::env(MARGIN_SIDE)
set table $::env(MARGIN_TABLE)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
set input_transitions $::env(MARGIN_INPUT_TRANSITIONS)
set clock_transitions $::env(MARGIN_CLOCK_TRANSITIONS)

if {![dict exists $corner_tags $corner]} {
  error "unknown corner $corner"
}
if {$side ni {view netlist}} {
  error "MARGIN_SIDE is view or netlist, not $side"
}

# libraries of the corner
set tag [dict get $corner_tags $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $library/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$version.lib.gz
  }
  read_liberty $library/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $library/fakeram_256x64.lib

# the tile as its view in a one-instance wrapper, or as its netlist with parasitics
if {$side eq "view"} {
  read_liberty $::env(MARGIN_VIEW)
  read_verilog $::env(MARGIN_WRAPPER)
  link_design vjet_tile_wrapper
  if {[llength [get_cells -filter "ref_name == vjet_tile"]] != 1} {
    error "the wrapper does not link the tile's view"
  }
} else {
  read_verilog $build/final.v
  link_design vjet_tile
  read_spef $build/vjet_tile_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
    error "the tile's parasitics do not fit its netlist: [string trim $annotation]"
  }
}

# clock, case analysis, loads and derates of the sign-off SDC
# Uncertainty, budgets and driving cells are left out. The top puts its own uncertainty and budgets on
# both sides, and the transitions at the pins are swept here.
set stream [open $::env(MARGIN_SDC)]
set base {}
set derates {}
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(create_clock|set_case_analysis|set_load)\s} $line]} {
    lappend base $line
  } elseif {[regexp {^\s*set_timing_derate\s} $line]} {
    lappend derates $line
  }
}
close $stream
if {![llength [lsearch -all -regexp $base {^\s*create_clock}]] || ![llength $derates]} {
  error "$::env(MARGIN_SDC) gives no clock or no derates"
}
file mkdir [file dirname $table]
set written [file rootname $table]
set stream [open $written.base.sdc w]
puts $stream [join $base \n]
close $stream
read_sdc $written.base.sdc

# derate sets, the SDC's own and its lines on clock paths or data paths alone
foreach {name flag} {full "" clock " -clock" data " -data"} {
  set stream [open $written.$name.sdc w]
  foreach line $derates {
    puts $stream [regsub {set_timing_derate} $line "set_timing_derate$flag"]
  }
  close $stream
}

if {[llength [all_clocks]] != 1} {
  error "expected one clock, found [llength [all_clocks]]"
}
set clock [get_full_name [lindex [all_clocks] 0]]
set clock_port [get_ports [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set_propagated_clock [all_clocks]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay -clock $clock 0 $inputs
set_output_delay -clock $clock 0 $outputs

# A port without any timed path reads an infinite slack or exactly zero, so a zero is checked against the
# port's paths.
proc constrained {port direction} {
  if {$direction eq "input"} {
    return [llength [find_timing_paths -from $port -path_delay min_max]]
  }
  return [llength [find_timing_paths -to $port -path_delay min_max]]
}

proc record {stream derate clock_transition input_transition} {
  global side corner inputs outputs
  foreach direction {input output} {
    set ports [expr {$direction eq "input" ? $inputs : $outputs}]
    foreach port $ports {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        foreach {check property} {setup slack_max hold slack_min} {
          set slack [get_property $port ${property}_$edge]
          if {[string match -nocase *inf* $slack] || ($slack == 0.0 && ![constrained $port $direction])} {
            set slack none
          } else {
            set slack [format %.3f $slack]
          }
          puts $stream [join [list $side $corner $derate $clock_transition $input_transition \
                                $name $direction $edge $check $slack] \t]
        }
      }
    }
  }
}

# sweeps
set stream [open $table.partial w]
puts $stream [join {side corner derate clock_transition input_transition port direction edge check slack} \t]
set settings {}
foreach clock_transition $clock_transitions {
  lappend settings full $clock_transition $input_transitions
}
# the split derates at the view's own transitions, the first of each list
foreach derate {none clock data} {
  lappend settings $derate [lindex $clock_transitions 0] [lindex $input_transitions 0]
}
foreach {derate clock_transition transitions} $settings {
  unset_timing_derate
  if {$derate ne "none"} {
    read_sdc $written.$derate.sdc
  }
  set_input_transition $clock_transition $clock_port
  foreach input_transition $transitions {
    set_input_transition $input_transition $inputs
    record $stream $derate $clock_transition $input_transition
  }
  puts [format "%s %s: derate %s, clock transition %s ps, input transitions %s ps" \
          $side $corner $derate $clock_transition $transitions]
}
close $stream
file rename -force $table.partial $table
