# seed at or above the threshold
# The group winners' register holds each group's best pt, and the final pick takes the largest valid one,
# so the best pt reaches the threshold exactly when some valid group's pt equals it or one exceeds it. The
# new term, a valid group whose pt equals the threshold, is ORed into seed_found's next state while
# group_start loads it. Every register has only QN, and equality holds between inverted words too.
set tree u_engine.u_seed_tree
set found [eco_instance $tree.seed_found]
set start [eco_instance $tree.group_start]
set threshold {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend threshold [eco_instance "u_engine.u_store.seed_threshold\\\[$bit\\\]"]
}
set cell_kind R
global_route -start_incremental

# Each threshold bit feeds four comparators across the seed tree, so it goes through a buffer at its
# register: loaded directly, the registers' pins reached 335 ps of slew against the limit of 320.
set limits {}
for {set bit 0} {$bit < 16} {incr bit} {
  set register [lindex $threshold $bit]
  set net [eco_new_net eco_seed_limit_$bit]
  eco_cell BUFx4_ASAP7_75t_$cell_kind eco_seed_limit_$bit [eco_centre [list $register]] \
    [list A [eco_pin_net $register QN] Y $net]
  lappend limits $net
}

set terms {}
for {set group 0} {$group < 4} {incr group} {
  set valid [eco_instance "$tree.group_valid\\\[$group\\\]"]
  set matches {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set register [eco_instance "$tree.group_pt\\\[[expr {16 * $group + $bit}]\\\]"]
    set match [eco_new_net eco_seed_match_${group}_$bit]
    eco_cell XNOR2x1_ASAP7_75t_$cell_kind eco_seed_xnor_${group}_$bit [eco_centre [list $register]] \
      [list A [eco_pin_net $register QN] B [lindex $limits $bit] Y $match]
    lappend matches $match
  }
  set quarters {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set net [eco_new_net eco_seed_equal_${group}_$quarter]
    set inputs [lrange $matches [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]
    eco_cell AND4x1_ASAP7_75t_$cell_kind eco_seed_and_${group}_$quarter [eco_centre [list $valid]] \
      [list A [lindex $inputs 0] B [lindex $inputs 1] C [lindex $inputs 2] D [lindex $inputs 3] Y $net]
    lappend quarters $net
  }
  set equal [eco_new_net eco_seed_equal_$group]
  eco_cell AND4x1_ASAP7_75t_$cell_kind eco_seed_equal_$group [eco_centre [list $valid]] \
    [list A [lindex $quarters 0] B [lindex $quarters 1] C [lindex $quarters 2] D [lindex $quarters 3] Y $equal]
  set valid_high [eco_new_net eco_seed_valid_$group]
  eco_cell INVx1_ASAP7_75t_$cell_kind eco_seed_valid_$group [eco_centre [list $valid]] \
    [list A [eco_pin_net $valid QN] Y $valid_high]
  set term [eco_new_net eco_seed_term_$group]
  eco_cell AND2x2_ASAP7_75t_$cell_kind eco_seed_term_$group [eco_centre [list $valid]] \
    [list A $equal B $valid_high Y $term]
  lappend terms $term
}

set any [eco_new_net eco_seed_any]
eco_cell OR4x1_ASAP7_75t_$cell_kind eco_seed_any [eco_centre [list $found]] \
  [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] D [lindex $terms 3] Y $any]
set loading [eco_new_net eco_seed_loading]
eco_cell INVx1_ASAP7_75t_$cell_kind eco_seed_loading [eco_centre [list $start]] \
  [list A [eco_pin_net $start QN] Y $loading]
set extra [eco_new_net eco_seed_extra]
eco_cell AND2x2_ASAP7_75t_$cell_kind eco_seed_extra [eco_centre [list $found]] \
  [list A $any B $loading Y $extra]

# seed_found's data pin moves to the new OR
set data [$found findITerm D]
set old [$data getNet]
lappend eco_touched [$old getName]
$data disconnect
set next [eco_new_net eco_seed_found_next]
$data connect $next
eco_cell OR2x2_ASAP7_75t_L eco_seed_next [eco_centre [list $found]] [list A $old B $extra Y $next]
puts "seed rule: [llength $eco_added] cells added"

# legalize, fill and route
eco_legalize [concat {*}[lmap vt $vts {lmap cell {FILLERxp5 FILLER} {string cat $cell _ASAP7_75t_ $vt}}]]
