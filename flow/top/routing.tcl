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
}

proc detailed_routing_layers {} {
  global min_signal_layer max_signal_layer min_clock_layer
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
}
