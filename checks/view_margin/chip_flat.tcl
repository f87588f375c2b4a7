# A flat timing session of the whole chip (checks/flat_timing/flat_timing.tcl), then each tile port's slack.
source checks/flat_timing/flat_timing.tcl
source checks/view_margin/port_slack.tcl
port_slack_write $::env(PORT_SLACK_OUT) flat
