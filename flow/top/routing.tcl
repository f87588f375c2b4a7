# Routing layers of the top's global and detailed routes
#
# Signals stay on M7 and below; M8 and M9 carry only the supply mesh.
#
# The global router takes a layer for blocked over a hardened block when the block obstructs the layer below
# it and the layer above it is blocked or out of the routing range. The tiles obstruct M1 to M6, so with M7 as
# the top of the range no guide could cross a tile, though the tile leaves M7 free. On the first placed top
# of the mended RTL, the clock trunk nets that join two tile rows then ran round the tiles through the gap
# between the columns (339 um of M4 and M5 for about 150 um straight), and the registers behind them came out
# about 300 ps later than the tree was built for: -274.6 ps setup and -264.3 ps hold at global route. The
# router's resources showed M7 at 1.36 million tracks, as blocked over the tiles as M2 to M6.
#
# So the global router's range reaches M8 with no capacity there: M7 is no longer the top of the range, its
# resources rose to 2.38 million tracks, no guide lies on M8, and the same tree read -42.3 ps setup and
# -28.6 ps hold before repair. M7 carries under 2% of the routed demand, so it takes no adjustment; with the
# 0.25 of the lower layers on it the router ran all 50 extra iterations (13 minutes against 21 seconds).
# The detailed router keeps M7 as its top layer.
set guard_layer M8

proc global_routing_layers {} {
  global min_signal_layer max_signal_layer min_clock_layer guard_layer routing_adjustment
  set_routing_layers -signal $min_signal_layer-$guard_layer -clock $min_clock_layer-$guard_layer
  set_global_routing_layer_adjustment $min_signal_layer-M6 $routing_adjustment
  set_global_routing_layer_adjustment $max_signal_layer 0
  set_global_routing_layer_adjustment $guard_layer 1.0
  tile_edge_strips
}

# No M7 guide in the global-route cells that straddle a tile's east or west edge, where the tile's M4 and M6
# pins stand. On run P19 the guide of net5522 ran on M7 in the column from x 140.79 to 141.36 across tile 4's
# east edge (x 141.10), and the detailed router left it on M6 0.055 um inside the tile, against the tile's
# pins, in the route and again in the final stage's hold patch. A scratch global route of P19's tree database
# with these strips put no M7 guide across a tile's vertical edge (47 without them), moved net5522 onto M5 in
# the gap, and read the same slack before repair (-42.4 ps setup, -28.6 ps hold at FF).
set tile_edge_strip 0.6
proc tile_edge_strips {} {
  global tile_edge_strip max_signal_layer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "vjet_tile"} continue
    set box [$inst getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    foreach x [list [$box xMin] [$box xMax]] {
      set x [expr {double($x) / $dbu}]
      set_global_routing_region_adjustment [list [expr {$x - $tile_edge_strip}] $y0 [expr {$x + $tile_edge_strip}] $y1] \
        -layer $max_signal_layer -adjustment 1.0
    }
  }
}

proc detailed_routing_layers {} {
  global min_signal_layer max_signal_layer min_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}
