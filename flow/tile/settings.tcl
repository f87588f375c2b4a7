set design vjet_tile
set vts {L R}
set macros {fakeram_256x64}
set build $::env(TILE_BUILD)
set reports $build/reports
set sdc constraints/vjet_tile_flow.sdc

# floorplan
# The die was set at RTL freeze, 1.5:1 around a core that the frozen netlist filled to 60%, and the top is
# built around it. The mended netlist fills that core to 63.3%, so the core's margin is half a grid step and
# the core grows inside the same die.
set utilization 0.60
set aspect 1.5
set core_width 136.782
set core_height 90.45
# 2.16 um is a whole number of rows and of M4 tracks, so a bank placed on that grid has its pins on tracks.
set grid 2.16
set margin [expr {$grid / 2}]
set bank_halo 4.32
set tap_distance 25

# east-edge pin groups, north to south
set pin_groups {
  {scan_in* scan_out* scan_en test_mode}
  {cbus_*}
  {vt_* cfg_*}
  {clk rst_n tile_id*}
  {tjet_* stat_*}
}

# power grid
set supply_layer M6

# scan
set scan_limit 500
set scan_keep_out {}

# placement
# Run T6, placed at a density of 0.68, left 3,760 router markers after two iterations, most of them in the
# write buffer's corner of the tile, where the cells packed to the target and its 145 gated clock roots ran
# with double spacing. At 0.64, with the tree's nets on default rules, the router left 3 after five.
set place_density 0.64
set top_layer M6
