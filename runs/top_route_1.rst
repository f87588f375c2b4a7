Top back end, run P5
====================

The top from synthesis to GDS with the committed flow (commits f9d7255 and
802397c), in the build folder. Synthesis and placement read the placed
tile's early views (``make abstract-tile``). The clock tree and every later
stage read views of the tile written from its global-route database
(``7_global_route.odb`` of run T5, parasitics estimated from a fresh global
route, one corner a session, from the flow SDC without ``set_driving_cell``),
given as ``TOP_TILE_VIEWS``, because the tile's detailed route was still
running. ``make signoff`` gives the top the routed tile's views instead, so
this layout was balanced against a tile latency that differs from the final
views' (``vjet_tile_slow.lib`` of the global-route views: 256 ps insertion at
SS; the tree-stage views had 231 ps). The sign-off run times the top with the
routed tile's views.

.. image:: top_route_1.png

=========================  ===================  ================  =============================================
stage                      setup WNS at SS      hold WNS (FF)     other
=========================  ===================  ================  =============================================
placed                     -5.2 ps              -2.0 ps           60.0% utilization, 40,780 instances
tree, before repair        -196.4 ps            -158.1 ps         mean clock arrival 607 ps at SS
after tree repair          -37.8 ps             -21.2 ps          26 hold buffers; 960 hold endpoints found
global route, first        -60.5 ps             -41.8 ps          overflow 0; M2 9.9%, M3 12.1% used
global route, repaired     -21.1 ps             -29.7 ps          2 hold buffers, 269 hold endpoints found
detailed route             not timed            not timed         38 markers after three iterations (43 min)
final, extracted           -16.8 ps             -14.8 ps          60.2% utilization with taps and macros
=========================  ===================  ================  =============================================

Slacks are the flow's, at SS and FF with 5% derates and the flow SDC's
budgets. The router's markers fell from 9,850 to 928, 602 and 38 over its
three iterations at five threads.

What the paths say:

- Before this run's SDC change, the worst 20 setup paths at the tree ran from
  the tiles' chain ends to the top's ``scan_out`` ports (-174.6 ps after
  repair): a chain end inside the tile uses its own 500 ps budget and the top
  adds a wire of up to 300 um across the tiles. The scan ports carry shift
  data only, so their setup is now timed in shift mode alone (specification,
  section Scan); hold stays timed.
- The misses left are the input port registers. Their clock comes 134 ps after
  the mean arrival at FF (``u_track_tracker.word_data[4]``: 529.5 ps against
  the budgets' 395.9 ps), so an input's hold needs 130 ps more delay and its
  setup loses the same: hold repair found 960 endpoints and could add only 26
  buffers without breaking setup. The registers on port paths must come
  within the limits' window of the mean arrival, which this tree misses; the
  port registers need a tree branch of their own that the builder balances
  to the mean, or their leaf moved to an earlier tap.
- The hub's chains were restitched in the tree's order, as in the tile: 10.6
  mm of shift wire against 13.9 mm from the scan stage.
