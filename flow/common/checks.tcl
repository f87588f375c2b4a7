# every supply pin on its net, and once placed, each net in one piece with pins to the outside
proc check_supplies {{placed 1}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
  }
  if {$placed} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# a pin that no path reaches, such as one driven by a tie cell, is taken as constant
proc unconstrained {ends} {
  expr {[llength $ends] && [[lindex $ends 0] is_unconstrained]}
}

# every endpoint constrained, with nothing unclocked or looping
# check_setup counts neither a set_max_delay as a constraint nor an output without an output delay as loose,
# so ports and the endpoints that it names are asked one by one.
proc check_constraints {} {
  set loose {}
  foreach problem [sta::check_timing_cmd 1 0 1 1 1 1 1] {
    lassign $problem message
    if {[string match "*missing set_input_delay*" $message]} {
      foreach port [lrange $problem 1 end] {
        if {[unconstrained [find_timing_paths -from [get_ports $port] -path_delay max -unconstrained]]} {
          lappend loose $port
        }
      }
    } elseif {[string match "*unconstrained endpoint*" $message]} {
      foreach pin [lrange $problem 1 end] {
        if {[unconstrained [find_timing_paths -to [get_pins $pin] -path_delay max -unconstrained]]} {
          lappend loose $pin
        }
      }
    } else {
      error "check_setup: $message [lrange $problem 1 5]"
    }
  }
  foreach port [all_outputs] {
    if {[unconstrained [find_timing_paths -to $port -path_delay max -unconstrained]]} {
      lappend loose [get_full_name $port]
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] unconstrained ports or endpoints, such as [lrange $loose 0 4]"
  }
}

# every instance placed legally
proc check_legal {} {
  check_placement -verbose
}

# Slew and load repair as the last cell change of a stage
# A stage's setup and hold repairs insert and resize cells after its first repair_design, and each can leave
# a pin over its slew or load limit that no later step sees (run T19: 345 hold buffers at the tile's global
# route left 18 pins over the slew limit at SS, and sign-off was the first to fail on them). So every stage that
# repairs timing repairs slew and load again last, legalizes, and reports the pins still over a slew or load limit.
# Returns that count; the caller decides whether it stops the stage.
proc repair_electrical_last {args} {
  repair_design {*}$args
  detailed_placement
  return [electrical_violators]
}

# pins over their slew or capacitance limit at any corner, on the parasitics estimated last
# (sta::max_fanout_violation_count crashed in CheckFanouts::check on the tile, so fanout is left to the reports)
proc electrical_violators {} {
  set slew [sta::max_slew_violation_count]
  set load [sta::max_capacitance_violation_count]
  puts "electrical check: $slew slew and $load capacitance violations"
  return [expr {$slew + $load}]
}
