# leakage recovery on routed databases, sourced after backend.tcl

set recover_script [file normalize [info script]]

# LVT cells that may take their RVT twin, by name
# The clock network (buffers, inverters, dummy loads and clock gates), dont_touch cells, fill, taps, macros and
# the cells matching keep stay as they are. Flops may swap: the twin has the same pins, so the scan chain and
# its order are untouched. Synchronizer stages are kept by default, since an RVT flop resolves more slowly.
# The port budgets count from a reference register's clock pin, which moves with the load on its clock
# branch, so the cells on that branch's nets stay too.
proc leakage_candidates {keep references {tight {}}} {
  set db [ord::get_db]
  set anchored [dict create]
  foreach pin $references {
    foreach name [instances_beside [clock_branch [$pin instance]]] {
      dict set anchored $name 1
    }
  }
  set candidates [dict create]
  set left [dict create clock 0 reference 0 dont_touch 0 kept 0 no_twin 0 slew 0]
  foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_L$} $cell -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    set master [$db findMaster $cell]
    set twin [$db findMaster ${base}_ASAP7_75t_R]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      dict incr left dont_touch
      continue
    }
    set kept 0
    foreach pattern $keep {
      set kept [expr {$kept || [string match $pattern $name]}]
    }
    if {$kept} {
      dict incr left kept
      continue
    }
    set clock [string match ICG* $cell]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input" && [sta::is_clock $pin]} {
        set clock 1
      }
    }
    if {$clock} {
      dict incr left clock
      continue
    }
    if {[dict exists $anchored $name]} {
      dict incr left reference
      continue
    }
    if {[dict exists $tight $name]} {
      dict incr left slew
      continue
    }
    if {$twin eq "NULL" || [get_lib_cells -quiet ${base}_ASAP7_75t_R] eq ""
        || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
      dict incr left no_twin
      continue
    }
    dict set candidates $name $base
  }
  return [list $candidates $left]
}

# worst setup slack through a cell's pins, every corner
proc cell_setup_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# clock pins from a cell up its clock tree to the root
proc clock_branch {inst} {
  set pins {}
  set cells [list $inst]
  while {[llength $cells]} {
    set cells [lassign $cells cell]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin] || $pin in $pins} continue
      lappend pins $pin
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        lappend cells [$driver instance]
      }
    }
  }
  return $pins
}

# endpoints below their floor, each with the pins of its worst path and of the clock tree above its ends
# An endpoint's floor is the margin, or its slack before recovery where that was already lower, less 0.01 ps
# for rounding in the incremental update. A swapped flop loads its clock net less, which moves the clock at
# every register below that net's driver, so the clock branches of the path's end cells are taken too. The
# pins are taken at once, since the next search frees the paths of the last.
proc recovery_misses {margins floors} {
  set misses {}
  foreach scene [sta::scenes] {
    foreach {delay margin} $margins {
      set worst [dict create]
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
          dict set worst $end [list $slack $path]
        }
      }
      dict for {name found} $worst {
        lassign $found slack path
        set floor $margin
        if {[dict exists $floors $scene $delay $name]} {
          set floor [expr {min($margin, [dict get $floors $scene $delay $name])}]
        }
        if {$slack < $floor - 0.01} {
          set pins [lmap point [get_property $path points] {get_property $point pin}]
          foreach pin [list [lindex $pins 0] [lindex $pins end]] {
            if {[[$pin instance] is_leaf]} {
              lappend pins {*}[clock_branch [$pin instance]]
            }
          }
          lappend misses [list [get_property $path endpoint] $pins]
        }
      }
    }
  }
  return $misses
}

# endpoint slacks below the margins, by scene and delay
proc recovery_floors {margins} {
  set floors [dict create]
  foreach scene [sta::scenes] {
    foreach {delay margin} $margins {
      dict set floors $scene $delay [dict create]
      foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $floors $scene $delay $end] || $slack < [dict get $floors $scene $delay $end]} {
          dict set floors $scene $delay $end $slack
        }
      }
    }
  }
  return $floors
}

# reference pins of the port budgets
proc reference_pins {scratch} {
  write_sdc -no_timestamp $scratch
  set stream [open $scratch]
  set names [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]*)\}\]} [read $stream]]
  close $stream
  file delete $scratch
  set pins {}
  foreach {match name} $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "reference pin $name is not in the design"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# the drivers of nets with a pin within guard ps of its slew limit, by name
# An RVT twin drives its net more weakly. The batch check below refuses only new violators, so on run T20 it
# let a scan flop that already drove its net 0.1 ps over the limit take its twin, and extraction then read
# 393.5 ps against 320 (u_write_buffer.write_pointer[81], driving three gates and a scan input 50 um away).
# The timer's own report against the tighter limit names the pins; the library's limit is set back after it.
proc slew_tight_drivers {limit guard} {
  set_max_transition [expr {$limit - $guard}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew guard: pin $name of the slew report not found"
    }
    # a top-level port's pin has no net here and stands for itself
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      dict set drivers [get_full_name [$pin instance]] 1
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [$driver instance]] 1
    }
  }
  return $drivers
}

# pins over their slew or capacitance limit, by name (flow/common/checks.tcl's electrical_violators counts them)
proc electrical_violator_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# instances on the nets of some pins
# A top-level port's pin has no net here (the timer returns NULL), so it stands for itself; the next pin on
# its path lies on the port's net and brings that net's cells. On run P10 misses on paths from the input
# ports passed NULL on 24 times (STA-0101).
proc instances_beside {pins} {
  set names {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    set neighbours [expr {$net in {"" NULL} ? [list $pin] : [get_pins -quiet -of_objects $net]}]
    foreach neighbour $neighbours {
      lappend names [get_full_name [$neighbour instance]]
    }
  }
  return [lsort -unique $names]
}

# Vt mix and leakage at the typical corner, measured in a session of its own
# The routed session holds only the slow and fast views, so the database is written and read again with the
# typical Liberty, the way the Vt mix check reads it.
proc typical_figures {path views} {
  write_db $path
  set ::env(RECOVER_MEASURE) $path
  set ::env(RECOVER_VIEWS) $views
  set failed [catch {exec [info nameofexecutable] -exit -no_init -threads 1 $::recover_script 2>@1} output]
  unset ::env(RECOVER_MEASURE) ::env(RECOVER_VIEWS)
  file delete $path
  if {$failed || ![regexp -line {^typical L (\d+) R (\d+) SL (\d+) leakage (\S+) macros (\S+)$} $output -> lvt rvt slvt leakage macros]} {
    error "typical measurement of $path failed: [join [lrange [split $output \n] end-5 end] \n]"
  }
  return [dict create L $lvt R $rvt SL $slvt leakage $leakage macros $macros]
}

# worst slacks and electrical violations
proc timing_figures {} {
  dict create setup [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
    tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]] \
    hold [sta::time_sta_ui [sta::worst_slack_scene fast min]] \
    electrical [llength [electrical_violator_pins]]
}

# LVT to RVT swaps that keep every corner's margins, with a report of the Vt mix, leakage and timing
# Setup and hold are held at both corners (slow decides setup and fast decides hold), on every endpoint, in
# both modes at once since the flow's constraints leave scan_en free. An endpoint keeps the margin, or its
# slack before recovery where that is already lower, and no new slew or capacitance violation is allowed.
# Candidates go by their worst setup slack, biggest first, in batches of up to 2000 that are re-ranked on
# the updated timing. Cells at or below the setup margin are not tried. After a batch, the swapped cells that
# reach an endpoint below its floor, or a new electrical violation, go back to LVT and are not tried again.
# A batch that needed more than 5% of its cells reverted halves the next batch, and one that needed fewer
# doubles it.
proc recover_leakage {setup_margin hold_margin report {views {}} {keep {*_sync.stage*}} {slew_limit 320} {slew_guard 32}} {
  set started [clock seconds]
  file mkdir [file dirname $report]
  set scratch [file rootname $report].odb

  set typical_before [typical_figures $scratch $views]
  set timing_before [timing_figures]
  set margins [list max $setup_margin min $hold_margin]
  set floors [recovery_floors $margins]
  set electrical [electrical_violator_pins]

  set tight [slew_tight_drivers $slew_limit $slew_guard]
  lassign [leakage_candidates $keep [reference_pins [file rootname $report].sdc] $tight] pending left
  set tried [dict size $pending]
  set swapped 0
  set refused 0
  set batches 0
  set batch_size 2000
  while {[dict size $pending]} {
    # ranking on the current timing
    set ranked {}
    dict for {name base} $pending {
      set slack [cell_setup_slack $name]
      if {$slack > $setup_margin} {
        lappend ranked [list $name $slack]
      } else {
        dict unset pending $name
      }
    }
    if {![llength $ranked]} break
    set batch [dict create]
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$batch_size - 1}]] {
      set name [lindex $entry 0]
      set base [dict get $pending $name]
      dict unset pending $name
      if {![replace_cell [sta::find_instance $name] ${base}_ASAP7_75t_R]} {
        error "replace_cell refused $name (${base}_ASAP7_75t_L to ${base}_ASAP7_75t_R)"
      }
      dict set batch $name $base
    }
    incr batches

    # misses and reverts
    set size [dict size $batch]
    set reverted 0
    while {1} {
      set misses [recovery_misses $margins $floors]
      set violators [lmap pin [electrical_violator_pins] {if {$pin in $electrical} continue; set pin}]
      if {![llength $misses] && ![llength $violators]} break
      if {![dict size $batch]} {
        error "recover: [llength $misses] endpoints below their floors and [llength $violators] new electrical violations with the batch reverted"
      }
      # Swapped cells on the nets of the late paths go back first. A cell off the path still reaches it
      # through the slew at a side input, so where the paths name none, those in the ends' fanin cones and
      # on their nets go back.
      set ends [lsearch -all -inline -not [lmap name $violators {sta::find_pin $name}] NULL]
      set pins $ends
      foreach miss $misses {
        lassign $miss end path
        lappend ends $end
        lappend pins {*}$path
      }
      set culprits [lmap name [instances_beside $pins] {
        if {![dict exists $batch $name]} continue
        set name
      }]
      if {![llength $culprits] && [llength $ends]} {
        set cone [get_fanin -to $ends -flat -only_cells]
        set culprits [lmap name [instances_beside [get_pins -of_objects $cone]] {
          if {![dict exists $batch $name]} continue
          set name
        }]
      }
      if {![llength $culprits]} {
        puts "recover: [llength $misses] misses and [llength $violators] new violations name no swapped cell, so the batch goes back"
        set culprits [dict keys $batch]
      }
      foreach name $culprits {
        if {![replace_cell [sta::find_instance $name] [dict get $batch $name]_ASAP7_75t_L]} {
          error "replace_cell refused to restore $name"
        }
        dict unset batch $name
        incr reverted
      }
    }
    incr swapped [dict size $batch]
    incr refused $reverted
    puts [format "recover: batch %d, %d swapped, %d reverted, setup %.1f ps, hold %.1f ps" $batches \
      [dict size $batch] $reverted [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
      [sta::time_sta_ui [sta::worst_slack_scene fast min]]]
    if {$reverted > 0.05 * $size} {
      set batch_size [expr {max(50, $batch_size / 2)}]
    } else {
      set batch_size [expr {min(2000, $batch_size * 2)}]
    }
  }

  set timing_after [timing_figures]
  set typical_after [typical_figures $scratch $views]
  set seconds [expr {[clock seconds] - $started}]

  # report
  set stream [open $report w]
  puts $stream [format "LVT to RVT recovery with a setup margin of %s ps and a hold margin of %s ps" $setup_margin $hold_margin]
  puts $stream [format "LVT cells tried %d, swapped %d, reverted %d, at or below the setup margin %d, in %d batches, %d s" \
    $tried $swapped $refused [expr {$tried - $swapped - $refused}] $batches $seconds]
  puts $stream [format "LVT cells left alone: clock network %d, beside a port reference register's clock %d, dont_touch %d, kept %d, without twin %d, driving a net within %s ps of the slew limit %d" \
    [dict get $left clock] [dict get $left reference] [dict get $left dont_touch] [dict get $left kept] [dict get $left no_twin] $slew_guard [dict get $left slew]]
  puts $stream ""
  puts $stream [format "%-28s %12s %12s" "" before after]
  set total_before [expr {[dict get $typical_before L] + [dict get $typical_before R] + [dict get $typical_before SL]}]
  set total_after [expr {[dict get $typical_after L] + [dict get $typical_after R] + [dict get $typical_after SL]}]
  foreach {vt label} {SL SLVT L LVT R RVT} {
    puts $stream [format "%-28s %12d %12d" "$label cells" [dict get $typical_before $vt] [dict get $typical_after $vt]]
    puts $stream [format "%-28s %11.2f%% %11.2f%%" "$label share" \
      [expr {100.0 * [dict get $typical_before $vt] / $total_before}] [expr {100.0 * [dict get $typical_after $vt] / $total_after}]]
  }
  puts $stream [format "%-28s %12.4f %12.4f" "leakage at TT, mW" \
    [expr {[dict get $typical_before leakage] * 1e3}] [expr {[dict get $typical_after leakage] * 1e3}]]
  puts $stream [format "%-28s %12.4f %12.4f" "  standard cells" \
    [expr {([dict get $typical_before leakage] - [dict get $typical_before macros]) * 1e3}] \
    [expr {([dict get $typical_after leakage] - [dict get $typical_after macros]) * 1e3}]]
  puts $stream [format "%-28s %12.4f %12.4f" "  macros" \
    [expr {[dict get $typical_before macros] * 1e3}] [expr {[dict get $typical_after macros] * 1e3}]]
  foreach {key label} {setup "worst setup at slow, ps" tns "setup TNS at slow, ps" hold "worst hold at fast, ps"} {
    puts $stream [format "%-28s %12.1f %12.1f" $label [dict get $timing_before $key] [dict get $timing_after $key]]
  }
  puts $stream [format "%-28s %12d %12d" "slew and cap violations" [dict get $timing_before electrical] [dict get $timing_after electrical]]
  puts $stream ""
  puts $stream "Cells are counted without macros, taps, fill and decap. Leakage is the typical corner's (TT Liberty of"
  puts $stream "each Vt, and the macros' typical views), taken in a session of its own on the database as written."
  close $stream
  return $swapped
}

# the typical corner's Vt mix and leakage, when a measuring session runs this file
if {[info exists ::env(RECOVER_MEASURE)]} {
  source [file join [file dirname $recover_script] setup.tcl]
  read_timing_views {L R SL} {} {typical TT}
  read_db $::env(RECOVER_MEASURE)
  set block [ord::get_db_block]

  # macro views, the kit's or a hardened block's typical view
  foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {![[[ord::get_db] findMaster $master] isBlock]} continue
    set view [lsearch -inline -glob $::env(RECOVER_VIEWS) */${master}_typical.lib]
    if {$view eq ""} {
      set view $library/$master.lib
    }
    read_liberty -corner typical $view
  }

  set counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      error "[$inst getName] ($name) has no Vt suffix"
    }
    if {[get_lib_cells -quiet $name] eq ""} {
      error "$name has no typical view"
    }
    dict incr counts $vt
  }
  # totals first, then sequential, combinational, clock, macro and pad, each as internal, switching, leakage and total
  set power [sta::design_power [sta::cmd_scene]]
  set leakage [lindex $power 2]
  set macros [lindex $power 18]
  if {[llength $power] != 24 || ![string is double -strict $leakage] || ![string is double -strict $macros]} {
    error "no leakage figure from the power report: $power"
  }
  puts "typical L [dict get $counts L] R [dict get $counts R] SL [dict get $counts SL] leakage $leakage macros $macros"
}

# RVT cells on the paths that miss the setup margin, and the drivers of pins over their slew limit, take
# their LVT twin, which has the same layout. A round that costs hold below its floor at fast goes back.
proc speed_up_paths {setup_margin hold_floor report} {
  set swapped {}
  set stream [open $report w]
  for {set round 1} {$round <= 4} {incr round} {
    set cells [dict create]
    foreach path [find_timing_paths -scenes slow -path_delay max -slack_max $setup_margin \
        -group_path_count 200 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        dict set cells [get_full_name $inst] 1
      }
    }
    foreach name [electrical_violator_pins] {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        dict set cells [get_full_name [$driver instance]] 1
      }
    }
    set round_swaps {}
    foreach name [dict keys $cells] {
      set inst [sta::find_instance $name]
      if {$inst eq "NULL"} continue
      set cell [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_R$} $cell -> base] || [string match ICG* $cell]} continue
      set clock 0
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "input" && [sta::is_clock $pin]} {
          set clock 1
        }
      }
      if {$clock || [get_lib_cells -quiet ${base}_ASAP7_75t_L] eq ""} continue
      if {![replace_cell $inst ${base}_ASAP7_75t_L]} {
        error "replace_cell refused $name to ${base}_ASAP7_75t_L"
      }
      lappend round_swaps [list $name $base]
    }
    set setup [sta::time_sta_ui [sta::worst_slack_scene slow max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene fast min]]
    if {$hold < $hold_floor} {
      foreach entry $round_swaps {
        replace_cell [sta::find_instance [lindex $entry 0]] [lindex $entry 1]_ASAP7_75t_R
      }
      puts $stream [format "round %d: %d cells to LVT went back, hold at fast %.1f ps below %.1f" $round [llength $round_swaps] $hold $hold_floor]
      break
    }
    lappend swapped {*}$round_swaps
    puts $stream [format "round %d: %d cells to LVT, setup at slow %.1f ps, hold at fast %.1f ps, %d electrical violators" \
      $round [llength $round_swaps] $setup $hold [llength [electrical_violator_pins]]]
    if {![llength $round_swaps] || ($setup >= $setup_margin && ![llength [electrical_violator_pins]])} break
  }
  close $stream
  return [llength $swapped]
}
