Tile back end, run T5
=====================

The tile from placement to GDS with the committed flow: ``make views-tile``
in the build folder, from the placed database of run T2 (unchanged since).
The clock tree stage of commit 79999a5 and the route stage of commit
802397c.

Chains in the order of the clock tree
-------------------------------------

Runs T3 and T4 stopped in detailed routing after hold repair had added
7,263 to 7,973 buffers, almost all on scan shift paths (QN to SI), which took
the tile from 61% to 70% utilization. The cause, read from the tree of run
T4 (``6_cts.odb``, clock arrival at every register at SS):

- registers behind one clock gate arrived within 10 ps of each other, but the
  gates' groups lay between 263 ps and 322 ps (the write-buffer entries
  latest), and a chain stitched by location crossed between them;
- even where the two clocks were equal, a shift path from one leaf buffer to
  another lost the 5% derates on the part of the tree that the two paths do
  not share. With the chains first ordered by clock arrival (below), 4,640 of
  the 4,846 hold misses at FF were still shift paths, whose launch and capture
  clocks differed by less than 1 ps on average.

No shift path between two registers of one leaf missed hold. The clock tree
stage therefore restitches the chains once the tree is built: each clock
domain's registers are taken leaf by leaf in the order of the tree (the
subtrees at each branch by nearest neighbour), and cut into the domain's
chains with their lengths kept. Hold repair may use the kit's delay cells,
which the platform's list of unused cells bars with the fractional drives.
Judged on the tree of this run, three orderings were tried:

====================================================  ==================  ===========
order of each chain's registers                       hold endpoints      shift wire
====================================================  ==================  ===========
by location (scan stage, as in T4)                    not counted         24.5 mm
by clock arrival in windows of 6 ps, within bands     4,846 below 4 ps    41.7 mm
by leaf, leaves by arrival in windows of 6 ps         1,996 below 4 ps    65.7 mm
by the tree, chains kept to their bands               382 below 4 ps      101.6 mm
by the tree, chains cut from the whole domain         224 below 4 ps      61.2 mm
====================================================  ==================  ===========

The first row is T4's, whose repair added 7,263 hold buffers. The second row
is a full tree stage (its repair added 4,894); the others were judged on the
tree of this run in a scratch session. "Bands" are the strips of the floorplan
that the scan stage gives each chain. Shift wire is the Manhattan length of
the hops between registers.

The last is committed. Repair in the tree's session crashed in
``repair_design`` (signal 11 in ``dbNetwork::net``) on the edited netlist, so
the repair runs in a session of its own from ``6_cts_tree.odb``.

=====================  ===================  ================  ==========================================
stage                  setup WNS at SS      hold WNS (FF)     other
=====================  ===================  ================  ==========================================
placed (T2)            +5.3 ps              -4.5 ps           61.2% utilization, 36,083 instances
tree, before repair    -19.0 ps             -39.2 ps          latency 220 to 327 ps at SS
after restitching      -34.5 ps             -29.4 ps          shift wire 61.2 mm; long chain wires on QN
after tree repair      +7.7 ps              +4.1 ps           277 hold buffers, 65.9%, 39,091 instances
global route, first    -69.9 ps             -6.5 ps           overflow 0; M2 56.6%, M3 51.9%, M4 51.7% used
global route, repaired -1.8 ps              +3.9 ps           23 hold buffers, 65.9%
=====================  ===================  ================  ==========================================

Against run T4: 277 hold buffers after the tree in place of 7,263, and 65.9%
utilization at global route in place of 70.4%. The worst path at global route
runs from the slot reader's ``read_slot[0]`` through a buffer tree of 186
loads into the time filter's limit registers.

Detailed routing
----------------

The router stopped after two iterations, as the committed route stage asks,
at twelve threads (``make views-tile``, commit 802397c). An earlier start of
this stage at six threads took 43 minutes for its first iteration and went at
a tenth of that speed in the second, and was stopped; the filler step, which
named only the first Vt's filler, would also have stopped it after routing
(DPL-0050 at the top), which is why the route stage now writes its database as
soon as the router stops and filler goes in at the final stage.

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
markers after iteration 0              21,230 (30 minutes at 10 threads)
markers after iteration 1              4,747
markers left in the database           3,426, mostly M3 spacing (572), M2 and M4
                                       end-of-line keep-out (534, 365), M2 recheck
router time                            86 minutes at 12 threads, 20.7 GB peak
extracted setup at SS (final stage)    -2.6 ps, total -8.7 ps
extracted hold at FF (final stage)     +1.8 ps
utilization with taps and the bank     65.9%
=====================================  ==========================================

The ECO stage timed the route on its extracted parasitics (setup -2.6 ps,
hold +1.8 ps) and skipped its round, since the route still has markers. The
final stage filled the rows, wrote ``final.odb``, ``final.v``, the SPEF and
the GDS (67.7 MB, the bank an empty cell), and the views stage wrote the LEF
and one Liberty view a corner, each in a session of its own.

A whole ``signoff run`` of the tile was started on this layout when the
session ended; it had not finished, so no sign-off figure of the routed tile
is recorded here. The routing markers alone make it fail until the route is
closed.
