# The port budgets' reference register as sign-off finds it: the top alone, with the tiles' timing views,
# so that the registers inside the tiles take no part in the mean clock arrival.
set corner $::env(FLAT_CORNER)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tags {slow SS fast FF typical TT}
set macros {fakeram_256x64 fakeram7_128x64}

if {![dict exists $corner_tags $corner]} {
  error "unknown corner $corner"
}
foreach variable {FLAT_TOP_NETLIST FLAT_TILE_VIEW FLAT_TOP_SPEF FLAT_SDC} {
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
read_liberty $::env(FLAT_TILE_VIEW)

# the top with the tiles as views
read_verilog $::env(FLAT_TOP_NETLIST)
link_design vjet_top
set tiles [get_cells -filter "ref_name == vjet_tile"]
if {[llength $tiles] != 8} {
  error "the top links [llength $tiles] vjet_tile views, not 8"
}
read_spef $::env(FLAT_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# the register that each at_mean_arrival call chose
if {![array exists ::clock_arrival::chosen]} {
  error "the SDC chose no reference register"
}
set found {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin [string range $key [expr {[string length $clock] + 1}] end]
  if {[dict exists $found $clock] && [dict get $found $clock] ne $pin} {
    error "clock $clock has two reference registers, [dict get $found $clock] and $pin"
  }
  dict set found $clock $pin
}
set stream [open $::env(FLAT_REFERENCE).partial w]
dict for {clock pin} $found {
  set mean [mean_clock_arrival $clock]
  puts $stream [list $clock $pin [format %.1f $mean]]
  puts [format "reference %s %s: %s, mean clock arrival %.1f ps" $::env(FLAT_MODE) $corner $pin $mean]
}
close $stream
file rename -force $::env(FLAT_REFERENCE).partial $::env(FLAT_REFERENCE)
