# identifier 0x564A0101
# Bit 0 of the ID is the only bit that changes. read_data[0] loads register_value[0] whenever a request is
# performed, so its next state gains the term perform AND index == 0. perform is built again from the
# registers that the bridge computes it from, as the RTL gives it: a served request (armed, seen and not yet
# acknowledged) that is a read, or a write that no frame start holds back, or one held back a cycle already.
# frame_start is the quiet timer's open (count 9) with a first word on any of the three streams.
set kind R
proc register_output {name} {
  return [eco_pin_net [eco_instance $name] QN]
}
proc inverted {net name point} {
  global kind
  set out [eco_new_net $name]
  eco_cell INVx1_ASAP7_75t_$kind $name $point [list A $net Y $out]
  return $out
}
set read_data [eco_instance "u_bridge.read_data\\\[0\\\]"]
set here [eco_centre [list $read_data]]

# open
set count {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend count [register_output "u_quiet.quiet_count\\\[$bit\\\]"]
}
set count0 [inverted [lindex $count 0] eco_id_count0 $here]
set count3 [inverted [lindex $count 3] eco_id_count3 $here]
set open [eco_new_net eco_id_open]
eco_cell AND4x1_ASAP7_75t_$kind eco_id_open $here [list A $count0 B [lindex $count 1] C [lindex $count 2] D $count3 Y $open]

# a first word on any stream
set firsts {}
foreach stream {track cand0 cand1} {
  set first [eco_new_net eco_id_first_$stream]
  eco_cell NOR2x1_ASAP7_75t_$kind eco_id_first_$stream $here \
    [list A [register_output u_${stream}_tracker.seen_valid] B [register_output u_${stream}_tracker.input_first] Y $first]
  lappend firsts $first
}
set any_first [eco_new_net eco_id_any_first]
eco_cell OR3x1_ASAP7_75t_$kind eco_id_any_first $here [list A [lindex $firsts 0] B [lindex $firsts 1] C [lindex $firsts 2] Y $any_first]
set frame_start_low [eco_new_net eco_id_frame_start_low]
eco_cell NAND2x1_ASAP7_75t_$kind eco_id_frame_start_low $here [list A $open B $any_first Y $frame_start_low]

# perform
set deferred [inverted [register_output u_bridge.deferred] eco_id_deferred $here]
set allowed [eco_new_net eco_id_allowed]
eco_cell OR3x1_ASAP7_75t_$kind eco_id_allowed $here \
  [list A [register_output u_slave.write] B $frame_start_low C $deferred Y $allowed]
set armed [inverted [register_output u_bridge.armed] eco_id_armed $here]
set seen [inverted [register_output u_bridge.u_req_sync.sync_out] eco_id_seen $here]
set perform [eco_new_net eco_id_perform]
eco_cell AND4x1_ASAP7_75t_$kind eco_id_perform $here \
  [list A $armed B $seen C [register_output u_bridge.ack] D $allowed Y $perform]

# index 0
set index {}
for {set bit 0} {$bit < 6} {incr bit} {
  lappend index [register_output "u_slave.index\\\[$bit\\\]"]
}
set low [eco_new_net eco_id_index_low]
eco_cell AND3x1_ASAP7_75t_$kind eco_id_index_low $here [list A [lindex $index 0] B [lindex $index 1] C [lindex $index 2] Y $low]
set high [eco_new_net eco_id_index_high]
eco_cell AND3x1_ASAP7_75t_$kind eco_id_index_high $here [list A [lindex $index 3] B [lindex $index 4] C [lindex $index 5] Y $high]
set extra [eco_new_net eco_id_extra]
eco_cell AND3x1_ASAP7_75t_$kind eco_id_extra $here [list A $low B $high C $perform Y $extra]

# read_data[0]'s data pin moves to the new OR
set data [$read_data findITerm D]
set old [$data getNet]
lappend eco_touched [$old getName]
$data disconnect
set next [eco_new_net eco_id_read_data_next]
$data connect $next
eco_cell OR2x2_ASAP7_75t_$kind eco_id_next $here [list A $old B $extra Y $next]
puts "identifier: [llength $eco_added] cells added"

# legalize, fill and route
eco_legalize [concat {*}[lmap vt $vts {lmap cell [lsearch -all -inline -not $fill_cells DECAP*] {format %s_ASAP7_75t_%s $cell $vt}}]]
