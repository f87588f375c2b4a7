source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl

read_timing_views $vts $macros
read_db $build/8_slew.odb
source $platform/setRC.tcl

# fill every row, taps kept, with each Vt's filler for the rows of its implant
# Decap is left out, since cells added after routing can break spacing to the wires.
filler_placement [concat {*}[lmap vt $vts {lmap cell {FILLERxp5 FILLER} {string cat $cell _ASAP7_75t_ $vt}}]]
global_connect
check_legal
check_supplies

# database, layout and netlist ahead of extraction, which drops the router's patches
write_stage $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing on the extracted parasitics, the SPEF read for each corner
extract_corners $build/final.spef {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
write_sdc -no_timestamp $build/final.sdc
report_timing 9_final $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_final.electrical.rpt
# The slew stage buffered every net within 20 ps of the slew limit on the extraction of the ECO stage's
# database. Pins that this extraction still reads over a limit are counted here and left to sign-off, which
# fails on them.
set electrical [electrical_violators]

# routing and area
set stream [open $reports/9_final.rpt a]
puts $stream "routing violations [drt_markers $reports/8_slew_drc.rpt]"
puts $stream "pins over a slew or capacitance limit $electrical"
close $stream
report_design_area > $reports/9_final.area.rpt
save_picture $reports/9_final.png
