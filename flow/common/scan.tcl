proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# DFFHQN to the SDFH of the same drive and Vt, with SE on the scan enable
proc swap_scan_flops {block keep_out} {
  set db [ord::get_db]
  set enable [$block findNet scan_en]
  set swapped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    if {[matches_any [$inst getName] $keep_out]} continue

    # the scan flop has more pins, so it takes the old one's name and nets in place of a swap
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} {pin_net $inst $pin}]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    $inst setLocation {*}$location
    foreach pin {D CLK QN} net $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    lappend swapped $inst
  }

  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDFH* [$master getName]] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential] && ![matches_any [$inst getName] $keep_out]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain]} {
    error "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
  }
  return $swapped
}

# the port that clocks a register, traced back through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set source [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      if {[$source findITerm $pin] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq ""} break
    set net [pin_net $source $input]
  }
  error "no clock port reaches [$inst getName]"
}

proc location {inst} {
  set box [$inst getBBox]
  list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a chain runs west along the upper half of its band and back east along the lower half
proc order_band {flops} {
  set rows [lsort -integer -index 2 [lmap inst $flops {location $inst}]]
  set half [expr {[llength $rows] / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $rows $half end]]
  set lower [lsort -integer -increasing -index 1 [lrange $rows 0 [expr {$half - 1}]]]
  lmap row [concat $upper $lower] {lindex $row 0}
}

# each clock domain's flops in its share of the chains, in bands from south to north
# The chains are all scan_in ports unless a list of chain numbers is given.
proc stitch_chains {block flops limit {numbers {}}} {
  set inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] && ([llength $numbers] == 0 || $chain in $numbers)} {
      set box [$bterm getBBox]
      lappend inputs [list $chain [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set chains [llength $inputs]
  if {$chains == 0} {
    error "the design has no scan_in ports"
  }
  set order [lmap input [lsort -integer -index 1 $inputs] {lindex $input 0}]

  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [clock_root $inst] $inst
  }

  # chains shared by flop count, the rounding left to the largest domain
  set shares [dict create]
  set largest ""
  dict for {root members} $domains {
    dict set shares $root [expr {max(1, int(double($chains) * [llength $members] / [llength $flops]))}]
    if {$largest eq "" || [llength $members] > [llength [dict get $domains $largest]]} {
      set largest $root
    }
  }
  dict incr shares $largest [expr {$chains - [tcl::mathop::+ {*}[dict values $shares]]}]

  set next 0
  set report {}
  dict for {root members} $domains {
    set count [dict get $shares $root]
    if {$count < 1 || [llength $members] > $count * $limit} {
      error "$count chains for [llength $members] flops on $root exceed the limit of $limit flops a chain"
    }
    set rows [lsort -integer -index 2 [lmap inst $members {location $inst}]]
    for {set band 0} {$band < $count} {incr band} {
      set first [expr {$band * [llength $rows] / $count}]
      set last [expr {($band + 1) * [llength $rows] / $count - 1}]
      set chain [lindex $order $next]
      incr next
      set cells [order_band [lmap row [lrange $rows $first $last] {lindex $row 0}]]
      connect_chain $block $chain $cells
      lappend report [list $chain $root [lmap inst $cells {$inst getName}]]
    }
  }
  return [lsort -integer -index 0 $report]
}

proc connect_chain {block chain cells} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $cells {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  if {[llength [$net getBTerms]]} {
    error "chain $chain would end on a net that already drives a port"
  }
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  } elseif {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
}

# Chains in the order of the clock tree, once the tree is built
# Stitched by location alone, a chain hops between clock-gate branches whose arrivals differ by up to 60 ps,
# and between leaves whose own paths take the derates in full, and hold repair then strings buffers onto
# thousands of shift paths. A domain's flops are taken leaf by leaf in the tree's order and cut into its
# chains, each keeping its length.

# the scan flop or output port that a net's shift data reaches, through buffers
proc scan_successor {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match scan_in* [[$iterm getMTerm] getName]]} {
          lappend found [list block $iterm $net]
        }
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm $net]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    error "a shift path from [[lindex $nets 0] getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# a chain from its scan_in port: its flops, the net ahead of the first, and the load that takes the last one's data
# A chain that runs through a hardened block is returned empty.
proc trace_chain {block chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  set head ""
  while 1 {
    lassign [scan_successor $net] kind pin reached
    if {$kind eq "block"} {
      return {}
    }
    if {$kind eq "port"} {
      break
    }
    set inst [$pin getInst]
    if {$head eq ""} {
      set head [$pin getNet]
    }
    lappend flops $inst
    set net [pin_net $inst QN]
  }
  if {$head eq ""} {
    error "chain $chain holds no flop"
  }
  list $flops $head [chain_tail $pin]
}

# The load that takes the last flop's data: the input of the buffer nearest the flop among those that serve
# the port alone, or the port itself. A buffer whose output also feeds the logic stays where it is, since
# moving it to another flop would change what the logic reads.
proc chain_tail {port} {
  set tail $port
  set net [$port getNet]
  while 1 {
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$loads != 1 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $tail
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
}

proc clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

# nearest neighbour through entries {item x y ...}, from a point; returns the items in order and the last point
proc nearest_walk {entries x y} {
  set order {}
  while {[llength $entries]} {
    set best 0
    set distance ""
    set index 0
    foreach entry $entries {
      set here [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance eq "" || $here < $distance} {
        set distance $here
        set best $index
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lassign $entry item x y
    lappend order $item
  }
  list $order $x $y
}

# the drivers on a clock net's way from its port, root first, through buffers, inverters and clock gates
proc clock_ancestors {net} {
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set input ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set input [$inst findITerm $pin]
        break
      }
    }
    if {$input eq ""} break
    set net [$input getNet]
  }
  return $path
}

# items {name x y arrival} in windows of arrival, latest first, by nearest neighbour within each window
proc windowed_walk {items window x y} {
  set items [lsort -real -decreasing -index 3 $items]
  set order {}
  while {[llength $items]} {
    set top [lindex $items 0 3]
    set count 0
    foreach item $items {
      if {[lindex $item 3] < $top - $window} break
      incr count
    }
    lassign [nearest_walk [lrange $items 0 [expr {$count - 1}]] $x $y] names x y
    lappend order {*}$names
    set items [lrange $items $count end]
  }
  list $order $x $y
}

# A chain's flops in the order of the clock tree: the flops of one leaf together, and the leaves of one
# buffer together, so that a shift path's launch and capture clocks part as late as they can and the
# derates on the rest of the tree fall to reconvergence. At each branch point the subtrees go from the
# latest mean clock arrival to the earliest, within the window by nearest neighbour.
proc order_by_tree {flops window} {
  set leaves [dict create]
  foreach inst $flops {
    set net [pin_net $inst CLK]
    set key [concat [clock_ancestors $net] [list [$net getName]]]
    dict lappend leaves $key $inst
  }
  # each flop's point and arrival, summed into every prefix of its leaf's path
  set sums [dict create]
  dict for {key insts} $leaves {
    foreach inst $insts {
      lassign [location $inst] -> x y
      set arrival [clock_arrival $inst]
      for {set depth 1} {$depth <= [llength $key]} {incr depth} {
        set prefix [lrange $key 0 [expr {$depth - 1}]]
        if {[dict exists $sums $prefix]} {
          lassign [dict get $sums $prefix] n sx sy sa
        } else {
          lassign {0 0 0 0.0} n sx sy sa
        }
        dict set sums $prefix [list [expr {$n + 1}] [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sa + $arrival}]]
      }
    }
  }
  set state [list {} "" ""]
  walk_subtree {} $leaves $sums $window state
  lindex $state 0
}

proc walk_subtree {prefix leaves sums window state_name} {
  upvar $state_name state
  lassign $state order x y
  if {[dict exists $leaves $prefix]} {
    if {$x eq ""} {
      lassign [location [lindex [dict get $leaves $prefix] 0]] -> x y
    }
    lassign [nearest_walk [lmap inst [dict get $leaves $prefix] {location $inst}] $x $y] insts x y
    lappend order {*}$insts
    set state [list $order $x $y]
    return
  }
  set depth [llength $prefix]
  set children {}
  dict for {key value} $sums {
    if {[llength $key] == $depth + 1 && [lrange $key 0 end-1] eq $prefix} {
      lassign $value n sx sy sa
      lappend children [list $key [expr {$sx / $n}] [expr {$sy / $n}] [expr {$sa / $n}]]
    }
  }
  if {$x eq ""} {
    lassign [lindex [lsort -real -decreasing -index 3 $children] 0] -> x y
  }
  lassign [windowed_walk $children $window $x $y] keys
  set state [list $order $x $y]
  foreach key $keys {
    walk_subtree $key $leaves $sums $window state
  }
}

# Manhattan length of a chain's hops, in um
proc chain_length {flops} {
  set length 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    lassign [location $a] -> ax ay
    lassign [location $b] -> bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  ord::dbu_to_microns $length
}

# buffers left without a load, removed until none is left
proc remove_idle_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [regexp {^clk(load|buf)} [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      puts "idle buffer [$inst getName] removed"
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc restitch_by_tree {block window report} {
  set stream [open $report w]
  puts $stream "chain\tflops\tlength_before_um\tlength_after_um"
  # the chains of each clock domain, south to north by their scan_in ports
  set domains [dict create]
  set traced [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set found [trace_chain $block $chain]
    if {![llength $found]} continue
    dict set traced $chain $found
    set box [$bterm getBBox]
    dict lappend domains [clock_root [lindex $found 0 0]] [list $chain [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # each domain's flops in the order of its tree, cut into its chains with their lengths kept
  dict for {root chains} $domains {
    set chains [lmap entry [lsort -integer -index 1 $chains] {lindex $entry 0}]
    set flops {}
    foreach chain $chains {
      lappend flops {*}[lindex [dict get $traced $chain] 0]
    }
    set order [order_by_tree $flops $window]
    set first 0
    foreach chain $chains {
      lassign [dict get $traced $chain] old head tail
      set cells [lrange $order $first [expr {$first + [llength $old] - 1}]]
      incr first [llength $old]
      foreach inst $old {
        [$inst findITerm SI] disconnect
      }
      dict set traced $chain [list $old $head $tail $cells]
    }
  }
  dict for {chain entry} $traced {
    lassign $entry old head tail cells
    set net $head
    foreach inst $cells {
      [$inst findITerm SI] connect $net
      set net [pin_net $inst QN]
    }
    $tail disconnect
    $tail connect $net
    puts $stream [format "%d\t%d\t%.1f\t%.1f" $chain [llength $cells] [chain_length $old] [chain_length $cells]]
  }
  set removed [remove_idle_buffers $block]
  puts $stream "buffers removed $removed"
  close $stream
  # own nets of flops whose output now feeds nothing
  foreach net [$block getNets] {
    if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
    }
  }
  dict size $traced
}
