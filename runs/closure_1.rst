Closure run, T9 and P8
======================

Runs T9 (tile) and P8 (top) are one ``make -j2 signoff SIGNOFF_FLAGS=--record``
in a clean clone of the repository with an empty build folder, the top's router
at ten threads (``TOP_ROUTE_OPENROAD="openroad -exit -no_init -threads 10"``).
It began at commit 445d5c1 and was restarted once, at commit f3851bf, after
the top's scan stage had stopped (see below). The restart kept every stage
whose inputs had not changed, by their content hashes: the tile from synthesis
to its route. The tile's ECO stage and everything after it, and the whole top,
ran with the flow of f3851bf. The pending list was empty, so every miss fails
its check.

Stages and times
----------------

=====================  ========  =====================  ========
tile stage             minutes   top stage              minutes
=====================  ========  =====================  ========
synthesis              0.9       synthesis              2.1
floorplan              0.2       floorplan              0.1
power grid             0.5       power grid             1.9
scan                   0.3       scan                   2.8
placement              3.4       placement              9.1
clock tree             2.6       clock tree             4.9
global route           6.1       global route           5.6
detailed route         13.5      detailed route         23.1     
ECO (recovery)         4.7       ECO (recovery)         2.6    
final                  2.3       final                  5.0      
views                  2.7       GDS                    0.3    
sign-off (-j 4)        17        sign-off (-j 10)       37         
=====================  ========  =====================  ========

The first start stopped in the top's scan stage::

    [WARNING PSM-0038] Unconnected shape on net VDD at (9.290um, 2.151um) - (10.890um, 409.329um), layer: M9.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The step that moves pins clear of the straps had also moved the supply pins,
which are the M9 straps themselves, off their straps. It now leaves the supply
pins alone and keeps signal pins a track and a half from a strap (commit
f3851bf). On P7's layout it then moves 4 signal pins, and on P8's none.

Tile, run T9
------------

The tile's verdict is SIGNOFF FAIL with one check missed, slack; 26 checks
pass, routing, lvs, drc, electrical, clocks and ir among them. The router
reached no marker in eight iterations (15,189, 1,853, then 2, 2 and 0).

::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.008226 ns (at least 0), u_engine.u_store.count[4]$_SDFFE_PP0P_/QN
          to u_engine.u_store.slot[11].later.order[0]$_DFF_P_/D; 2 of 22420 endpoints miss

The flow's own extraction read that path at +0.9 ps after the ECO stage's 12
LVT swaps, sign-off at -8.2 ps. Its launch runs through the 50-load buffer of
the store's count register (``place3151``, 78 ps, and ``place3150``, 147 ps).
The flow's setup margin in the ECO stage is now 15 ps (commit 03fe2f3); run
T10 below applies it to T9's routed database.

Tile, run T10
-------------

Run T10 took T9's routed database through the ECO, final and view stages of
commit 3e4a15d, by hand with the stage scripts in a copy of T9's build folder,
and ran the whole sign-off on it: SIGNOFF PASS, 28 checks. Its ECO stage first
read the setup margin in seconds and so swapped only on failing paths (12
cells, the same as T9); with the margin read in ps it swapped 82 cells to LVT in
two rounds (setup +0.9 to +16.7 ps in the flow), and recovery then kept 15 ps.

================================  ============  ============
figure                            T9            T10
================================  ============  ============
setup at SS, sign-off             -8.2 ps       +12.4 ps
hold at FF, sign-off              +12.0 ps      +13.1 ps
LVT share after recovery          11.5%         10.2%
TT leakage, standard cells        0.0201 mW     0.0188 mW
power at the workload             14.26 mW      14.25 mW
verdict                           FAIL (slack)  PASS
================================  ============  ============

The top of run P8 was built on T9's views, so T10 does not close the top's
levels check, which needs the tile's passing run on the GDS that the top
merged.

Top, run P8
-----------

The top's verdict is SIGNOFF FAIL; 25 checks pass, slack, clocks, macros,
routing, drc and lvs among them. The router reached no marker after 13
iterations (5,670, 745, 425, 19, then 5 for eight iterations, then 0).

::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst wire7764/A 0.3889 ns (at most 0.32)
    FAIL  rebuilt      signoff/vjet_top_power.toml differs from build/vjet_top/power_sources.toml
    ERROR ir           drop/VDD power.sources: ['M9', 33.41, 25.0] lies on no wire of VDD
    FAIL  levels       vjet_tile: build/signoff/vjet_tile.release/report.json says FAIL

``wire7764`` is a long-wire repeater fed by ``wire7765`` 148 um away
(251.2, 305.1 to 198.5, 210.6 um), so its input edge is slow at every corner.
The ECO stage found the violation but its driver was already LVT. The
committed feed points were those of the previous outline, so ir could not run
and rebuilt failed; the built feed points are committed now (commit 3e4a15d),
and ir was run again on the same database (below). levels fails because the
tile's own run on the merged GDS (T9) fails.

================================  ==============  ==============
figure                            P7              P8
================================  ==============  ==============
die, um                           448.4 x 414.7   453.6 x 411.5
setup at SS, sign-off             +2.7 ps         +5.9 ps
hold at FF, sign-off              -2.4 ps         +8.7 ps
port skew                         46.3 ps         44.6 ps
clock slew at TT                  121.8 ps        42.3 ps
router markers                    23              0
DRC markers                       14              0
LVS                               5 shorts        pass
macros                            fail            pass
power at the workload             152.9 mW        151.1 mW
================================  ==============  ==============


=====================================  ==============  ==============
figure                                 T7              T9
=====================================  ==============  ==============
die, um                                137.97 x 93.42  138.94 x 92.61
die area, um2                          12,889          12,867
cells placed                           37,863          38,565
utilization, final                     66.0%           66.8%
setup at SS, sign-off                  -4.5 ps         -8.2 ps
hold at FF, sign-off                   -2.4 ps         +12.0 ps
router markers                         1               0
DRC markers                            0               0
slew over the limit                    5 pins          none
port skew                              37 ps           39 ps
clock slew at TT                       56.4 ps         42.9 ps
power at the workload                  14.47 mW        14.26 mW
leakage (sign-off's power check)       0.179 mW        0.152 mW
static drop                            0.39%           0.39%
=====================================  ==============  ==============

Hold now passes with 12 ps because the scan inputs carry 25 ps of hold margin
in the flow's constraints and global route keeps 15 ps.

Static drop at the tag banks
----------------------------

P7 read 4.8% on VDD and 11.1% on VSS at the tag banks, and the banks' own M5
and M6 straps had not changed it. The drop map and a count of the grid's vias
over each bank showed three causes, none of them in the banks' own straps:

- Each feed point lay part-way along an M9 strap at the bump's own y, away from
  the M8 to M9 crossings. Sign-off's solver joins such a point only to the
  crossing north of it, so the current climbed the strap first: 20.9 um of
  1.6 um M9 for every VSS point, 8.4 um for VDD (M9 is 0.4 ohm a square in
  sign-off). That is the VDD and VSS asymmetry.
- The VSS bump columns stopped short of the east edge, 38 to 42 um from the
  first bank, while a VDD column ran over it.
- One M8 and M9 strap pair a mesh pitch (25 um) carried a bank's 8.3 mA up to
  40 um sideways; with the mesh made ideal, the banks' own stack leaves about
  7 mV.

The grid stage now puts each point at its net's M8 to M9 crossing nearest the
bump, moves the VSS bumps half a pitch north so that both nets reach the east
edge, and lays two strap pairs a mesh pitch on M8 and M9. P8, built with this
grid, reads 2.25% on VDD (bank 1) and 2.31% on VSS (bank 0), still above 2%.
A further grid, four strap pairs a pitch and M7 straps of the banks' own with
an M7 to M8 connection, read 1.38% and 1.84% when its wires were copied into
P7's routed database and sign-off's ir check was run on it; it was not routed
or checked for DRC and is not in the flow (the M7 straps take about 40% of M7
over each bank).

===============================  ===========  ===========
grid                             VDD          VSS
===============================  ===========  ===========
P7, sign-off                     4.79%        11.10%
P8, sign-off (feeds at vias,     2.25%        2.31%
two pairs a pitch)
four pairs and bank M7 straps,   1.38%        1.84%
on P7's layout, not routed
===============================  ===========  ===========

Own checks
----------

``make checks`` and ``make check-cases`` in the closure run on T9 and P8:
scan shift passes through all 25 tile chains and all 210 top chains, xprop
passes, the Vt mix passes at both levels (tile 88.5% RVT, top 91.7%; TT
leakage 0.1490 mW for the tile and 1.7187 mW for the top with its eight tiles
at that figure), and the floorplan check passes at both levels. Flat timing
passes five of six sessions; func at SS fails with setup -4.0 ps on T9's tile.
Every bad-input case fails its check. On T10 the tile's Vt mix (89.8% RVT,
0.1477 mW), scan shift and floorplan check pass; flat timing with T10's tiles in P8's top passes func at SS
(setup +5.9 ps) and at FF; its other sessions are listed in the README.

Release runs
------------

``signoff run signoff/vjet_tile.toml --release -j 4`` on T9: SIGNOFF FAIL, 27
checks pass, slack fails (the same -8.2 ps). ``signoff run
signoff/vjet_top.toml --release -j 5`` on P8, with the built feed points
committed: electrical and ir failed with the figures above and 24 checks
passed; its DRC check had not finished after 76 minutes, so its verdict is
not recorded. The release of the top cannot pass while its pending rows stand.
