set start_db $::env(TOP_BUILD)/5_place.odb
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl
source $flow_dir/../common/scan.tcl
source $flow_dir/ports.tcl

# Registers on port paths, balanced against the mean clock arrival of the hub's registers
#
# Sign-off holds every register on a port path within 5% of the period (50 ps) of the mean clock
# arrival at the registers, at every corner (the ASAP7 limit of its clocks check). The tree builder balances
# leaves only roughly, and the port registers lie along the die's edges, far from the root. After the
# tree is built, each port register that lies further than the target from the mean at any corner is
# moved to the register leaf near it whose registers arrive nearest the mean at every corner.

# {register {corner seconds}} and {corner seconds}: the arrival at each register's clock pin, midway
# between early and late, and their mean, as the sign-off measures them (macros left out)
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $corners
  }
  list $arrivals $means
}

# the largest distance from the mean over the corners, in ps
proc worst_offset {corners means} {
  set worst 0.0
  dict for {corner time} $corners {
    set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
  }
  return $worst
}

# the offset from the mean at each corner, in ps, as text
proc signed_offsets {corners means} {
  join [lmap {corner time} $corners {format "%s %+.1f" $corner [expr {($time - [dict get $means $corner]) * 1e12}]}] ", "
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the cell or port at the root of a clock net, through the tree's buffers
proc clock_source {net} {
  while 1 {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# {clock {corner seconds}} at a pin of the tree, midway between early and late
proc pin_arrival {name} {
  ::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1
}

# Taps of the tree: the nets that the tree's buffers drive, with the source of their clock
# {net {x y corners source}}: a leaf gives the mean arrival of its registers, any other net the arrival
# at its driver's output and the mean delay from a leaf's driver to its registers.
proc tree_taps {block clock arrivals} {
  set taps [dict create]
  array set driven {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    if {[catch {pin_arrival "[$inst getName]/Y"} at] || ![dict exists $at $clock]} continue
    set at [dict get $at $clock]
    set times [dict create]
    set count 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![$iterm isInputSignal] || ![dict exists $arrivals $name]} continue
      incr count
      dict for {corner time} [dict get $arrivals $name] {
        dict set times $corner [expr {[dict exists $times $corner] ? [dict get $times $corner] + $time : $time}]
      }
    }
    lassign [$inst getLocation] x y
    if {$count} {
      set times [dict map {corner sum} $times {expr {$sum / $count}}]
      dict for {corner time} $times {
        lappend driven($corner) [expr {$time - [dict get $at $corner]}]
      }
    } else {
      set times $at
    }
    dict set taps [$net getName] [list $x $y $times [clock_source $net] $count]
  }
  # the wire from an inner tap to its new register, as from a leaf's driver to its registers
  foreach corner [array names driven] {
    set wire($corner) [expr {[tcl::mathop::+ {*}$driven($corner)] / [llength $driven($corner)]}]
  }
  dict map {net entry} $taps {
    lassign $entry x y times source count
    if {!$count} {
      set times [dict map {corner time} $times {expr {$time + $wire($corner)}}]
    }
    list $x $y $times $source $count
  }
}

# Moves the port registers that lie further than target_ps from the mean to a better leaf within
# reach_um, at most extra_loads more registers a leaf. Returns the number of registers moved.
proc balance_port_registers {block clock registers target_ps reach_um extra_loads report} {
  lassign [register_arrivals $clock] arrivals means
  set leaves [tree_taps $block $clock $arrivals]
  set dbu [$block getDbUnitsPerMicron]
  set added [dict create]
  set moved 0
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "mean arrival: [dict map {corner time} $means {format %.1f [expr {$time * 1e12}]}] ps"
  puts $stream "register\toffset_ps\tfrom\tto\ttap_offset_ps\tdistance_um\toffsets_before"
  foreach inst $registers {
    set name [$inst getName]
    if {![dict exists $arrivals $name]} continue
    set offset [worst_offset [dict get $arrivals $name] $means]
    if {$offset <= $target_ps} continue
    set pin [clock_pin $inst]
    set current [[$pin getNet] getName]
    if {![dict exists $leaves $current]} {
      puts $stream "$name\t[format %.1f $offset]\t$current\t-\tnot on the tree\t-"
      continue
    }
    set source [lindex [dict get $leaves $current] 3]
    lassign [$inst getLocation] x y
    set best ""
    set best_offset $offset
    set best_distance 0
    dict for {net entry} $leaves {
      lassign $entry leaf_x leaf_y corners from count
      # An inner net spans its whole branch, so a register hung on it sees a long wire and a slow edge (run P7:
      # 121.8 ps at TT on u_merger.head_valid[6] against 60), and only leaves take registers.
      if {!$count} continue
      if {$from ne $source || $net eq $current || ([dict exists $added $net] && [dict get $added $net] >= $extra_loads)} continue
      set distance [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
      if {$distance > $reach_um} continue
      set here [worst_offset $corners $means]
      if {$here < $best_offset} {
        set best $net
        set best_offset $here
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts $stream "$name\t[format %.1f $offset]\t$current\t-\tno better leaf within reach\t-"
      continue
    }
    $pin disconnect
    $pin connect [$block findNet $best]
    dict incr added $best
    incr moved
    puts $stream [format "%s\t%.1f\t%s\t%s\t%.1f\t%.1f\t%s" $name $offset $current $best $best_offset $best_distance \
      [signed_offsets [dict get $arrivals $name] $means]]
  }
  close $stream
  return $moved
}

# A branch of its own for each leaf's late port registers: a copy of the leaf's buffer, fed from the
# ancestor net of the leaf whose arrival, with the leaf buffer's own delay, lies nearest the mean at every
# corner. Registers that are early, or that no ancestor brings nearer, are reported and left.
proc branch_late_registers {block clock registers target_ps report} {
  lassign [register_arrivals $clock] arrivals means
  set groups [dict create]
  foreach inst $registers {
    set name [$inst getName]
    if {![dict exists $arrivals $name]} continue
    set corners [dict get $arrivals $name]
    if {[worst_offset $corners $means] <= $target_ps} continue
    set late 1
    dict for {corner time} $corners {
      if {$time <= [dict get $means $corner]} { set late 0 }
    }
    if {$late} {
      dict lappend groups [[clock_pin $inst] getNet] $inst
    }
  }
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "leaf\tregisters\tfed_from\tlevels_up+buffers_in_series\toffset_before_ps\testimate_ps"
  set branches 0
  dict for {leaf group} $groups {
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    # the leaf buffer's delay and wire: from its input to the group's registers
    set input_at [dict get [pin_arrival "[$driver getName]/A"] $clock]
    set group_at [dict create]
    foreach inst $group {
      dict for {corner time} [dict get $arrivals [$inst getName]] {
        dict set group_at $corner [expr {[dict exists $group_at $corner] ? [dict get $group_at $corner] + $time : $time}]
      }
    }
    set group_at [dict map {corner sum} $group_at {expr {$sum / [llength $group]}}]
    set before [worst_offset $group_at $means]
    set delay [dict map {corner time} $group_at {expr {$time - [dict get $input_at $corner]}}]
    # up the tree: each ancestor net, timed at the input of the buffer that it feeds on the way down,
    # with one to three buffers in series ahead of the branch's own (each as slow as the leaf's buffer)
    set output_at [dict get [pin_arrival "[$driver getName]/Y"] $clock]
    set stage [dict map {corner time} $output_at {expr {$time - [dict get $input_at $corner]}}]
    set best ""
    set best_offset $before
    set best_level 0
    set best_extra 0
    set level 0
    set below $driver
    while 1 {
      set net [[$below findITerm A] getNet]
      if {$net eq "NULL"} break
      incr level
      if {$level > 1} {
        set at [dict get [pin_arrival "[$below getName]/A"] $clock]
        foreach extra $::port_series_buffers {
          set estimate [dict map {corner time} $at {expr {$time + [dict get $delay $corner] + $extra * [dict get $stage $corner] + $::port_branch_load * 1e-12}}]
          set offset [worst_offset $estimate $means]
          if {$offset < $best_offset} {
            set best $net
            set best_offset $offset
            set best_level $level
            set best_extra $extra
          }
        }
      }
      set above ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set above [$iterm getInst] }
      }
      # The tree's own repair puts repeaters (wire*) into long clock nets: in run P9, leaves 155 and 165 hung
      # below wire13663, where a walk that took only clkbuf* stopped, so that their 17 late port registers
      # found no ancestor and stayed 98 ps from the mean (hold -14.5 ps at FF at global route). Any buffer
      # is a stage.
      if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} break
      set below $above
    }
    if {$best eq ""} {
      puts $stream [format "%s\t%d\t-\t-\t%.1f\tno ancestor nearer the mean" [$leaf getName] [llength $group] $before]
      continue
    }
    # the buffers in series, beside the branch's own, fed from the chosen net
    lassign [$driver getLocation] x y
    for {set k 0} {$k < $best_extra} {incr k} {
      set number [incr ::port_branches]
      set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_port_$number"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block "clknet_port_$number"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $best
      [$buffer findITerm Y] connect $output
      set best $output
    }
    # a branch of an earlier round is fed from higher up
    if {[string match clkbuf_port_* [$driver getName]]} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $best
      incr branches
      puts $stream [format "%s\t%d\t%s\t%d+%d\t%.1f\t%.1f" [$leaf getName] [llength $group] [$best getName] $best_level $best_extra $before $best_offset]
      continue
    }
    # the new buffer at the group's centre, placed legally by the detailed placement that follows
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set number [incr ::port_branches]
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_port_$number"]
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_port_$number"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    foreach inst $group {
      set pin [clock_pin $inst]
      $pin disconnect
      $pin connect $output
    }
    incr branches
    puts $stream [format "%s\t%d\t%s\t%d+%d\t%.1f\t%.1f" [$leaf getName] [llength $group] [$best getName] $best_level $best_extra $before $best_offset]
  }
  close $stream
  return $branches
}

# A net that feeds more than a few branches gets a copy of its driver, fed from the same input and placed
# among the branches, which then hang on the copy. The upper net keeps its own loads, and the branches keep
# nearly the arrival that they were chosen for. Returns the number of copies.
proc relieve_feed_nets {block limit report} {
  set feeds [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_port_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} continue
    dict lappend feeds [$net getName] $inst
  }
  set stream [open $report w]
  puts $stream "net\tbranches\tdriver\tcopy"
  set copies 0
  dict for {name branches} $feeds {
    if {[llength $branches] <= $limit} continue
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set sum_x 0
    set sum_y 0
    foreach inst $branches {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set number [incr ::port_feed_copies]
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_port_feed_$number"]
    $copy setLocation [expr {$sum_x / [llength $branches]}] [expr {$sum_y / [llength $branches]}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_port_feed_$number"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach inst $branches {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $output
    }
    puts $stream "$name\t[llength $branches]\t[$driver getName]\t[$copy getName]"
    incr copies
  }
  close $stream
  return $copies
}

# Clock nets whose input pins' slew reaches limit_ps at the placement estimate, split in two: the sinks beyond
# the widest gap in their distance from the driver move to a copy of the driver at their centroid.
# In run P21 the builder hung 16 leaf buffers on clknet_4_3_0_clk_regs, 11 within 75 um of its BUFx24 and 5
# about 130 um away; those 5 read 341 ps at the tree and 379 ps at global route, against the 320 ps limit,
# and no repair touches a clock net. Distances are Manhattan, from the driver's origin to each sink pin's centre.
proc split_slow_clock_nets {block limit_ps report} {
  set stream [open $report w]
  puts $stream "net\tworst_slew_ps\tsinks\tmoved\tgap_um\tcopy"
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      if {[get_property $pin direction] ne "input"} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst < $limit_ps} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
      puts $stream "[$net getName]\t[format %.1f $worst]\t[llength $sinks]\t0\t-\tnone: no buffer driver or one sink"
      continue
    }
    lassign [$driver getLocation] dx dy
    set ranked {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set cut 1
    set gap -1
    for {set i 1} {$i < [llength $ranked]} {incr i} {
      set step [expr {[lindex $ranked $i 0] - [lindex $ranked [expr {$i - 1}] 0]}]
      if {$step > $gap} {
        set gap $step
        set cut $i
      }
    }
    set far [lrange $ranked $cut end]
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      incr sum_x [lindex $entry 2]
      incr sum_y [lindex $entry 3]
    }
    set number [incr ::clock_split_copies]
    set copy [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$number"]
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    set output [odb::dbNet_create $block "clknet_split_$number"]
    $output setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $output
    foreach entry $far {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
    }
    puts $stream [format "%s\t%.1f\t%d\t%d\t%.1f\t%s" [$net getName] $worst [llength $sinks] [llength $far] \
      [expr {double($gap) / $dbu}] [$copy getName]]
    incr copies
  }
  close $stream
  return $copies
}

# the worst offset of the port registers from the mean, and how many lie beyond limit_ps
# With a report, every port register's offsets at each corner and its clock net.
proc port_register_offsets {clock registers limit_ps {report ""}} {
  lassign [register_arrivals $clock] arrivals means
  set worst 0.0
  set over 0
  set lines {}
  foreach inst $registers {
    set name [$inst getName]
    if {![dict exists $arrivals $name]} continue
    set offset [worst_offset [dict get $arrivals $name] $means]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $limit_ps} {
      incr over
    }
    lappend lines [list $offset [format "%s\t%.1f\t%s\t%s" $name $offset [signed_offsets [dict get $arrivals $name] $means] \
      [[[clock_pin $inst] getNet] getName]]]
  }
  if {$report ne ""} {
    set stream [open $report w]
    puts $stream "register\toffset_ps\toffsets\tclock_net"
    foreach line [lsort -real -decreasing -index 0 $lines] {
      puts $stream [lindex $line 1]
    }
    close $stream
  }
  list $worst $over
}

# Registers on the paths of these ports are held near the mean clock arrival of the hub's registers:
# sign-off's window is 50 ps at every corner, and the tree is balanced to a target of 25 ps, moving a
# register to a leaf at most 40 um away that takes at most 6 more registers.
set clock_port_patterns {trk_* cand0_* cand1_* jet_* vtx_* scan_in* scan_out*}
set port_window 50
set port_target 25
set port_reach 40
set port_leaf_loads 6
set port_balance_rounds 3
# A branch's wire loads the net that feeds it: on the scratch run of the first placed top, branches came out
# 18 ps (slow) to 25 ps (fast) later than the arrival at their feed net predicted, so that much is added to
# the estimate. Buffers in series ahead of a branch loaded the upper nets further and came out later still,
# so none is used.
set port_branch_load 20
set port_series_buffers {0}
# Run P7 hung 20 branches on two upper nets, which then arrived late enough to move the mean and the core
# reset register (190 ps late at global route), so a net feeds a few branches at most.
set port_branches_per_net 4
set port_feed_copies 0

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

# The builder can hang a register straight on an upper net, whose wire spans its whole branch: in run P7
# u_merger.head_valid[6] sat on clknet_4_5_0 with 121.8 ps of clock slew at TT, against 60. Such registers
# move to the nearest leaf.
set inner 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[string match clkbuf* [$inst getName]]} {
      incr buffers
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$buffers} continue
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set leaf [nearest_leaf $x $y]
    if {$leaf eq ""} continue
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
    incr inner
  }
}
puts "$inner registers moved from upper clock nets to leaves"

set_propagated_clock [all_clocks]
detailed_placement

# port budgets from the built tree
# The SDC is read again once the tree is in place, and the parasitics after it.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Clock nets that reach 80% of the 320 ps slew limit here are split: the global route read the worst of run
# P21 11% slower than this estimate, and only this stage changes clock nets.
set splits [split_slow_clock_nets $block 256 $reports/6_cts_splits.rpt]
puts "$splits clock nets split for slew"
if {$splits} {
  detailed_placement
  estimate_parasitics -placement
}

# The hub's chains restitched in the order of the clock tree, each domain's flops cut into its chains
# with their lengths kept; the subtrees at each branch follow the nearest neighbour. The repair runs in a session of its own: in this one, repair_design crashed on the
# edited netlist.
set restitched [restitch_by_tree $block 1000 $reports/6_cts.scan.rpt]
puts "$restitched chains restitched in the order of the clock tree"
estimate_parasitics -placement

# The registers on port paths, the chains' ends among them, moved to leaves that arrive near the mean, in
# rounds, since each move shifts the leaves' loads and the mean a little. Late ones that no leaf near them
# serves get branches of their own, in two rounds, the second feeding a branch from higher up.
set port_registers [dict keys [port_registers $clock_port_patterns]]
for {set round 1} {$round <= $port_balance_rounds} {incr round} {
  lassign [port_register_offsets clk $port_registers $port_window] worst over
  puts [format "port registers, round %d: worst %.1f ps from the mean, %d beyond %.0f ps" $round $worst $over $port_window]
  set moved [balance_port_registers $block clk $port_registers $port_target $port_reach $port_leaf_loads \
    $reports/6_cts_ports_$round.rpt]
  puts "$moved port registers moved to other leaves"
  if {!$moved} break
  estimate_parasitics -placement
}
set ::port_branches 0
for {set round 1} {$round <= 2} {incr round} {
  set branches [branch_late_registers $block clk $port_registers $port_target $reports/6_cts_port_branches_$round.rpt]
  puts "$branches branches of their own for late port registers"
  if {!$branches} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set copies [relieve_feed_nets $block $port_branches_per_net $reports/6_cts_port_feeds.rpt]
puts "$copies upper nets relieved of their port branches by a copy of their driver"
if {$copies} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
lassign [port_register_offsets clk $port_registers $port_window $reports/6_cts_ports.rpt] worst over
puts [format "port registers: worst %.1f ps from the mean, %d beyond %.0f ps" $worst $over $port_window]
report_timing 6_cts_tree $reports

write_stage $build/6_cts_tree.odb
