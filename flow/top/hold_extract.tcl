set start_db $::env(HOLD_DB)
source [file join [file dirname [info script]] load.tcl]

# netlist and extraction of the routed database, for the flat sessions
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
set round $::env(HOLD_DIR)
file mkdir $round
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $round/vjet_top.spef
write_verilog $round/vjet_top.v
