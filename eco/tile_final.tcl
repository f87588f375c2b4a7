source flow/tile/settings.tcl
source flow/common/setup.tcl
source flow/common/backend.tcl

set build $::env(ECO_BUILD)
set reports $build/reports
read_timing_views $vts $macros
read_db $build/final.odb
source $platform/setRC.tcl

# layout and netlist ahead of extraction, which drops the router's patches
write_def $build/final.def
write_verilog $build/final.v

extract_corners $build/final.spef {slow fast}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
write_sdc -no_timestamp $build/final.sdc
report_timing final $reports
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt
save_picture $reports/final.png
