# The top with the tiles' views in one mode and corner, as sign-off times it, then each tile port's slack.
# Environment: TOP_BUILD, MARGIN_MODE, MARGIN_CORNER, TOP_TILE_LIB_<CORNER>, PORT_SLACK_OUT.
source flow/top/settings.tcl
source flow/common/setup.tcl
set build $::env(TOP_BUILD)
suppress_message STA 1111

set mode $::env(MARGIN_MODE)
set corner $::env(MARGIN_CORNER)
read_timing_views $vts [list $bank_master] [list $corner [dict get {slow SS typical TT fast FF} $corner]]
read_liberty -corner $corner $::env(TOP_TILE_LIB_[string toupper $corner])
read_db $build/final.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_rc_layer
read_spef -corner $corner $build/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/vjet_top_$mode.sdc
read_spef -corner $corner $build/final_$corner.spef
set_propagated_clock [all_clocks]
puts [format "views %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

source checks/view_margin/port_slack.tcl
port_slack_write $::env(PORT_SLACK_OUT) views
