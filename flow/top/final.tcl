# the ECO stage's database, or the last hold patch round's
set start_db $::env(FINAL_START_DB)
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/backend.tcl
source $flow_dir/../common/checks.tcl

# fill
# Only filler: decap cells added after routing can break spacing to the wires, so the settings' decap is left out.
# Each Vt's filler goes on the rows of its implant.
filler_placement [concat {*}[lmap vt $vts {lmap cell [lsearch -all -inline -not $fill_cells DECAP*] {format %s_ASAP7_75t_%s $cell $vt}}]]
global_connect
check_legal
check_supplies

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_stage $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# parasitics
# ASAP7 has one set of extraction rules, so each corner's SPEF is the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build/final_$corner.spef
}
set_wire_rc -clock -layer $clock_rc_layer
set parasitics {foreach corner {slow fast} { read_spef -corner $corner $build/final_$corner.spef }}
uplevel #0 $parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
uplevel #0 $parasitics

report_timing final $reports
# The hold patch's delay cells come after the global route's last slew repair. Pins that extraction reads over
# a slew or capacitance limit are counted here and left to sign-off, which fails on them.
electrical_violators
save_picture $reports/final.png
