Mended design at the top: M7 free over the tiles for the global router
======================================================================

Run P18, the first top of the mended RTL, was stopped in global route
(``closure_7.rst``): the clock trunk nets that join two tile rows were routed
round the tiles, and the registers behind them came out about 300 ps later
than the tree was built for. This record finds the cause, fixes it and
builds the top again from P18's tree database as run P19, on tile T18.

Cause
-----

The global router takes a layer over a hardened block for blocked when the
block obstructs the layer below it and the layer above it is blocked or out
of the routing range. The tiles obstruct M1 to M6 and leave M7 free, and M7
was the top of the top's routing range, so M7 counted as blocked over every
tile. The router's resource table shows it. Three scratch global routes of
P18's tree database (``6_cts.odb``), each in a session of its own:

=====================================  ==============  ==========  ==========  ============
layers and adjustments                 M7 tracks,      setup, ps   hold, ps    router time
                                       original                                
=====================================  ==============  ==========  ==========  ============
M2 to M7, 0.25 on each (the flow's)    1,363,446       -274.6      -264.3      1 min 49 s
M2 to M8, 0.25 on M2 to M7, M8 at 1.0  2,379,894       -376.4      -59.1       13 min 28 s
M2 to M8, 0.25 on M2 to M6, M7 at 0,   2,379,894       -42.3       -28.6       21 s
M8 at 1.0
=====================================  ==============  ==========  ==========  ============

(slacks are the flow's estimate on global-routed parasitics before any
repair; setup at SS, hold at FF.) With M8 in the range at no capacity, M7 is
no longer the top of the range, its tracks over the tiles count, and no
guide lies on M8 (its demand is 0 in the final congestion report). The
second row's 0.25 on M7 made the router run all 50 of its extra iterations,
and its worst setup path was not read. With no adjustment on M7, which
carries under 2% of the demand, the trunk ``clknet_1_0_1_clk_regs`` runs
straight over tile 5, and the estimate is in the range of earlier tops'
first global routes.

Fix
---

``flow/top/routing.tcl`` sets the layers of the top's global routes (the
global-route stage and the final stage's hold patch): M2 to M8 with M8 at an
adjustment of 1.0, 0.25 on M2 to M6 and none on M7. Every detailed route
keeps M2 to M7. Sign-off's routing check reads the routed layers.

The first global route of P19 then read -42.3 ps of setup and -28.6 ps of
hold before repair. After the stage's repair, global route ended at -2.2 ps
of setup at SS (``u_vertex.u_histogram.counts[154]`` into
``u_vertex.u_peak.quarter_value[42]``) and -5.5 ps of hold at FF, with 5
hold buffers: hold repair stopped at its setup margin (RSZ-0064), since the
short paths into ``u_vertex.u_peak.quarter_value`` end on D pins with about
13 ps of setup.

Hold patch upstream
-------------------

The final stage's hold patch put a delay cell only at a register or tile
input pin, and only where that pin kept 50 ps of setup at SS; such pins
would have been left. In a scratch session on P19's global-route database,
the shortest paths into those registers pass inner input pins with 480 to
560 ps of setup (``_36346_/A1`` for ``quarter_value[33]``, ``_36340_/A1``
for ``[35]``, ``_36319_/C2`` for ``[42]``). The patch now walks a pin's
shortest path at FF back from the pin and puts the cell on the nearest input
pin that keeps the 50 ps, and pins that share such a pin get one cell.

Build P19
---------

P19 starts from P18's tree database: ``make`` in the build folder of
``closure_7.rst``, where every tile stage and every top stage up to the tree
is up to date by content, with the commits above pulled in. The top's
synthesis ran again, because its makefile changed, and gave the same netlist,
so the floorplan, grid, scan, placement and tree stages stayed up to date.
CI ran beside the route for its first 52 minutes.

=====================  ======  =======================================
top stage              min     result
=====================  ======  =======================================
global route           8.5     setup -2.2 ps, hold -5.5 ps at FF after
                               repair; slew 14.7% inside its limit
route                  77.4    6 markers after 24 iterations
ECO                    5.4     extracted: setup +7.1 ps, hold -8.2 ps;
                               after recovery setup +15.4 ps, hold
                               -7.0 ps
=====================  ======  =======================================

The route's 6 markers lie where two nets meet tile 4's east edge (x 141.1):
a short and three end-of-line keep-outs on M6 between ``net5522`` and the
tile's output pin ``tjet_data[217]`` at (141.05, 226.0), a short of
``net5522`` with the tile, and an M2 spacing of ``net8064`` to the tile at
(141.10, 251.18). Both nets' guides use the column of global-route cells
that straddles the tile's edge (x 140.79 to 141.36): ``net5522`` on M7 from
y 211.5 to 222.9 and on M6 into it, ``net8064`` on M5 from y 250.8 to 306.1.

The ECO stage's recovery swapped 4,768 LVT cells to RVT (LVT 22.17% to
8.45%, TT leakage of the top's standard cells 0.0200 to 0.0108 mW), keeping
setup at +15.4 ps.

Final stage, first try
----------------------

Round 0 of the hold closure read flat timing of the whole chip:

==============  ============  ==========
session         setup, ps     hold, ps
==============  ============  ==========
func, FF        +274.4        +3.3
func, TT        +186.3        +22.7
func, SS        -11.3         +35.2
shift, FF       +531.7        +3.3
shift, TT       +375.2        +22.7
shift, SS       +59.0         +35.2
==============  ============  ==========

The setup miss runs from the broadcast register ``tile_vt_time[2]`` through
four of the top's RVT cells into tile 7's ``vt_time_q[2]``; the patch takes
those cells to LVT. It put three delay cells, two of them upstream
(``_36670_/C2`` for ``u_vertex.u_peak.quarter_value[28]``, 510.6 ps of setup
there against 23.6 ps at the D pin, and ``_53387_/A1`` for
``quarter_value[21]``) and one at ``u_counters.u_drop_sector.low[11]/SI``.
Its route took 26 minutes for iteration 0 (259 markers) and about 24 for
iteration 1; iteration 2 ended with 86, and iterations 3 and 4 with 6, as
many as the route had left. The stage fails on any marker, so it was
stopped there.

The first hold-patch round now takes up every net that a marker of the
route's report names (``net5522``, ``net8064`` and ``tjet_data[217]``), so
that the global and detailed routers route them anew beside the patch's
nets (b3ac8db). Its first run stopped in round 0: it read the report's
sources as a Tcl list, which drops the backslashes of the database's name
``tjet_data\[217\]``, and the net was not found. At ac18818 the names stay
as the report gives them, and the final stage ran again from the ECO
stage's database.

Final stage, third try
----------------------

Round 0 read the same flat figures as the first try and made the same
patch: 5 cells to LVT, the same 3 delay cells, and the 3 nets of the route's
markers taken up (173 nets routed again in all). The route's iterations
read 259, 91 and 85 markers, and then 5 in each of the remaining 21, so the
stage failed after 74 minutes, and the top's sign-off and the own checks did
not run. ``net8064`` routed clean. ``net5522`` again ends on M6 0.055 um
inside tile 4, now against the tile's output pin ``tjet_data[215]`` at
(141.05, 226.24): a short with the pin and with the tile, and three
end-of-line keep-outs.

Its global route is the same as the route's: M6 along the south edge of
tile 4 (y 211.47 to 212.04) to x 141.36, then M7 upright in the column of
global-route cells from x 140.79 to 141.36, which straddles the tile's east
edge (x 141.10), to y 222.87, and M6 east to its driver at (141.9, 222.2).
The tile's M6 pins stand on that edge, and only 0.26 um of the column lies
outside the tile. The likely cause is that the detailed router finds no
legal place there for the via between M6 and M7 and its M6 end. This is a
reading of the geometry and the guides; no route without that M7 guide has
been tried.

Fix for the next run, judged at global route only: the top's global routes
set M7's capacity to zero in a strip 0.6 um to each side of every tile's
east and west edge (``tile_edge_strips`` in ``flow/top/routing.tcl``). Two
scratch global routes of P18's tree database with the flow's layers, in
sessions of their own:

=====================  ==================  ==========  ==========
strips                 M7 guides across    setup, ps   hold, ps
                       a tile's vertical
                       edge
=====================  ==================  ==========  ==========
none                   47                  -42.3       -28.6
0.6 um, M7 at 0        0                   -42.4       -28.6
=====================  ==================  ==========  ==========

With the strips, ``net5522`` runs on M5 in the gap (x 141.36 to 141.93)
instead of M7 across the edge, and ``net8064``'s M5 trunk moves from the
straddling column to x 144.2. The global-route stage and everything after it
run again with this change; the route's markers are to be judged at the
route stage before the final stage runs.

CI
--

``bash .ci/run`` in a clean clone with an empty HOME passed at 1362d8c in
3,124 s, beside P19's route; its top placement took 2,090 s. The commits
after it change the hold patch, the final stage's inputs and records, none
of which CI runs.

Open
----

- The top from global route on, with the tile-edge strips: the route's
  markers at the tiles' edges, then the final stage, the top's sign-off, flat timing, the own checks, the
  release runs and the hand-off of the mended design.
- The flat setup miss of round 0 (-11.3 ps at SS into tile 7's
  ``vt_time_q[2]``) is left to the patch's LVT swaps; no round after them
  has been timed yet.
- The survivors and the ``flood`` case's spacing listed in
  ``closure_7.rst``.
