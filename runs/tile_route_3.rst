Tile back end, runs T6 and T7
=============================

Both runs rebuilt the tile from synthesis in an empty build folder with
``make views-tile`` at twelve router threads. Run T6 used the flow of commit
30a6b6b (its final stage again at 96bd2cf); run T7 the flow of commit 9505ee5. The whole sign-off runs are excerpted in
``tile_signoff_2.txt`` (T6) and ``tile_signoff_3.txt`` (T7), made by
``flow/report_excerpt.py`` from each run's ``report.json``.

.. image:: tile_route_3.png

Run T7's final database: the cells now fill the core evenly, where T6's
packed its middle to the placement density and left the corners empty.

Netlist corruption by the chain restitch
----------------------------------------

Sign-off's equiv, rtl and gatesim checks failed on run T5's final netlist.
Run on the databases of each stage (a scratch configuration that pointed
``[files] odb`` at them), equiv passed on the placed database and failed on
the tree's (``6_cts_tree.odb``): 72 registers of the cone lanes, the seed
tree and the store read different logic. A connection-by-connection diff of
the two databases showed three buffers whose inputs had moved from one flop to
another. The restitch after the tree took as each chain's tail the first
buffer between the chain's last flop and its ``scan_out`` port, and moved it
to the new last flop, although placement repair had made that buffer drive
functional loads as well. The tail is now the buffer nearest the flop among
those that serve the port alone (commit 30a6b6b). equiv passed on the tree of
the rebuilt tile, and equiv, rtl and gatesim pass in both whole runs below.

Lost router patches
-------------------

The first whole run of T6 counted 13,586 M2 minimum-area misses in the
routing check and 9,417 V1 enclosure misses in the DRC deck, and noted that no
wire had a patch. The ECO stage had extracted parasitics, which drops the
router's patches, and then written its database. It now copies the routed
database when it changes nothing (commit 96bd2cf); the counts above fell to
zero, and the GDS holds every wire of the database.

Routing congestion
------------------

T6's router markers lay in the write buffer's quarter of the tile (x 30 to
80 um, y 40 to 90 um): 2,308 of the 3,760 in 25 of the core's 140 10-um
squares, counted from the router's report, many of them on the 145 gated
clock trees' nets and the write buffer's data nets. Its
layout picture showed the cells packed to the placement density of 0.68 in
the middle of the core and the corners left empty, and the tree builder gives
each gated root a double-spacing rule. Run T7 placed at a density of 0.64 and
built the tree with default rules on every net, and the router ran five
iterations instead of three. It was first tried in a scratch build folder with
the same three changes, which gave the same marker counts.

===============================  ======================  ======================
figure                           T6                      T7
===============================  ======================  ======================
placement density                0.68                    0.64
tree rules                       double spacing, roots   default
global route, M2 / M3 / M4 use   56.6% / 51.9% / 51.7%   59.3% / 51.3% / 51.1%
global route, setup / hold       +0.8 / +4.1 ps          +0.5 / +1.5 ps
router markers by iteration      20,772, 4,013, 3,760    15,289, 2,445, 1,682,
                                                         49, 3
router time                      68.6 min (3 iter.)      13.0 min (5 iter.)
flow's extracted setup (SS)      -4.8 ps                 -4.5 ps
flow's extracted hold (FF)       -11.5 ps                -0.7 ps
utilization at the final stage   66.0%                   66.0%
===============================  ======================  ======================

The ECO stage skipped its round in both runs, since the route kept markers.

Whole sign-off runs
-------------------

``signoff run signoff/vjet_tile.toml -j 4 --record``, in full, both modes at
every corner:

===================  =========================================  =========================================
check                T6 (final of commit 96bd2cf)               T7
===================  =========================================  =========================================
verdict              FAIL, 22 passed                            FAIL, 23 passed
routing              2,713 violations, 295 shorts               1 short (M2, two signal nets)
drc                  146 markers in 7 rules                     pass
lvs                  142 shorts                                 1 short, the same
slack                setup -13.3 ps (15 endpoints),             setup -4.5 ps (1 endpoint),
                     hold -12.3 ps (1)                          hold -2.4 ps (2)
electrical           13 pins over 0.32 ns slew (0.335 ns)       5 pins at 0.321 ns
power, ir            14.58 mW, 0.39% drop                       14.47 mW, 0.39% drop
port skew, clocks    27 ps, pass                                37 ps, pass
===================  =========================================  =========================================

The hold misses in both runs are a ``scan_in`` port to the first flop of its
chain, whose clock lies behind a clock gate and arrives late. The remaining
misses of T7 are listed in ``signoff/pending``. An ECO round on the routed
tile, which the ECO stage skips while markers remain, is the next step for
all four.
